Insertion delay: band gates off the pipeline gate, and a trunk by script
========================================================================

Third attempt at the pixel-clock insertion delay, after r06 (3.78 ns) and
r08 (3.72 ns with 0.62 ns of skew). It went at the three causes that r08
found, all in one change, and was taken into the flow.

Changes
-------

* No register sits behind two clock gates. The pyramid's and the
  reconstruction's band gates take the free-running clock and fold the
  pipeline enable into their own (RTL, reviewed as cases K1 to K7 of the
  design review). The bench passes on the new RTL.
* The trunk is built by ``flow/clock_trunk.tcl`` from the floorplan: a
  clkbuf_16 root for each spine beside the port, two clkbuf_16 segment drivers
  on each spine (the south edge and southern row channel, and the taps from
  the middle of the die up), and at each of the five taps of a spine a copy
  of every gate whose registers lie near it, one for every 300 sinks. The
  registers that capture an SRAM's read data take the tap of its read clock.
  The tree builder builds only below these drivers, each branch within
  0.15 ns, and ``flow/clock_balance.tcl`` puts delay cells ahead of the early
  branches. The APB clock has one tap of its own, balanced the same way.
* The trunk nets are held on met3 and met4 with the double-width rule. Left
  to the router, the root nets ran 490 um on met1 along the south edge and read
  0.23 ns later than estimated (trial 5 below).
* The tree step estimates wires from the kit's slow-corner extraction rules.
  The router ignores ``set_wire_rc`` for clock nets: doubling the clock wire
  capacitance changed no arrival.
* Every SRAM clock pin is driven by an 8x cell. The tree builder had driven
  some from an inv_1, 0.21 ns of slew at tt.

Trials
------

Each trial was routed with the whole flow on eight threads and measured by
``flow/clock_report.tcl`` on the kit's extraction rules, late derates
included. The tree step's figure is the estimate at the end of the clock tree
stage.

===== ============================================ ========= ========= ======= ========
trial change                                       tree step routed ss skew ss slew tt
===== ============================================ ========= ========= ======= ========
r06   stock tree, gate copies                      3.276     3.783     0.388   127 ps
1     band gates on the free clock, stock tree     3.108     3.736     0.386   155 ps
4     trunk: shared root, feet, segments           3.177     3.484     0.415   121 ps
5     a root for each spine, split branches        2.611     3.213     0.631   132 ps
6     trunk held on met3 and met4                  n/a       3.079     0.505   141 ps
7     capture registers on their SRAM's tap        2.701     3.012     0.393   137 ps
8     lower segment by index                       2.607     2.928     0.470   135 ps
9     least-spacing wire figure                    2.563     2.962     0.488   130 ps
10    extraction rules for the tree step           2.637     2.975     0.505   215 ps
11    APB tap with its own balance                 2.615     2.899     0.445   222 ps
12    SRAM clock pins on 8x cells                  2.615     2.961     0.418   113 ps
===== ============================================ ========= ========= ======= ========

Trial 1 alone moved the insertion delay by 0.05 ns and broke the clock-pin
slew at an SRAM. Trial 5 broke the skew limit because one spine's root net
ran on met1. Trial 9 failed sign-off's clock-pin slew at tt on the APB gates'
unbuffered registers (327 ps), which trial 11 mended.

Result
------

Trial 12 is taken into the flow.

=============================== ============ ============ ============
figure                          r06          trial 1      trial 12
=============================== ============ ============ ============
insertion delay at ss (ns)      3.783        3.736        2.961
mean arrival at ss (ns)         3.546        3.483        2.722
skew at ss (ns)                 0.388        0.386        0.418
insertion delay at tt (ns)      2.019        2.045        1.609
mean arrival at tt (ns)         1.942        1.916        1.481
skew at tt (ns)                 0.178        0.239        0.226
SRAM clock pins at ss (ns)      3.395-3.665  3.364-3.625  2.543-2.883
SRAM clock pins at tt (ns)      1.841-2.004  1.863-2.002  1.383-1.560
cells to the latest sink        12           not read     7
largest clock-pin slew at tt    127 ps       155 ps       113 ps
tree step estimate (ns)         3.276        3.108        2.615
=============================== ============ ============ ============

The latest sink, ``u_line_window.window[18]``, is seven cells from the port:
root, segment driver, gate copy and four levels of its branch. The deepest
sink is ten cells, three of them balance cells. The trunk nets as routed:

====================== ========== =======================
net                    routed um  drives
====================== ========== =======================
pix_clk_spine_0        1348       two segment drivers
pix_clk_spine_1        1100       two segment drivers
pix_clk_spine_*_lower  497, 522   south edge, row channel
pix_clk_spine_*_upper  839, 835   three upper taps
====================== ========== =======================

Estimate against routed
-----------------------

The tree step still reads 0.35 ns below the routed tree, against the 0.1 ns
aimed at. Timing trial 9 stage by stage, once on the placement estimate and
once on extracted wires, put half of it in the trunk and half in the branches:

======================== ============ ============
point                    estimate     extracted
======================== ============ ============
root output (spine 0)    0.541 ns     0.610 ns
segment outputs          0.92-1.06 ns 1.08-1.25 ns
branch (gate to sink)    about 1.4 ns about 1.6 ns
======================== ============ ============

The root nets' routed wire capacitance was 0.25 pF against 0.19 pF estimated
for the same net, and the branches' leaf nets reach register pins through
met1 and met2 with about 3 ohm/um of resistance, vias included. The tree is
therefore judged on the routed layout only, by ``make clock-report`` and
sign-off's clock check.

Not checked in this record: DRC, LVS and the whole sign-off, which ran on the
frozen database (r10).
