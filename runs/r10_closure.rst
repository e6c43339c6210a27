Closure of the frozen layout
============================

This record closes the current-kit layout that the kit-update ECO starts
from: the clock trunk of r09, the timing margin for the kit update, and a
reading of the placement. The layout is the one that ``make gds`` builds at
commit ``5f8d47b``, on eight threads.

Margin for the kit update
-------------------------

``make kit-whatif`` timed the routed layout once with the kit's extraction
rules and once with every wire capacitance 1.08 times larger, one corner and
mode in each session of the router. Figures are the router's, which read
setup 0.04 ns better than sign-off at ss on this layout.

================= ===== ======================== ========================
corner            mode  setup WNS, kit and +8%   hold WNS, kit and +8%
================= ===== ======================== ========================
ss_100C_1v60      func  +0.393, +0.162           +0.454, +0.454
ss_100C_1v60      shift +16.528, +16.444         +0.539, +0.537
tt_025C_1v80      func  +2.272, +2.199           +0.224, +0.223
tt_025C_1v80      shift +18.027, +17.984         +0.270, +0.270
ff_n40C_1v95      func  +2.844, +2.801           +0.147, +0.149
ff_n40C_1v95      shift +18.523, +18.497         +0.147, +0.149
================= ===== ======================== ========================

The raised capacitance takes 0.231 ns of setup at ss in mode ``func`` (on the
r07 layout it took 0.132 ns), no slew or load limit is missed at any corner,
and the pixel-clock insertion delay grows from 2.961 to 3.068 ns at ss. The
frozen layout's setup slack at ss in sign-off is +0.353 ns, more than
the loss, so it meets timing on the raised wires before any repair.

Placement
---------

.. image:: ../doc/images/placement_units.png
   :alt: placement with each unit's cells in its own colour

Every unit sits beside the memories that it reads. Of ``u_line_window``'s
cells 78% lie within 150 um of one of its Bayer memories, of
``u_luma_pyramid``'s 100% and of ``u_channel_delay``'s 96%. The 737 nets
between an SRAM and its own unit have a mean half-perimeter of 63 um, and
only 17 nets join an SRAM to a cell of another unit. Nothing needs to move
for adjacency. What costs wire is that a unit with several memories must span
them: ``u_channel_delay`` sends one write address, one write word and one
read address to all four delay memories across 1439 x 1417 um, and
``u_luma_pyramid`` spans three memories. If the grid were planned again,
``u_delay_ram3`` and ``u_detail_ram`` could change places, so that the four
delay memories stand round one channel crossing. That frees at most about
0.2 m of wire and does not touch the worst paths below, so it was not tried.

The routed wire is 2.338 m for the 18,645 synthesized cells (25,102 placed
cells with buffers, taps and the clock tree). Of it, 77.5% lies on nets
within one unit and 11.8% on nets between units; the nets from SRAMs to their
units carry 2.2%, the clock 4.2% and the scan-enable and reset trees 4.1%.
Routing adds 10 to 15% over the half-perimeter. Nets with a half-perimeter of
300 um or more are 7% of the signal nets but carry 52% of the wire. The
length therefore follows from the spread of each unit along the channels,
which the SRAM grid leaves 73 to 175 um wide, and not from the distance
between the memories and the logic that reads them. The cells fill 35% of
the room that the SRAMs leave.

Worst setup paths
-----------------

``make worst-paths`` timed the layout at ss in mode ``func`` on sign-off's
parasitics, and once more with no wire parasitics on the same pins, for the
share of delay that the wires add:

::

  path  slack  levels  buffers  delay   wire  from                                to
  1     0.354  25      10       10.559  26.3% u_demosaic...quad[m2][m2][2]     ...g_direction[7].distance[7]
  2     0.368  26      11       10.554  26.0% u_demosaic...quad[m2][m2][2]     ...g_direction[7].distance[5]
  3     0.409  25      10       10.513  25.7% u_demosaic...quad[m2][m2][2]     ...g_direction[7].distance[4]
  4     0.445  21       9       10.623  19.6% u_line_window.window[85]          u_moire_detector.step[m1][1][11]
  5     0.449  26      11       10.530  26.2% u_demosaic...quad[m2][m2][2]     ...g_direction[7].distance[1]

Four of the five run inside the demosaic, from one quad sum to the distance
of the seventh edge direction. Their cells cover about 3300 um between
registers 560 um apart, and ten of their 25 cells are buffers, so a quarter
of the delay is wire. The quad sums fan out to all eight directions, which
the placer spreads along the row channels on both sides of the detail
memory. The wire share is a lower bound: the run without wires keeps the
buffers that exist only because of them.

Not checked here: the ECO, which has its own record (r11).
