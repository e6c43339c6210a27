Whole sign-off of the first routed database
===========================================

The whole sign-off ran on the routed database of r06, in both modes and at
the three corners, with the project's own checks beside it.

First run
---------

The first whole run, on an earlier snapshot of the same flow, failed five
checks:

::

  FAIL  structure    fail unread_input: 18 unread inputs not listed ...
  FAIL  crossings    fail unlisted/func: 33 crossings with no [[crossing]] entry:
                     test_mode (pix_clk) to u_register_file.u_status_ack_sync.first_stage
  FAIL  crossings    fail reset/pix_rst_n: apb_presetn to u_register_file.apb_pslverr:
                     stage 1 of 2 must feed one flip-flop of its own clock and nothing else
  FAIL  gatesim      2 of 24 items passed ... read of CONTROL: pslverr 1, expected 0
  FAIL  slack        -1.17 ns
  ERROR record       runs/signoff.csv has no row for debayer_engine

Diagnosis and fixes
-------------------

- The unread inputs are the APB address bits 1 and 0 and the write data
  above bit 15, which the interface ignores. They are listed with that
  reason.
- Both crossing failures came through the test-mode bypass of the reset
  synchronizers, which mode ``func`` left free. Sign-off's ``func`` now holds
  ``test_mode`` and ``scan_en`` low, as functional use does; the flow leaves
  them free so that it still repairs the shift paths.
- The setup miss of the final layout was ``scan_en`` reaching the pipeline
  clock gate's test enable, which the same case analysis removes in ``func``
  and mode ``shift`` times at 40 ns.
- Every gate-level run failed on its first APB access: the two-state
  simulator computed the netlist's address decode at the falling edge, before
  the testbench's class code changed the address in the same instant, and did
  not compute it again. A four-state simulator ran the same netlist clean
  (``scripts/netlist_bench.py``, all twelve runs on both netlists). The
  testbench now passes its inputs to the design from a process of its top
  module, half a nanosecond after each falling edge, and every gate run
  passes.

Final run
---------

With those fixes, the whole run on the routed database gave SIGNOFF PASS
(``signoff run signoff/debayer_engine.toml -j 8 --record``, 27 minutes on
eight threads, beside other runs). The verdict lines, in the order the checks
finished:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  bench        16 of 16 items passed, 93 s
  PASS  grid         7 of 7 items passed, 133 s
  PASS  crossings    5 of 5 items passed, 133 s
  PASS  coverage     3 of 3 items passed, 144 s
  PASS  antenna      1 of 1 items passed, 204 s
  PASS  placement    4 of 4 items passed, 230 s
  PASS  parasitics   3 of 3 items passed, 341 s
  PASS  electrical   19 of 19 items passed, 342 s
  PASS  slack        42 of 42 items passed, 345 s
  PASS  corners      12 of 12 items passed, 348 s
  PASS  macros       11 of 11 items passed, 396 s
  PASS  routing      6 of 6 items passed, 507 s
  PASS  exceptions   3 of 3 items passed, 550 s
  PASS  constrained  19 of 19 items passed, 552 s
  PASS  clocks       16 of 16 items passed, 554 s
  PASS  sdc          21 of 21 items passed, 558 s
  PASS  gatesim      24 of 24 items passed, 567 s
  PASS  equiv        6 of 6 items passed, 590 s
  PASS  power        4 of 4 items passed, 614 s
  PASS  rtl          6 of 6 items passed, 695 s
  PASS  ir           2 of 2 items passed, 730 s
  PASS  mutants      2 of 2 items passed, 738 s
  PASS  lvs          11 of 11 items passed, 1166 s
  PASS  drc          3 of 3 items passed, 1584 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS debayer_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================== ==================================
figure                               value
==================================== ==================================
setup slack, func, ss / tt / ff      +0.100 / +2.057 / +2.632 ns
hold slack, func, ss / tt / ff       +0.417 / +0.221 / +0.131 ns
hold slack, shift, ss / tt / ff      +0.311 / +0.097 / +0.026 ns
clock mean arrival at ss             3.345 ns
clock skew at ss (sign-off)          0.335 ns
clock pin slew at tt                 109 ps
port skew                            0.179 ns
power (workload)                     126.7 mW, 87.4 of it in the SRAMs
static IR drop                       0.20% (3.2 mV)
router violations, DRC markers       0, 0
line and branch coverage             100%, 99.6%
mutants caught                       27 of 30, and 19 of 20 in control
cell area (taps out)                 307,539 um2
==================================== ==================================

The power and IR figures rest on the SRAMs' typical-only model and the
stated 6 mW and 4 mW, so they are estimates, as are the paths that touch the
SRAMs.

Still open
----------

The project's own checks miss two targets: utilization 39.1% against 45%
(r05) and the pixel-clock insertion delay of 3.78 ns against 3.5 ns (r06).
