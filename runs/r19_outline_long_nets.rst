Long nets on met3 and met4
==========================

In record r18, met1 and met2 carried 79% of the congestion and met4 was 40%
full. Nets of 300 um or more in half-perimeter are about a tenth of the nets
and carry half the wire (record r10), and the router left many of them on the
lower layers, which also serve every pin in the channels. This run routed the
1,888 such nets on met3 and met4 (``make study STUDY=long_nets
NUM_CORES=4``). Its placement is that of r18, byte for byte, so the change is
seen alone.

=============================== ============= =============
figure                          r18           r19
=============================== ============= =============
met1 congestion                 13,204        10,858
met2 congestion                 6,582         4,897
met3 congestion                 3,337         5,207
met4 congestion                 1,937         3,275
tracks of congestion            25,060        24,237
tracks over 115%                9,276         8,470
gcell edges short of tracks     2,181         1,490
=============================== ============= =============

The southern row channel kept 8,712 tracks of horizontal congestion, as much
as before. The rule stayed in the later runs.

A build with a placement density of 0.5 in place of 0.6 (``STUDY=density``)
gave the same placement, byte for byte: the placer found too little room for
either figure and raised its density itself.

::

  [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
  Automatically adjusting to uniform density 0.6600.

The room that the placer lacks is taken by the 5 um keep-out round the
memories, the pin fields and the column channels' density limit, which record
r21 takes up.
