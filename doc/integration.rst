Integration notes
=================

These notes are for you if you place ``debayer_engine`` in the debayer
processor. The processor holds eight engines side by side, each fed one
512-pixel stripe by the splitter and read by the merger. The ports and
registers are described in the interface description, and the function in
the specification. Figures name the run record that measured them.

Which database
--------------

Release 5.0 hands off the revision 5.0 database: the block laid out anew
from its RTL with the updated kit, with a commit handshake that keeps a
pending commit through a pixel reset, REVISION 0x0500, ``scan_en`` timed in
mode ``shift`` and every SRAM signal input held to 0.5 ns of slew (section
Release 5.0 below). Its outline, macro grid, pins and pin order are revision
3.0's, so a top that places release 4.0 takes release 5.0 in its place with
the new views.

Release 4.0 handed off the revision 4.0 database: the block laid out anew
from its RTL with the updated kit, with release 3.1's clip pause in its
base layers, REVISION 0x0400, and flag outputs from registers without a
reset (section Release 4.0 below). Its outline, macro grid, pins and pin
order are revision 3.0's.

Release 3.1 hands off revision 3.0's database with its first metal fix:
``clip_pause`` at CONTROL[5] and REVISION 0x0301 (section Release 3.1
below). Its base layers, via4, met5, outline, macros, pins and ports are
revision 3.0's, so a top that places release 3.0 takes release 3.1 in its
place with the new views and no other change.

Release 3.0 hands off the revision 3.0 database: the block laid out anew
from its RTL with the updated kit, with the white-clip mode ``clip_all`` at
CONTROL[4] and the REVISION register at 0x01C in its RTL, the register file in
the eastern column channel with the APB pins under its mouth, spare cells
whose inputs and outputs a metal-only fix can reach, and a diode at every
SRAM clock pin (record r31). Its outline, macro grid and pin edges are
release 1.0's; the APB pins moved east along the south edge (section
Revision 3.0 below). Release 2.0 hands off the revision 2.0 database (section
Revision 2.0), which tag ``v2.0`` still builds. The rest of this section and
the sections after it up to Revision 2.0 describe releases 1.0 and 1.1.

Release 2.1 was to add the white-clip mode to the revision 2.0 database by a
metal-only ECO. It was not made (record r29), so the mode ships in revision
3.0, and revision 2.0's CONTROL[4] reads zero and ignores writes.

Release 1.1 hands off the clipped-pixel database, which adds CLIP_COUNT (at
0x018) to the kit-update database of release 1.0 by ECO, with spare cells for
later metal-only fixes. Release 1.0 handed off two routed databases of the
same RTL, which tag ``v1.0`` still builds. All three have the same outline,
macros and pins.

=============== ===================================== ======================================
database        kit                                   use it
=============== ===================================== ======================================
frozen (1.0)    the kit as installed                  with a top built on the installed kit
ECO (1.0)       the updated kit: the a2111o, a2111oi, with a top built on the updated kit,
                o2111a, o2111ai and dlygate4sd1 to 3  which is the foundry's current one
                cells banned, routing capacitance
                8% higher
clip (1.1)      the updated kit                       with a top built on the updated kit that
                                                      reads CLIP_COUNT
=============== ===================================== ======================================

The ECO database is the frozen one with each banned cell swapped for allowed
cells of the same function beside it, and timing repaired on the raised
capacitance. It differs from the frozen database in 59 swapped instances,
replaced by 87 cells, and in 19 more instances, ten buffers added and nine
cells resized (0.08% of the placed instances; record r13). Never mix a database with the other kit: the frozen netlist
holds cells that the updated kit removes, and the ECO parasitics assume its
higher capacitance.

Views
-----

``make views-clip`` writes the hand-off views of the clipped-pixel database
into ``build/views/clip/``, and ``make views`` those of the frozen and ECO
databases of release 1.0 into ``build/views/frozen/`` and
``build/views/eco/``. Every folder is checked as it is written: its LEF, Liberty, netlist and
pin order must agree on every port, and every clock-to-output delay of the
three timing models must fall from ss through tt to ff (record r14).

==================================== ====================================================
file                                 contents
==================================== ====================================================
``debayer_engine.gds``               layout, with the top cell's pin shapes copied onto
                                     the drawing layers
``debayer_engine.lef``               abstract: signal pins on met2 (south) and met3 (west,
                                     east), supplies ``VDD`` and ``VSS`` on the met5 straps
