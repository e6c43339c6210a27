Trial placement at 45%
======================

The first flow run took the full RTL (eight edge directions) through
synthesis, the floorplan of the plan, scan swap and stitching, placement and a
trial clock tree, with 8 threads.

Setup
-----

Core 2170.28 by 1447.04 um (3:2), sized from the synthesized area and the
growth that the trial tree measured, for 45% final utilization over the core
less the macros. Macros in the planned 3 by 3 grid; column channels of
55.5 um, edge channels of 5 um at west and east and 20 um at north and south.

Results
-------

============================================ ======================
figure                                       value
============================================ ======================
synthesized cells                            18,889 (224,564 um2)
placed utilization                           43.1%
after the trial tree                         44.6%
placed WNS at ss, ideal clocks               0.00 ns (worst path +0.23 ns)
global route at placement                    4,600 tracks over, on 1,268 gcell edges
trial tree insertion delay at ss             3.68 ns
trial tree skew at ss                        0.186 ns
WNS after the tree and its repair            -1.30 ns
============================================ ======================

The two worst placed paths are ripple adders of the demosaic's gradient
sums, 17 and 19 cells deep, with +0.23 and +0.37 ns to spare.

Diagnosis
---------

Global routing overflows around the west middle macro, in the column channel
between the south-row macros and at the west edge where the pixel inputs
enter. With half the planned cells, a 45% outline leaves only 121 um of the
core's width beside three macros side by side, so every column channel and
edge channel is narrow. Measured the same way, cores of 2264 by 1510 um
(31.5% placed) and 2220 by 1480 um (35.6%) routed, and 2196 by 1464 um
(39.3%) did not.

After the tree, the worst path ran from the reset port through the test-mode
bypass of the reset synchronizer to the enable of the pipeline clock gate,
which sits at the root of the tree. The remaining -0.29 ns was ``scan_en``
reaching the same gate's test enable.

Fixes that followed
-------------------

- The clock gates' enables no longer carry the reset: a flop gives the one
  clock cycle in reset that simulation needs.
- Two more floorplan attempts at 45% are judged at global route (records
  r03 and r04).
- The insertion delay is taken down with a designed trunk.

Not checked
-----------

Routing, extraction, IR drop, DRC and LVS were not run on this layout.
