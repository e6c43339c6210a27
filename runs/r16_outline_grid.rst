Grid from the IR budget at the 45% outline
==========================================

The platform's grid crosses every row channel with a met4 strap every 13.6 um
and a via stack from met1 to met4 on every second rail under each, which take
met2, met3 and met4 tracks that the channels' routes need. The specification
derives a grid with one strap of each supply in each column and edge channel
from the 3% IR budget (planned drop 0.7%, not measured). ``make study
STUDY=grid NUM_CORES=4`` changed only the grid from record r15.

=============================== ============= ============= =============
figure                          r15           r16           change
=============================== ============= ============= =============
met2 capacity (gcell tracks)    125,373       139,606       +11%
met3 capacity                   137,333       148,288       +8%
met4 capacity                   124,624       140,663       +13%
VDD grid vias                   12,880        2,276
tracks of congestion            30,903        25,028        -19%
tracks over 115%                7,811         5,342
gcell edges short of tracks     847           5
global routes                   2.93 m        3.04 m
=============================== ============= ============= =============

The west edge channel, which now holds a pair of straps, rose from 1,041 to
1,371 tracks of vertical congestion.

The flow's own global-route step on this placement, ``make route
BUILD=build/study/grid FLOW_CONFIG=flow/study/grid.mk NUM_CORES=8``, repaired
and routed again and stopped on the overflow:

::

  With 5127 tracks over 115% and 6 gcell edges short of free tracks
  [ERROR GRT-0116] Global routing finished with congestion.

No detailed route was started. This is the best figure of the attempt.
