Narrow edge channels and read faces
===================================

Record r21 showed units spilling into the edge channels and sending their
own nets across the outer rows of memories. An edge channel needs room only
for the pins of the memories that face it and, on the south edge, for the
register file beside the APB pins. Two builds in parallel started from r21:

- ``STUDY=edges`` narrowed the south edge channel from 30 to 20 um and the
  north one from 30 to 16 um, which gives the row channels 93.3 and 76.3 um;
- ``STUDY=read_faces`` also turned each memory so that its read data face the
  logic that reads them: both Bayer memories towards the southern row
  channel, where the line window is, and the delay memories towards the row
  channels.

=============================== ============= ============= =============
figure                          r21           edges         read_faces
=============================== ============= ============= =============
tracks of congestion            24,736        26,669        24,316
tracks over 115%                6,578         7,246         9,756
gcell edges short of tracks     336           417           3,771
global routes                   2.86 m        2.88 m        2.67 m
southern row channel, across    6,287         11,052        10,396
northern row channel, across    3,830         7,116         4,591
western column channel, up      4,373         440           468
eastern column channel, up      3,212         2,371         2,040
over the memories, up           665           333           2,958
=============================== ============= ============= =============

Both emptied the column channels and filled the row channels instead: the
logic that left the edges crowded the row channels, and in ``read_faces`` the
read data of six memories met in two row channels and crossed the memories
on met4. Neither lowered the overflow of r21. This was the sixth run of the
arrangement, so the attempt stopped here (record r23).
