Release 1.1 sign-off: the clipped-pixel database from a clean checkout
=====================================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` ran once on a clean checkout of
commit ``4bdd885`` with ``build/`` empty: synthesis to GDS of the frozen
layout, the kit update and the kit-update ECO of release 1.0, the
clipped-pixel ECO on it, that layout's whole sign-off, its own checks and
proofs, and its hand-off views. It started at 00:56 and took about 50
minutes. The frozen and kit-update DEFs are those of record r13 byte for byte
(SHA-256 ``f82612ae...`` and ``60b337bb...``), which the ECO's start stage
checks, and the clipped-pixel DEF (``f29f1527...``) is that of record r24's
last layout.

Verdict
-------

::

  SIGNOFF OPEN debayer_engine_clip (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The one open item is the die area goal (3.363 mm2 against 3.254 mm2), which
``signoff/pending`` lists as missed after four attempts. The checkout stood
where no locked copy of the limits was at hand, so the ``lock`` check had
nothing to compare; ``signoff lock`` in the working tree of the same commit
gives LOCK PASS (36 files). ``record`` compared every figure with
``runs/signoff.csv`` and passed.

Figures
-------

=================================== =====================================
figure                              value
=================================== =====================================
setup slack at ss, func             +0.119 ns
hold slack, worst (ff)              +0.101 ns
setup slack at ss, shift            +15.94 ns
clock latency, mean at ss           2.662 ns
clock skew at ss (sign-off)         0.430 ns
clock-pin slew at tt                122.7 ps
port skew                           0.248 ns
power at the workload, tt           129.6 mW (estimate)
static IR drop                      0.20% (3.3 mV, estimate)
cell area                           320,437 um2
wire length                         2.441 m
DRC and router violations           0, 0
synthesized cells                   18,958 (reference)
cells added, of them spares         933, 253
cells removed, resized, moved       0, 0, 0
nets rerouted                       2,394
mutants caught, all and control     28 of 30, 19 of 20
coverage, lines and branches        100%, 99.6%
=================================== =====================================

Sign-off's ``frozen`` check holds ports, pins, pin order, outline and
placement against the kit-update database of release 1.0, and passed. Its
added cells are 680 without the spares, 2.70% of that database's 25,223
placed instances. Of the 2,394 rerouted nets, 702 are new and 112 are start
nets whose pins changed. The other 1,589 are start nets that kept their
pins, which the router ripped up and routed again beside the new wires, so
the aim that only the changed nets are routed again is not met.

Own checks
----------

======================== ========================================================
step                     result
======================== ========================================================
eco-clip                 start DEF checked, 946 components added against the start
                         (``scripts/check_eco.tcl``, spares and diodes included),
                         none moved, resized or removed, 3.75% against 4%
clip-clock-report        insertion 3.069 ns, skew 0.435 ns at ss; 1.667 and
                         0.238 ns at tt; 1.102 and 0.165 ns at ff
clip-check-floorplan     passed; final utilization 40.4% without the spare cells,
                         40.7% with them, accepted only by the pending row; chains
                         1505, 1504, 1504 and 1506 flops
clip-check-scan          four chains shift, 23 spare flops off the chains with
                         their clocks tied, every scan_out held 0
clip-check-xprop         no control output unknown after reset, RTL and netlist
clip-equivalence         the routed netlist equal to the changed RTL (exit 0)
clip-proofs              the counter holds at 0xFFFFF (k-induction), and a counter
                         that wraps fails the proof
clip-mutant-proofs       7 passed, 0 failed on the changed RTL
views-clip               built and checked; every clock-to-output delay falls from
                         ss to ff, ``out_valid`` rise 5.488, 2.882 and 1.817 ns
                         (4.908, 2.585 and 1.644 ns on release 1.0's kit-update
                         views, record r14), since the count loads the output
                         registers
======================== ========================================================

After the run, ``make clip-hand-mutants`` on the same patches caught 16 of
its 17 hand mutants of the count with the bench; the 17th, a counter that
wraps at 2^20, passes every bench run, because no run is long enough, and the
saturation proof fails it. Not run in this record: the sign-off of the two
databases of release 1.0, which record r13 covers and which this run rebuilt
byte for byte.
