Runs
====

Each row is a run that decided something, with its record. Slack is at the
slow corner (ss_100C_1v60) in mode ``func``; overflow is global routing of
the placed design (tracks over 115% and gcell edges short of free tracks).
Area is the standard-cell area, taps included, fill and decap left out.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - outline (um)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - r01
     - synthesis, 2 to 8 directions
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 162,144 to 222,473
     - n/a
   * - r02
     - trial tree
     - 2170 x 1447
     - -1.30
     - -3.45
     - +0.15
     - 10,074 / 4,596
     - n/a
     - 224,564 (synthesis)
     - 43.1% placed, 44.6% after the tree
   * - r03
     - global route
     - 2170 x 1447
     - -0.48
     - n/a
     - n/a
     - 9,678 / 4,552
     - n/a
     - not read
     - not read
   * - r04
     - global route
     - 2170 x 1447
     - 0.00
     - n/a
     - n/a
     - 42,231 / 28,789
     - n/a
     - not read
     - not read
   * - r05
     - global route, five outlines
     - 2170 x 1447 to 2268 x 1512
     - n/a
     - n/a
     - n/a
     - none at 544 rows
     - n/a
     - n/a
     - 36.1% placed at 544 rows
   * - r06
     - routed, GDS
     - 2220 x 1480
     - -0.21
     - -0.36
     - +0.026 (ff, shift)
     - none
     - 0
     - 307,539
     - 36.0% placed, 39.1% final
   * - r07
     - whole sign-off, PASS
     - 2220 x 1480
     - +0.100
     - 0
     - +0.026 (ff, shift)
     - none
     - 0
     - 307,539
     - 39.1%
   * - r08
     - routed, trial copy
     - 2220 x 1480
     - +0.212
     - 0
     - +0.101
     - none
     - 0
     - not read
     - not read
   * - r09
     - routed, twelve clock trials
     - 2220 x 1480
     - +0.257
     - 0
     - +0.056
     - none
     - 0
     - not read
     - not read
   * - r10
     - whole sign-off, frozen layout
     - 2220 x 1480
     - +0.353
     - 0
     - +0.144 (ff)
     - none
     - 0
     - 311,372
     - 39.5%
   * - r11
     - kit-update ECO
     - 2220 x 1480
     - +0.120
     - 0
     - +0.146 (ff)
     - none
     - 0
     - 311,710
     - 39.6%
   * - r12
     - release sign-off, two own checks failed
     - 2220 x 1480
     - +0.353, +0.120
     - 0, 0
     - +0.144, +0.146 (ff)
     - none
     - 0, 0
     - 311,372, 311,710
     - 39.5%, 39.6%
   * - r13
     - release sign-off, both layouts
     - 2220 x 1480
     - +0.353, +0.120
     - 0, 0
     - +0.144, +0.146 (ff)
     - none
     - 0, 0
     - 311,372, 311,710
     - 39.5%, 39.6%
   * - r14
     - view check on the views of r13
     - 2220 x 1480
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15
     - global route after the tree, 45% outline
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 7,811 / 847
     - n/a
     - not read
     - not read
   * - r16
     - global route, grid from the IR budget
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 5,342 / 5; flow 5,127 / 6
     - n/a
     - not read
     - not read
   * - r17
     - global route, new arrangement
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 53,286 / 30,350
     - n/a
     - not read
     - not read
   * - r18
     - global route, without the region
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 9,276 / 2,181
     - n/a
     - not read
     - not read
   * - r19
     - global route, long nets on met3 and met4
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 8,470 / 1,490
     - n/a
     - not read
     - not read
   * - r20
     - global route, memories turned
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 6,414 / 596
     - n/a
     - not read
     - not read
   * - r21
     - global route, 2 um keep-out
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 6,578 / 336
     - n/a
     - not read
     - not read
   * - r22
     - global route, edge channels and read faces
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 7,246 / 417; 9,756 / 3,771
     - n/a
     - not read
     - not read
   * - r23
     - global route, other placement draws
     - 2183 x 1455
     - not read
     - not read
     - not read
     - 4,836 to 11,604 / 343 to 3,233
     - n/a
     - not read
     - not read
   * - r24
     - clipped-pixel ECO, development layouts
     - 2220 x 1480
     - -27.6 to +0.155
     - n/a
     - +0.101 (ff, sign-off)
     - none
     - 0
     - 320,437 (last layout)
     - 40.3% to 40.4%, spares aside
   * - r25
     - release sign-off 1.1, clipped-pixel layout
     - 2220 x 1480
     - +0.119
     - 0
     - +0.101 (ff)
     - none
     - 0, 0
     - 320,437
     - 40.4%, 40.7% with spares

   * - r26
     - metal-only ECO trial, routed, final timing fails
     - 2220 x 1480
     - -0.142
     - -0.142
     - +0.047 (ff)
     - none
     - 0 (router)
     - 320,437
     - 40.7% with spares
   * - r27
     - revision 2.0 trial 5, routed, sign-off fails
     - 2220 x 1480
     - -1.32
     - -14.33
     - +0.129
     - 3,408 / 331 (after repair)
     - 16 (router, at spare blockages); sign-off DRC pass
     - 324,030
     - not measured
   * - r27
     - revision 2.0 trial 8, routed, sign-off fails (antenna, slew)
     - 2220 x 1480
     - +0.510
     - 0
     - +0.137
     - 11 edges (after repair)
     - 6 (router, at spare blockages); sign-off DRC pass
     - 325,570
     - 40.9%, 41.3% with spares
   * - r27
     - revision 2.0 trial 18, routed, whole sign-off OPEN (die area)
     - 2220 x 1480
     - +0.505
     - 0
     - +0.026
     - 2,488 / 188 (after repair)
     - 17 (router, at spare blockages); sign-off DRC pass
     - 322,235 (sign-off)
     - 40.5%, 40.9% with spares
   * - r28
     - release 2.0, clean checkout, SIGNOFF OPEN (die area)
     - 2220 x 1480
     - +0.505
     - 0
     - +0.026
     - 2,488 / 188 (after repair)
     - 17 (router, at spare blockages); sign-off DRC pass
     - 322,235 (sign-off)
     - 40.5%, 40.9% with spares
   * - r29
     - metal-only ECO of release 2.1 on r28's layout: routing of the touched nets stops
     - 2220 x 1480
     - n/a
     - n/a
     - n/a
     - n/a
     - 149 on touched nets (router, last map)
     - n/a
     - n/a
   * - r30
     - revision 3.0 trials A to G to detailed route, sign-off slack groups
     - 2220 x 1480
     - +0.462 to +0.704
     - 0
     - +0.019 to +0.165
     - n/a
     - 0 (router, landings in place)
     - n/a
     - n/a
   * - r31
     - release 3.0, clean checkout, SIGNOFF OPEN (die area)
     - 2220 x 1480
     - +0.622
     - 0
     - +0.104
     - 533 / 0
     - 0 (router); sign-off DRC pass
     - 315,693 (sign-off)
     - 39.7%, 40.1% with spares
   * - r31
     - draw of seed 2, SIGNOFF OPEN (die area)
     - 2220 x 1480
     - +0.453
     - 0
     - +0.088
     - 1,330 / 0
     - 0 (router); sign-off DRC pass
     - 325,801 (sign-off)
     - 41.0%, 41.3% with spares
   * - r31
     - draw of seed 3, SIGNOFF FAIL (DRC)
     - 2220 x 1480
     - +0.820
     - 0
     - +0.113
     - 1,664 / 0
     - 0 (router); sign-off DRC 30 ``ct.1_b``
     - 327,219 (sign-off)
     - 41.2%, 41.5% with spares
   * - r32
     - rehearsal of a metal fix on r31's layout, routed and timed
     - 2220 x 1480
     - +0.113
     - 0
     - +0.114
     - n/a
     - 0 on touched nets, whole layout clean
     - n/a
     - n/a
   * - r33
     - release 3.1 trials: sign-off of the rehearsal's map (FAIL, clocks),
       the moved staged bit (SIGNOFF OPEN, die area)
     - 2220 x 1480
     - +0.223
     - 0
     - +0.104
     - n/a
     - 0 on touched nets; sign-off DRC pass
     - 315,693 (sign-off)
     - 39.7%, 40.1% with spares
   * - r34
     - release 3.1, clean checkout, SIGNOFF OPEN (die area) on 3.0 and 3.1
     - 2220 x 1480
     - +0.223
     - 0
     - +0.104
     - n/a
     - 0 on touched nets; sign-off DRC pass
     - 315,693 (sign-off)
     - 39.7%, 40.1% with spares
   * - r35
     - revision 4.0 flow fixes on the 3.0 RTL, three draws to routing
     - 2220 x 1480
     - n/a
     - n/a
     - n/a
     - n/a
     - seed 3: 0 ``ct.1_b``, 1 ``npc.2``; release pass
     - n/a
     - n/a
   * - r36
     - revision 4.0, three draws in five rounds; round 5 release SIGNOFF OPEN (die area)
     - 2220 x 1480
     - +0.272
     - 0
     - +0.145
     - n/a
     - 0; sign-off DRC pass
     - 321,089 (sign-off)
     - 40.4%, 40.8% with spares
   * - r37
     - revision 5.0, release draw and seeds 2 and 3 of one commit; each SIGNOFF OPEN (die area)
     - 2220 x 1480
     - +0.395
     - 0
     - +0.141
     - n/a
     - 0; sign-off DRC pass
     - 320,374 (sign-off)
     - 40.3%, 40.7% with spares

