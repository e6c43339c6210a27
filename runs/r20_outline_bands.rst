Memory orientation by the free met3 band
========================================

Each 512x32 memory leaves met3 free over the 94 um along its south edge, or
along its north edge when turned to MX. In the released orientations the
north row's band lies along the north edge and the south row's along the
south edge, so neither helps a row channel. Two builds in parallel started
from record r19:

- ``STUDY=south_mx`` turned the south row to MX, which puts its band and its
  write data along the southern row channel and its read data on the south
  edge;
- ``STUDY=bands`` also turned the north row to R0, so that every memory's
  band lies along a row channel.

=============================== ============= ============= =============
figure                          r19           south_mx      bands
=============================== ============= ============= =============
tracks of congestion            24,237        31,062        25,430
tracks over 115%                8,470         7,683         6,414
gcell edges short of tracks     1,490         723           596
global routes                   2.82 m        3.09 m        2.84 m
southern row channel, across    8,712         6,944         6,447
northern row channel, across    2,572         4,485         4,507
western column channel, up      3,255         3,623         3,999
eastern column channel, up      2,464         4,220         3,919
=============================== ============= ============= =============

The southern row channel gained from the second band beside it, and the
column channels of the outer rows lost, because the read data that now leave
on the edges must climb back to the logic that reads them. The ``bands``
orientation was kept, with the fewest edges short of tracks.