``debayer_engine_CORNER.lib``        timing model of mode ``func`` at ss_100C_1v60,
                                     tt_025C_1v80 and ff_n40C_1v95
``debayer_engine_CORNER.spef``       parasitics at that corner's RC (max, nominal, min)
``debayer_engine.v``                 routed netlist without fill, tap, decap and diodes
``debayer_engine_physical.v``        routed netlist with every cell and the supplies
``debayer_engine_func.sdc``,         constraints of each mode, resolved on the layout;
``debayer_engine_shift.sdc``         they read without the sign-off command
``pin_order.csv``                    edge, order along the edge, position and layer of
                                     every signal pin
``update_kit.tcl``                   ECO and clip folders only: the script that writes
                                     the updated kit copy
==================================== ====================================================

Each corner's model and parasitics were written in a session of their own,
with only that corner's cell library loaded, so the fast model never takes
the slow corner's clock-to-output. The models were written from the block's
constraints without ``set_driving_cell``, so the only driver in front of a
port is the one that your top places. The models hold ``scan_en`` and
``test_mode`` low, so ``scan_out`` has no arcs. Time scan shift from the
netlist, the SPEF and ``debayer_engine_shift.sdc``. After release 4.0 that
file leaves ``scan_en`` free, so that the paths from it are timed too
(section Test). Arcs through the SRAMs rest on their typical-only model and
are estimates at ss and ff.

Pins and metal
--------------

Pixel inputs sit on the west edge, pixel outputs on the east edge, and the
APB, clocks, resets, test and scan pins near the middle of the south edge, so
that neighbouring engines abut west to east. ``pin_order.csv`` gives each
pin's edge and its order along the edge, counted from the south or west end.
Signal pins and routes use met1 to met4. Met5 holds only the block's power
straps, 3.2 um wide every 27.2 um for each supply, which leave about three
quarters of met5 over the block free for your routes between the straps.

Clocks
------

``pix_clk`` runs at 82.5 MHz and ``apb_pclk`` at 50 MHz, asynchronous to it.
The pixel clock's insertion delay, mean arrival and skew over every register
and SRAM clock pin of release 5.0, with late derates, as ``make
clock-report`` measures them at each corner in a session of its own (record
r37):

============= ========= ========= =========
corner        insertion mean      skew
============= ========= ========= =========
ss_100C_1v60  3.123 ns  2.859 ns  0.543 ns
tt_025C_1v80  1.710 ns  1.555 ns  0.293 ns
ff_n40C_1v95  1.133 ns  1.018 ns  0.197 ns
============= ========= ========= =========

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at ss. Balance
the splitter, the merger and the other engines to the mean arrival. The port
budgets, 5.5 ns from the splitter, 6.1 ns to the merger and 8 ns each way on
APB, count from the mean arrival of the port's clock at the block's
registers. In the delivered SDC each budget counts from the clock pin of one
register whose arrival is nearest that mean at every corner. The figures of
earlier releases are in their sections below; release 1.0's frozen and ECO
databases read 2.722 and 2.805 ns of mean arrival at ss.

Resets
------

Each reset is asynchronous and is released inside the block through a
two-stage synchronizer. Release ``pix_rst_n`` on all eight engines together
and give the first ``in_frame_start`` no earlier than the fourth rising edge
of ``pix_clk`` after the release, so that every engine takes the frame.