Runs r03 to r05 read the netlist of r02. The area of r06 and r07 is sign-off's
``cell_area_um2``, which leaves taps out; the utilization is that of
``scripts/check_floorplan.tcl``, with taps in. The WNS of r06 is the slack-only
run before sign-off's ``func`` mode held ``scan_en`` low; r07 is the same
layout. The figures of r09 are those of its trial 12, from sign-off's slack
group. Records r10 and r11 read the layouts that r12 and r13 rebuilt from a
clean checkout, byte for byte; r12 and r13 give the frozen and the ECO
layout's figures in that order.

Runs r24 and r25 are the clipped-pixel ECO on the kit-update layout of r13,
measured with the updated kit. The WNS range of r24 runs from its first route
to its last layout, whose sign-off r25 repeats from a clean checkout. Run r26
is the metal-only ECO of the cut-short flag on the layout of r25; its slack
and hold are the final timing stage's, and no sign-off of it was run.

Runs r15 to r23 are the fourth attempt at the 45% outline, each built by
``make study`` from its settings in ``flow/study/`` and judged at global
routing of the tree's database; no detailed route was started. Their
overflow counts tracks over 115% and gcell edges short of free tracks of that
global route, and for r16 also of the flow's own global-route step.

Run r27 is revision 2.0's first layouts from its RTL with the updated kit;
its rows give trials 5 and 8, from sign-off's slack, DRC and area groups, in
runs that were not release runs. Its third row is trial 18, the layout that the
release run r28 rebuilt from a clean checkout byte for byte (the same DEF
SHA-256); its area is sign-off's ``cell_area_um2``, which leaves taps out.

