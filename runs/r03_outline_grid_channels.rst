Routing at 45%: channels by pin fields
======================================

This attempt kept the 45% core of 2170.28 x 1447.04 um and the planned grid
and orientations, and changed how the spare width and height are shared out
and what the placer may put where.

Changes
-------

* Edge channels by the SRAM pins that face them: 14 um on the west for the
  ten pins of ``addr0``, ``csb0``, ``web0`` and ``clk0`` of each west SRAM,
  10 um on the east for the six pins of ``addr1`` and ``csb1``, and 30 um on
  the north and south for the write data of the outer rows. Column channels
  became 48.5 um and row channels 66.5 um.
* Rows in edge channels under 14 um are dropped, so that they carry only
  routes and no untapped cells.
* Soft placement blockages, 8 um deep beyond the 5 um halo, over every SRAM
  pin field that has a connected pin, and over the four channel mouths where
  the column channels cross the row channels. The column channels stay at 40%
  density during global placement.
* SRAM tops on the 6.9 um rule (0.8 um above a multiple of 6.9 um), as before.
* Pixel pins spread evenly over their channel: 3.65 um apart for the 16
  inputs, 1.46 um for the 40 outputs.
* Global routing adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, set
  just before global routing, so that the placer does not read them.

Result
------

The overflow hardly moved. The channels that lost width to the edges took
the cells and the routes that the edges gave up.

::

  [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
  up to 245% near (759.0, 1007.4) um. With 9678 tracks over 115% and 4552 gcell
  edges short of free tracks ...

A variant that gave the west column channel 69.8 um and the east one 27.2 um,
because the congestion lay west, overflowed more (13,222 tracks on 9,151
edges): the narrow east channel became the bottleneck.

=============================== ========== ========== ===========
Figure                          A1 (grid)  A2         A2, 70/27 um
=============================== ========== ========== ===========
Overflow, flow adjustments      not run    9,678      13,222
Gcell edges short, flow adj.    not run    4,552      9,151
Overflow, uniform 0.2           10,074     9,728      13,667
Gcell edges short, uniform 0.2  4,596      5,049      9,197
Placed WNS, ideal clocks (ns)   0.00       -0.48      not read
=============================== ========== ========== ===========

Placed utilization was not read for these runs. The netlist was the same as
for A1, where it was 43.1%.

The changes are kept for the outline that was chosen (see the outline
record), where they cost nothing and keep the pin escapes clear.
