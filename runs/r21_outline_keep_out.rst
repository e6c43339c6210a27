Room for the placer: keep-out and pin fields
============================================

In record r20 the placer again found too little room for its density of 0.6
and started at 0.66, and its timing and routability steps raised that to
0.78, so the cells stood closer than planned wherever they could. The memories' keep-out of 5 um takes about 97,000 um2 of the rows,
and the soft pin fields 8 um deep in front of every row of pins take more.
Two builds in parallel started from r20:

- ``STUDY=halo`` with a keep-out of 2 um, which frees about 58,000 um2;
- ``STUDY=pin_fields`` with that and pin fields of 4 um.

=============================== ============= ============= =============
figure                          r20           halo          pin_fields
=============================== ============= ============= =============
placement density, start        0.66          0.60          0.60
placement density, end          0.78          0.72          0.68
tracks of congestion            25,430        24,736        31,063
tracks over 115%                6,414         6,578         9,305
gcell edges short of tracks     596           336           1,434
global routes                   2.84 m        2.86 m        3.09 m
southern row channel, across    6,447         6,287         7,846
pockets beside the 256x32       n/a           1,691, 670    2,954, 1,044
=============================== ============= ============= =============

The smaller keep-out was kept. Shallower pin fields let cells stand in front
of the memories' pins, and the pins' routes then had to go round them.

The unit table of the ``halo`` placement shows where the wire goes: the
demosaic spills into the north edge channel (31% of its cells) and into the
southern row channel, and 133 of its own nets cross the north row of
memories. The nets that join one unit across a row of memories are the
largest avoidable demand left.