Run r29 is the metal-only ECO of release 2.1 on the layout that ``make gds``
rebuilds from revision 2.0 (r28's DEF, by its SHA-256); no route of its
touched nets closed, so it has no timing and no sign-off.

Run r30 is revision 3.0's trials before the release settings; its row gives
the range of trials A to G. Run r31 is the release run of commit ``29f3c4a``
and its two draws of other placement seeds at the same settings, each a
``make signoff`` of its own. Run r32 is
the rehearsal of a metal fix on r31's release layout; its slack comes from the
ECO's own timing stage, not from sign-off.

Run r33 is release 3.1's trials on the layout that ``make gds`` rebuilds from
commit ``29f3c4a``'s scripts (r31's DEF, by its SHA-256): the routed
equivalence runs, the fix's first sign-off with the rehearsal's map and the
sign-off with the staged bit moved, whose figures were recorded. Run r34 is
the release run of release 3.1; its row gives the fixed layout's figures.

Run r35 is revision 4.0's flow fixes, each tried alone on revision 3.0's RTL
with the release's placement and seeds 2 and 3, through routing; its DRC
figures are sign-off's drc group alone.

Run r36 is revision 4.0's three draws (the release's placement and seeds 2
and 3) in five rounds of ``make signoff`` from clean clones; its row gives
round 5's release draw, which is release 4.0's run.

Run r37 is revision 5.0: the trials that decided its register file and flow
changes, and the release draw with seeds 2 and 3 of one commit, each a
whole ``make signoff`` from a clean clone; its row gives the release draw,
which is release 5.0's run.
