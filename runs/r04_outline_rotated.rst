Routing at 45%: rotated columns
===============================

With three 683 um wide SRAMs side by side, the 45% core of 2170.28 x
1447.04 um leaves only 121 um of width for channels. Turning the 512x32
memories by 90 degrees (416.54 um wide, 683.1 um tall) doubles the spare
width, so this attempt tried a different arrangement that keeps the data flow
from west to east.

Arrangement
-----------

====================== ==================================== ==============
Column, west to east   SRAMs, south to north                Orientation
====================== ==================================== ==============
1                      ``u_bayer_ram0``, ``u_bayer_ram1``   R270
2                      ``u_pyramid_ram``, ``u_detail_ram``, R0, R0, MX
                       ``u_luma_ram``
3                      ``u_delay_ram0``, ``u_delay_ram1``   R270
4                      ``u_delay_ram2``, ``u_delay_ram3``   R90
====================== ==================================== ==============

The turns put each memory's read data (``dout1``) towards the logic that
reads it, and the few address pins on the short faces. The five vertical
channels became 44 to 50 um wide, the gap between the two SRAMs of a turned
column 65 um, and the channels of the middle column 73 um. Pixel pins sat at
the west and east edges in the middle gap. The power grid was not adapted:
the turned SRAMs' met4 rings run parallel to the met5 straps, so they were
left off the grid for this global-route trial.

Result
------

Four times the overflow of the grid:

::

  [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill,
  up to 377% near (621.0, 897.0) um. With 42231 tracks over 115% and 28789 gcell
  edges short of free tracks ...

=============================== ========== ============
Figure                          A2 (grid)  A3 (turned)
=============================== ========== ============
Overflow, flow adjustments      9,678      42,231
Gcell edges short, flow adj.    4,552      28,789
Overflow, uniform 0.2           9,728      41,708
Gcell edges short, uniform 0.2  5,049      27,177
Placed WNS, ideal clocks (ns)   -0.48      0.00
=============================== ========== ============

Every route from west to east has to pass the single 65 um gap of each turned
column, and the long faces with 32 to 40 pins each now face the narrow
vertical channels, where their met4 pins need horizontal escapes. The width
that the turn gains is spent on more channels, each of which carries a full
pin face. The arrangement was dropped.
