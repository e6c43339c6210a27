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
