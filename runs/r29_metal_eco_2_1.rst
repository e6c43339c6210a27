Metal-only ECO of release 2.1: the white-clip mode from spare plan 2
=====================================================================

Release 2.1 was to add ``clip_all`` at CONTROL[4] to revision 2.0's routed
database on metal alone, with the spare cells of spare plan 2. The logic
closes; the routing of its CONTROL part does not, so release 2.1 is not
made. All runs were made on the commits that precede the one that adds this
record, with the start rebuilt by ``make gds`` at 7 threads.

Start and logic
---------------

The start stage checked the rebuilt DEF against record r28's SHA-256
(``ff0e7e58...``): it matched. The patched RTL synthesizes to 19,102 cells
with the updated kit (revision 2.0: 19,230). On the patched sources:

.. code-block:: text

   make metal-bench-check   lock, design, bench, coverage, mutants: PASS (SIGNOFF PARTIAL, as --only gives)
                            lines 871 of 871, branches 252 of 253, mutants 29 of 30 and 19 of 20 in control logic
   make metal-hand-mutants  26 mutants of the new logic, 26 killed, the unchanged copy passes 12 of 12 runs
   make metal-xprop         xprop_reset: PASS (ran rtl, netlist), CONTROL, STATUS and CLIP_COUNT read known
   make metal-equivalence   EQUIVALENT (exit 0), the rewired netlist against the patched RTL, in 92 s

The four-state check was seen to fail with the staged bit left out of the
restore (CONTROL read ``...x0100`` after each reset). The netlist in the
four-state check and the equivalence proof is the rewired one, before
routing, since no routed netlist exists.

The rewiring of the last spare map uses 14 spares in six groups, creates 14
nets, splices the three spare flops into chains 0 and 3 (1508, 1507, 1506
and 1508 flops) and touches 39 nets, of which 38 are routed. The four-state
check cannot see the active bit in the netlist: with no pixel valid, an
unknown active bit reaches no output, and equivalence lets registers power
up as they please after its reset rounds, so that this bit reaches 0 after
a reset rests on the RTL bench and on reasoning (design review, case W5).

Routing
-------

Every route held all other nets as special nets and kept the blockages over
the spare outputs that stay open. Counts are router violations that involve
a touched net at the end of the route.

============================================================ ======================================
spare map                                                    result
============================================================ ======================================
staged and hold bits in ``spare_g14``, read term in           230 violations, 220 of them between held
``spare_g13``, active bit in ``spare_g18``, class in          wires and blockages (no layout shape),
``spare_g19``                                                10 on touched nets
the same, blockages dropped where a held wire already lies   18 on touched nets
within spacing
the same, the five longest new nets on met3 and met4         an antenna violation on the hold bit's
                                                             net that no bridge mends on met4
selects from nearby inverted copies, hold bit in             120 to 300
``spare_g18``, read decode in ``spare_g14`` or ``spare_g13``
stubs to lost pins trimmed, tie nets routed afresh (the      149 and an antenna violation on the
stage as committed; read term ahead of the read data         word decode's branch; 76 of them between
buffer in ``spare_g12``)                                     the two new nets that cross the strip
staged bit on the ungated APB clock in ``spare_g12``, its    26 or more, antenna violations on the
load enable branched out of the strip (needs a new RTL)      load enable and on the read term
no new cell in the strip: the word decode, read qualifier    about 20 among those branches near the
and load enable branched to ``spare_g12`` and ``spare_g18``  die's edge, and the load enable's antenna
the same with the staged bit behind ``spare_g12``'s clock     17 to 31, all among the three branches
gate on the CONTROL gate's enable (no RTL change), each      or on their way along the strip, and an
branch to a cell of its own                                  antenna violation on the load enable
the same, routed one pass at a time                          the load enable's branch cannot reach the
                                                             clock gate's GATE pin (an open) when it
                                                             goes first, and leaves 49 violations
                                                             along its 300 um way when it goes with
                                                             the group's own nets
============================================================ ======================================

In ``spare_g12`` the tie net, routed again once its used inputs are cut,
keeps 3 violations against its held neighbours while the blockages over the
group's open outputs stand, and routes clean without them. The stage keeps
the blockages, as the specification asks, and drops only those that a wire
of the start already lies against.

In the whole map's routes the active bit's new clock branch, 110 um on
``clknet_leaf_2__00584_``, breaks the antenna rule at the spare flop's clock
pin (met3 side area 421 against 400), and three new or joined nets in the
strip detour 2.3 to 2.6 mm against spans of 240 to 470 um, which weak
drivers could not carry. The part in the east column and towards the output
group (hold and active bits, repeaters, the pixel class: 10 spares, 25
routed nets) routes clean when it is routed on its own, the antenna rule
included:

.. code-block:: text

   eco_metal_route: 0 router violations on touched nets, 15 between held wires or blockages alone
   eco_metal_route: 2_route.def has 0 router violations, 0 antenna violations and 0 wiring faults

The staged flop alone in ``spare_g14`` (its D, clock and scan splice, six
nets) leaves 7 violations. Routed one net at a time, the group's tie net
routed afresh keeps a spacing violation with a held neighbour at
(1151.9, 17.3) um on met1, and with the tie net's stubs cut and the rest of
it held the router finds no access point for the spare's pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_g14_sdfxtp_1/D (sky130_fd_sc_hd__sdfxtp_1). 3 pins have none
   (sky130_fd_sc_hd__sdfxtp_1/CLK S: 1, sky130_fd_sc_hd__sdfxtp_1/D S: 1, sky130_fd_sc_hd__sdfxtp_1/SCE S: 1)

Cause
-----

The staged bit must hang on the CONTROL gate's clock leaf, and the read
term must meet the word decode and the read qualifier, all of which lie in
the register file's strip between the die's south edge and the SRAMs' south
row (y 0 to 39.66 um), whose east end is also the mouth of the pixel clock's
spine. Revision 2.0's DEF uses about 55% of the met1 and 77%
of the met3 track length there, in every 20 um bin from x 1040 to 1460 um,
and the SRAM above blocks met1 to met3. Between x 1140 and 1300 um no met1 track below the SRAM is free of the start's
wires for more than 58 um, and no met3 track for more than 122 um. With its neighbours held, no new net finds a clean way along
the strip, and the inputs of the spares there are reached only through their
tie wires. The attempts that move the logic out of the strip still need two
or three branches along it, and one branch alone already fails.

Finding for spare plan 2
------------------------

Spare plan 2 keeps every spare output reachable (the access probe found 0
without access on revision 2.0), but not the inputs, and it places the read
data groups under the most crowded routing of the die. A plan that serves a
metal fix of the register file must keep tracks free over its groups'
inputs as well as their outputs, probe both, and leave the strip room for a
few new nets.

What was not run
----------------

No routed 2.1 database exists, so sign-off of 2.1, its timing, DRC, LVS,
antennas, IR drop, power, the views and the port table's 2.1 column, the
access probe on 2.1 and the spares picture of 2.1 were not made. Release
2.1 is not tagged.
