Release sign-off: both databases from a clean checkout
======================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` ran once on a clean checkout of
commit ``f93b41c`` with ``build/`` empty: synthesis to GDS of the frozen
layout, its whole sign-off and own checks, the kit update and the ECO layout,
its whole sign-off and own checks, and both sets of hand-off views. It took
55 minutes and ended with ``15 passed, 0 failed``. Both layouts are the same,
byte for byte in their DEF, as those of records r10 to r12.

Verdicts
--------

::

  SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN debayer_engine_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The one open item of each is the die area goal (3.363 mm2 against
3.254 mm2), which ``signoff/pending`` lists as missed after three attempts.
Every other check of both configurations passes, ``record`` included.

Figures
-------

=================================== ================== ==================
figure                              frozen             ECO
=================================== ================== ==================
setup slack at ss, func             +0.353 ns          +0.120 ns
hold slack, worst (ff, shift)       +0.144 ns          +0.146 ns
clock latency, mean at ss           2.568 ns           2.645 ns
clock skew at ss (sign-off)         0.393 ns           0.439 ns
clock-pin slew at tt                107 ps             109 ps
port skew                           0.181 ns           0.186 ns
power at the workload, tt           127.9 mW           129.0 mW
static IR drop                      0.20% (3.2 mV)     0.20% (3.3 mV)
cell area                           311,372 um2        311,710 um2
wire length                         2.338 m            2.334 m
DRC and router violations           0, 0               0, 0
synthesized cells                   18,645             18,723 (reference)
placed cells                        25,176             25,214
mutants caught, all and control     28 of 30, 19 of 20 28 of 30, 19 of 20
coverage, lines and branches        100%, 99.6%        100%, 99.6%
ECO cells added, resized, moved     n/a                97, 9, 0
=================================== ================== ==================

Sign-off compares the ECO layout with the frozen DEF less its banned
instances, which is the start that it can read with the updated kit, so its
97 added cells hold the 87 replacements and none is removed. The project's
count, which leaves the swaps aside, is 10 added, 9 resized and none moved
(``scripts/check_eco.tcl``). Sign-off's skew is over the
registers on port paths; the clock report's is over every sink.

Own checks
----------

======================== ========================================================
step                     result
======================== ========================================================
check-floorplan          passed; final utilization 39.5% against 45%, accepted only
                         by the pending row
clock-report             insertion 2.961 ns, skew 0.418 ns at ss; 1.609 and 0.226 ns
                         at tt; 1.052 and 0.142 ns at ff
check-scan-final         four chains of 1481 to 1482 flops shift; every scan_out held
                         0 for 8000 functional clocks
check-xprop              no control output unknown after reset, on the RTL
netlist-bench            all 12 bench runs pass on the routed netlist
mutant-proofs            7 passed, 0 failed
check-eco                59 banned instances swapped for 87 cells, 19 changed of
                         25,185 (0.08%), macros and taps unchanged
eco-clock-report         insertion 3.067 ns, skew 0.455 ns at ss with the updated
                         rules; 1.663 and 0.245 ns at tt; 1.087 and 0.154 ns at ff
eco-check-floorplan      passed; final utilization 39.6%, accepted only by the
                         pending row
eco-check-scan           four chains shift; every scan_out held 0
eco-check-xprop          no control output unknown after reset, RTL and netlist
eco-equivalence          the ECO netlist equal to the RTL (exit 0)
views                    both sets built and checked
======================== ========================================================

Power, IR drop and the paths through the SRAMs rest on the SRAMs'
typical-only model and are estimates. No step of ``make signoff`` was left
out; sign-off's ``levels`` and ``faults`` had nothing to judge, and
``frozen`` applies to the ECO configuration alone.
