Release 2.0: sign-off from a clean checkout
===========================================

Run
---

Commit ``e1174cd`` was cloned into a folder beside the locked sign-off
limits, with ``build/`` an empty folder, and built and signed off by one
command:

.. code-block:: text

   make signoff NUM_CORES=7 SIGNOFF_JOBS=10

The layout tools ran at 7 threads, the count at which the trials of record
r27 were made. The routed DEF has the same SHA-256 as trial 18's
(``ff0e7e58afbca42a...``), so the trial's pictures and its own checks in
record r27 are those of this layout.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  crossings    5 of 5 items passed, 121 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  electrical   19 of 19 items passed, 216 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  corners      17 of 17 items passed, 224 s
   PASS  macros       11 of 11 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  routing      6 of 6 items passed, 341 s
   PASS  sdc          21 of 21 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  power        4 of 4 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 530 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  lvs          11 of 11 items passed, 813 s
   PASS  drc          3 of 3 items passed, 1231 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   figures: bench_line_clocks=544 bench_latency_clocks=3311 synth_cells=19221 die_area_um2=3.3628e+06
            core_area_um2=3.2841e+06 cell_area_um2=3.2224e+05 wire_length_um=2.2172e+06 power_mw=129.23
            period_ns=12.121 setup_slack_ns=0.5054 hold_slack_ns=0.025854 timed_endpoints=25573
            exceptions=10 excepted_endpoints=200 max_delays_ns=32.121

The open goal is the die area, 3.363 mm2 against 3.254 mm2, which
``signoff/pending`` lists. ``make signoff`` ended with "11 passed, 0 failed"
and exit 0.

Every figure below comes from this run, from sign-off's report or from the
project's checks that ``make signoff`` runs after it.

==================================== ==================================================================
check                                result
==================================== ==================================================================
slack (sign-off)                     setup +0.505 ns at ss (``u_demosaic.diagonal_top[0]`` to
                                     ``diagonal[13]``); hold +0.026 ns at ff (``in_pixel[6]`` to its
                                     port register); recovery from ``pix_rst_n`` +2.218 ns at ss
ir (sign-off, estimate)              0.72% on VDD, 0.73% on VSS (11.7 mV), with the 108 feed points of
                                     each supply at the met5 straps' ends
power (sign-off, estimate)           129.2 mW at the workload, 87.4 mW of it the memories'
mutants (sign-off)                   28 of 30 caught (all), 19 of 20 (control); survivors 26, 31 and
                                     95 as ``tb/README.rst`` gives them
coverage (sign-off)                  lines 100%, branches 99.6%
``make clock-report``                ss: insertion 3.014 ns, mean 2.793 ns, skew 0.525 ns; tt: 1.634,
                                     1.518, 0.265 ns; ff: 1.077, 0.994, 0.175 ns; 5,850 sinks
``make port-paths``                  every ``out_*`` path at most 0.992 ns (``out_valid``,
                                     ``out_line_end``, ``out_frame_start``), every ``in_*`` path
                                     0.140 ns; latest clock-to-output in the flow's view 2.693 ns
``make access-probe``                0 outputs in 0 of 21 spare groups without an access point
``make check-floorplan-final``       all passed; farthest port register 59.4 um
                                     (``u_frame_control.port_pixel[10]`` from ``in_pixel[10]``);
                                     utilization 40.5%, 40.9% with the spare cells, against 45%:
                                     unmet, listed in ``signoff/pending``
``make check-scan-final``            4 chains of 1506, 1507, 1506 and 1507 flops shift; chain 0 goes
                                     from the APB clock to the pixel clock through its lockup latch;
                                     31 spare flops off the chains with their clocks tied; every
                                     ``scan_out`` held 0 for 8,000 functional clocks
``make check-xprop-final``           no control output or read data unknown after the resets (RTL
                                     and routed netlist)
``make equivalence-final``           routed netlist equal to the RTL (eqcheck exit 0, 80 s)
``make clip-proofs``                 2 passed, 0 failed
``make mutant-proofs``               7 passed, 0 failed
``make views``                       views written and checked (``check_views: pass``)
==================================== ==================================================================

From the routed DEF, by the unit picture (``doc/images/placement_units_2_0.png``):
487 scan-enable and reset buffers, against release 1.0's 1,823 (record r10).
The spares picture is ``doc/images/spares_2_0.png``, the layout picture
``doc/images/layout_2_0.png``; all three were drawn from trial 18's database of
record r27, which has this run's DEF.

Port table
----------

``make port-table`` was run afterwards on this run's views. Clock-to-output
in ns, the latest arc at the first load and slew of each table; 1.0 is
release 1.0's kit-update views and 1.1 the views of record r25, both as
record r26's table gives them; 2.0 is this run's views:

.. include:: r28_port_table.txt
   :literal:

The latest 2.0 port at ss leaves at 3.427 ns (``out_line_end``), against
release 1.0's latest, 5.125 ns (``out_frame_start``), and release 1.1's,
5.496 ns (``out_valid``). No port is later at tt or ff than in release 1.1.
The script was seen failing on two bad inputs: a copy of r26's table with
every ss 1.0 figure set to 3.000 ns (41 misses), and one with a line cut
short (an unparsed line).

Not run
-------

- Views of releases 1.0 and 1.1 were not rebuilt for the port table; their
  columns are r26's.
- Sign-off's ``--release`` bars were not run: the die area is open.
- Power, IR drop and the paths through the SRAMs rest on their typical-only
  model and are estimates.