From release 4.0 on, the four flag outputs clear on the clock: keep
``pix_clk`` running while ``pix_rst_n`` is low, for at least two rising
edges, and note that the flags are unknown at power-up until then. A merger
that keeps running through an engine's pixel reset must qualify ``out_*``
with a copy of ``pix_rst_n`` that asserts asynchronously (the interface
description, section Output flags in a pixel reset).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed through the ends of
its met5 straps at the west and east edges of the core. Connect both ends.
At the workload (the bench's sustained run) release 5.0 takes 130.2 mW at
ss, of which 87.4 mW is the memories'. Its own static drop is 10.7 mV, 0.67%
of the supply, at the slow corner, with each 512x32 memory taken at 6 mW and
the 256x32 at 4 mW (sign-off's ir group, record r37). The top's grid drop
adds to the block's, so share the 3% limit out between the levels: release
5.0 leaves you 2.33%. These are estimates, since the SRAMs have a
typical-only model. Release 1.0 dropped 0.20% and left 2.8%.

Test
----

Full scan has four chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` high and both resets inactive.

===== ============ ============ ================================================
chain flops (1.0)  flops (1.1)  from, to
===== ============ ============ ================================================
0     1481         1505         the APB register file, through one lockup latch,
                                into the demosaic
1     1482         1504         demosaic to reconstruction
2     1482         1504         reconstruction to frame control
3     1482         1506         frame control to the channel delay
===== ============ ============ ================================================

Release 1.1 splices its 92 new flops into the chains: the 24 of the APB
domain into chain 0 ahead of its lockup latch, and those of the pixel clock
beside the start flops of the chains that pass nearest. The 23 spare flops
stand off the chains with their clocks tied low.

Each ``scan_out`` is its chain's last flop gated by ``scan_en``, so it is low
while ``scan_en`` is low. In functional use hold ``scan_en`` and
``test_mode`` low.

Your tester must change ``scan_en`` after a rising edge of ``pix_clk`` and
at least 6.55 ns before the next one on release 5.0 (``make
check-constraints-final``, record r37). The shift constraints launch each
change of ``scan_en`` 8 ns after a rising edge and require it, with setup
time and uncertainty, at every scan flop's scan enable, every clock gate's
test enable and every ``scan_out`` gate by the next edge, 40 ns later. The
worst setup slack of those paths at the slow corner, with sign-off's
parasitics, is 25.45 ns, at ``u_register_file.staged_core0[0]``, so the
change needs 40 - 8 - 25.45 ns, counted, as the port budgets are, from the
mean arrival of ``pix_clk`` at the registers (section Clocks). The hold
check of the same paths allows the change from the rising edge on, with
1.97 ns to spare. Releases up to 4.0 gave no figure, since their sign-off
timed no path from ``scan_en``.

Kit update
----------

The kit update changes the block as follows (record r13, the ECO layout
measured with the updated kit's Liberty and extraction rules):

==================================== ============== ==============
figure                               frozen         ECO
==================================== ============== ==============
banned cells                         59             0
instances changed beyond the swaps   n/a            19 (0.08%)
setup slack at ss                    +0.353 ns      +0.120 ns
hold slack, worst (ff, shift)        +0.144 ns      +0.146 ns
pixel-clock insertion delay at ss    2.961 ns       3.067 ns
pixel-clock skew at ss               0.418 ns       0.455 ns
power at the workload, tt            127.9 mW       129.0 mW
static IR drop                       0.20%          0.20%
wire length                          2.338 m        2.334 m
==================================== ============== ==============

Outline, macros, pins and pin order are unchanged, which sign-off's
``frozen`` check confirms for the ECO configuration.

Clipped-pixel ECO
-----------------

Release 1.1 changes the kit-update database as follows (record r25, on the
updated kit):

==================================== ====================== ======================
figure                               kit-update (1.0, r13)  clipped-pixel (1.1)
==================================== ====================== ======================
setup slack at ss                    +0.120 ns              +0.119 ns
hold slack, worst                    +0.146 ns              +0.101 ns
pixel-clock insertion delay at ss    3.067 ns               3.069 ns
pixel-clock skew at ss               0.455 ns               0.435 ns
clock-pin slew at tt                 109 ps                 123 ps
power at the workload, tt            129.0 mW               129.6 mW
static IR drop                       0.20%                  0.20%
cells added, of them spares          n/a                    933, 253
cells removed, resized, moved        n/a                    0, 0, 0
nets rerouted                        n/a                    2,394
==================================== ====================== ======================

The count reads the output registers, so their outputs carry more load.
``out_valid`` leaves 5.488 ns after the clock at ss in the 1.1 views, against
4.908 ns in release 1.0's kit-update views (2.882 and 1.817 ns at tt and ff,
against 2.585 and 1.644 ns), and the pixel bits up to 0.84 ns later than in
release 1.0 (run record r26 tables every ``out_*`` port). The 6.1 ns of the
output budget is the merger's external delay, not a bound on this figure:
sign-off's port check holds the path from the clock to each port within what
the 12.121 ns period leaves after that delay and the 0.36 ns setup
uncertainty, counted from the mean clock arrival at the port registers, as
the delivered SDC does, and release 1.1 meets it. Take the 1.1 timing models
for a top that times the outputs closely.

Cells and nets are sign-off's ``frozen`` figures against the 1.0 database,
which hold ports, pins, pin order, outline and placement. The 253 spare cells
(23 groups) are described in the specification, section Spare cells. Of the
rerouted nets, 702 are new and 112 are start nets whose pins changed; the
router ripped up and rerouted 1,589 more start nets beside the new
wires, although their pins did not change.

Revision 2.0
------------

The figures below come from the release run of record r28 and the checks of
``make signoff`` in it. Power, IR drop and the arcs through the SRAMs rest on
their typical-only model and are estimates.

Views. ``make views`` writes the hand-off views of the 2.0 database into
``build/views/release/``, with the files of the table in section Views and the
updated kit's ``update_kit.tcl``, each corner's model in a session of its own.
Use them with a top built on the updated kit.

Pins. The edges stay: pixel inputs west, pixel outputs east, APB, clocks,
resets, test and scan south. The pixel pins now stand at the mouths of the
row channels, beside their registers:

============================ ====== ======================================
pins                         edge   position along the edge (um)
============================ ====== ======================================
``in_valid``,                west   462.74 to 536.86, in port order from
``in_frame_start``,                 the south: ``in_valid``, the three
``in_line_end``,                    frame marks, then ``in_pixel[0]`` to
``in_frame_end``,                   ``[11]``
``in_pixel[11:0]``
``out_valid``, the three     east   964.58 to 1035.30: ``out_valid``, the
frame marks, ``out_red``,           marks, then red, green and blue, each
``out_green``, ``out_blue``         from bit 0
``scan_in[3:0]``             south  886.65 to 889.41
``scan_en``                  south  1101.01
``apb_*``                    south  870.09 to 1369.65
``scan_out[3:0]``            south  1184.73 to 1193.01
``test_mode``, ``pix_rst_n`` south  1204.97, 1211.41
``pix_clk``                  south  1248.21
``apb_pclk``                 south  1351.25
============================ ====== ======================================

``pin_order.csv`` in the views gives every pin. Each ``in_*`` port's first
register and each ``out_*`` port's register stands within 60 um of its pin
(59.4 um at most, the floorplan check), and at ss each such path takes at
most 1.0 ns (``make port-paths``).

Registers. The register map is that of the interface description: revision
2.0 has the cut-short flag ``clip_partial`` at CLIP_COUNT[28], which release
1.1 reads as zero.

Clock-to-output. Each ``out_*`` port's latest arc at the first load and slew
of its table, in ns, as ``make port-table`` writes it: releases 1.0 (the
kit-update views) and 1.1 from the table of record r26, revision 2.0 from its
views. The latest 2.0 port at ss leaves at 3.427 ns (``out_line_end``),
before release 1.0's latest, 5.125 ns (``out_frame_start``).

.. include:: ../runs/r28_port_table.txt
   :literal:

Clocks. ``make clock-report`` on the 2.0 database, with late derates:

============= ========= ========= =========
corner        insertion mean      skew
============= ========= ========= =========
ss_100C_1v60  3.014 ns  2.793 ns  0.525 ns
tt_025C_1v80  1.634 ns  1.518 ns  0.265 ns
ff_n40C_1v95  1.077 ns  0.994 ns  0.175 ns
============= ========= ========= =========

Power. At the workload the 2.0 block takes 129.2 mW by sign-off's power group
(mode ``func``, ss_100C_1v60), of which 87.4 mW is the memories'; its static drop is 0.73% at
most (11.7 mV on VSS), so the block leaves the top 2.27% of the 3% limit.

Test. Four chains of 1506, 1507, 1506 and 1507 flops; chain 0 crosses from the
APB clock to the pixel clock through one lockup latch. The 313 spare cells,
31 scan flops among them, stand off the chains with their clocks tied.

Revision 3.0
------------

The figures below come from the release run of record r31 and the checks of
``make signoff`` in it. Power, IR drop and the arcs through the SRAMs rest on
their typical-only model and are estimates.

Views. ``make views`` writes the hand-off views of the 3.0 database into
``build/views/release/``, with the files of the table in section Views and the
updated kit's ``update_kit.tcl``, each corner's model in a session of its own.
Use them with a top built on the updated kit.

Pins. The edges stay, and so do the pixel pins. The APB pins moved under the
mouth of the eastern column channel, where the register file stands, and the
clock, reset, scan and test pins stay within 250 um of the middle of the
south edge:

============================ ====== ======================================
pins                         edge   position along the edge (um)
============================ ====== ======================================
``in_*``                     west   462.74 to 536.86, as in revision 2.0
``out_*``                    east   964.58 to 1035.30, as in revision 2.0
``scan_in[3:0]``             south  870.09 to 872.85
``scan_en``                  south  1110.21
``pix_clk``                  south  1134.13
``scan_out[3:0]``            south  1240.85 to 1257.41
``pix_rst_n``, ``test_mode`` south  1292.37, 1305.25
``apb_*``                    south  1402.77 to 1601.49
``apb_pclk``                 south  1517.77
============================ ====== ======================================

``pin_order.csv`` in the views gives every pin. Each ``in_*`` port's first
register and each ``out_*`` port's register stands within 69 um of its
pin (the floorplan check). At ss every input path takes at most 0.698 ns and
every pixel output at most 0.980 ns, but the four flag outputs take 1.040 to 1.057 ns,
over the 1.0 ns rule (``make port-paths``, the specification, section Hold and
port paths). Time them from the views, which hold those delays.

Registers. The register map is that of the interface description: revision
3.0 has ``clip_all`` at CONTROL[4] and REVISION at 0x01C, which reads 0x0300.
Revision 2.0 reads CONTROL[4] as zero and answers 0x01C with
``apb_pslverr``, so software can tell the two apart by a read of REVISION. A
later metal fix of revision 3.0 reads REVISION's minor field as its number.

Clock-to-output. Each ``out_*`` port's latest arc at the first load and slew
of its table, in ns, as ``make port-table`` writes it: releases 1.0 (the
kit-update views) and 1.1 from the table of record r26, revision 3.0 from its
views (revision 2.0's are in record r28's table). The latest 3.0 port at ss
leaves at 3.355 ns (``out_valid``), before release 1.0's latest, 5.125 ns
(``out_frame_start``).

.. include:: ../runs/r31_port_table.txt
   :literal:

Clocks. ``make clock-report`` on the 3.0 database, with late derates:

============= ========= ========= =========
corner        insertion mean      skew
============= ========= ========= =========
ss_100C_1v60  2.899 ns  2.687 ns  0.433 ns
tt_025C_1v80  1.573 ns  1.461 ns  0.226 ns
ff_n40C_1v95  1.028 ns  0.956 ns  0.146 ns
============= ========= ========= =========

Power. At the workload the 3.0 block takes 128.9 mW by sign-off's power group
(mode ``func``, ss_100C_1v60), of which 87.4 mW is the memories'; its
static drop is 0.73% (11.6 mV) at most, so the block leaves the top the rest of the 3%
limit.

Test. Four chains of 1507, 1507, 1507 and 1508 flops; chain 0 crosses from the APB clock to
the pixel clock through one lockup latch, and each chain ends on a low bit of
a pixel pipeline register. The 313 spare cells stand off the chains with
their clocks tied.

Release 5.0
-----------

The figures below come from the release run of record r37 and the checks of
``make signoff`` in it. Power, IR drop and the arcs through the SRAMs rest
on their typical-only model and are estimates.

What changed for you from 4.0:

- Commit through a pixel reset: a commit that is pending when ``pix_rst_n``
  falls stays pending and takes effect at the first frame start after the
  reset that comes at least 7 APB clocks plus 4 pixel clocks after the fall,
  where release 4.0 could lose it. ``pending`` can then stay set up to 13 APB
  clocks plus 10 pixel clocks after the reset ends, and a reset just after a
  take can take the set at two frame starts (the interface description,
  section Resets). In normal use ``pending`` clears 2 to 4 pixel clocks plus
  5 to 10 APB clocks after the frame start.
- Registers: REVISION reads 0x0500. The register map is release 4.0's.
- Test: ``scan_en`` is timed in mode ``shift``, and the hand-off shift
  constraints leave it free, so your top can time it too. Allow 6.55 ns
  from a change of ``scan_en`` to the next clock edge (section Test). Four
  chains of 1509, 1510, 1510 and 1510 flops, each ending on a pixel data
  register.
- Layout: a new database. Outline, macro grid, pins and pin order are those
  of revision 3.0, and the views replace 4.0's. Every SRAM signal input is
  held to 0.5 ns of slew. Clock figures are in section Clocks, and the
  static drop in section Power.
- Views: ``make signoff`` writes them into ``build/views/release/``, each
  corner's model in a session of its own.

Port paths at ss: inputs at most 0.727 ns to their registers, pixel outputs
at most 0.965 ns and the four flags 0.934 to 0.948 ns from their registers'
clock pins, within the 1.0 ns rule. Setup slack is +0.395 ns at ss and hold
+0.141 ns at ff.

Clock-to-output. Each ``out_*`` port's latest arc at the first load and
slew of its table, in ns, as ``make port-table`` writes it: releases 1.0,
1.1 and 4.0 from the table of record r36, 5.0 from its views. Release 5.0's
ports leave about 0.14 ns earlier than 4.0's at ss.

.. include:: ../runs/r37_port_table.txt
   :literal:

Release 4.0
-----------

The figures below come from the release run of record r36 (round 5) and
the checks of ``make signoff`` in it. Power, IR drop and the arcs through the
SRAMs rest on their typical-only model and are estimates.

What changed for you from 3.1:

- Registers: REVISION reads 0x0400. CONTROL[5] ``clip_pause`` behaves as in
  release 3.1 at the ports; its active bit now clears at once when the pixel
  reset asserts.
- Flags: ``out_valid``, ``out_frame_start``, ``out_line_end`` and
  ``out_frame_end`` clear on the clock in a pixel reset. Keep ``pix_clk``
  running through the reset (section Resets). They now take 0.943 to
  0.956 ns from their registers' clock pins to the ports at ss, within the
  1.0 ns rule.
- Layout: a new database. Outline, macro grid, pins and pin order are those
  of revision 3.0, and the views replace 3.1's. Clock insertion is 2.975 ns
  and skew 0.498 ns at ss.
- Test: four chains of 1508 flops each, every chain ending on a pixel data
  register. Release 4.0's shift constraints hold ``scan_en`` at 1, so its
  sign-off timed no path from ``scan_en``, and only the flow's own view timed
  the scan enable tree. The settling time of section Test is not known for it.
- Views: ``make signoff`` writes them into ``build/views/release/``, each
  corner's model in a session of its own.

Clock-to-output. Each ``out_*`` port's latest arc at the first load and
slew of its table, in ns, as ``make port-table`` writes it: releases 1.0,
1.1 and 3.1 from the table of record r34, 4.0 from its views. Release 4.0's
ports leave about 0.17 ns later than 3.1's at ss, all within the bounds.

.. include:: ../runs/r36_port_table.txt
   :literal:

Release 3.1
-----------

The figures below come from the release run of record r34 and the checks of
``make signoff`` in it. Power, IR drop and the arcs through the SRAMs rest on
their typical-only model and are estimates.

What changed. The fix takes eight spare cells of the read data groups
``spare_g11``, ``spare_g17`` and ``spare_g18`` and the bit 0 revision tie
cell, and reroutes 28 nets on met1 to met4 with their contacts and vias from
mcon to via3. No cell was added, moved or resized: 14 cells changed a
connection, the eight spares, the tie cell, the class register and
``apb_prdata[5]``, whose inputs now come from the fix, and three flops whose
scan input now comes from a spare flop. Every base layer, via4 and met5 are
revision 3.0's, and so are the ports, the pins and their order, and the
outline (sign-off's frozen group).

Registers. Release 3.1 reads REVISION as 0x0301 and has ``clip_pause`` at
CONTROL[5] (the interface description, sections Registers and Clipped
pixels). Software that finds 0x0300 must leave CONTROL[5] at 0, which
revision 3.0 reads as 0 and ignores.

Views. ``make signoff`` writes release 3.1's views into ``build/views/fix/``,
with the files of the table in section Views, each corner's model in a
session of its own, and ``make views-fix`` writes them again. The netlist and
SPEF differ from 3.0's in the 28 nets and the spares, the LEF and pin order
do not.

Test. The three spare flops of the fix joined the scan chains, which now
hold 1509, 1507, 1507 and 1509 flops, and every chain end toggles in the
scan check. The other 28 spare flops stay off the chains with their clocks
tied.

Clock-to-output. Each ``out_*`` port's latest arc at the first load and slew
of its table, in ns, as ``make port-table`` writes it: releases 1.0 and 1.1
from the table of record r26, 3.0 and 3.1 from their views. The fix moves
no output register, and its ports leave at most 8 ps later than 3.0's,
because the clock tree's leaves carry the spare flops' pins.

.. include:: ../runs/r34_port_table.txt
   :literal:

The four flag outputs still take 1.040 to 1.057 ns from their registers'
clock pins to the ports at ss, over the 1.0 ns rule, as in 3.0.
