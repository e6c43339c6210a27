The 45% outline with the released flow
======================================

The released netlist and flow were taken to the 45% outline, a core of 535
rows (2182.70 x 1455.20 um) in a die of 2202.94 x 1476.96 um (3.254 mm2),
with nothing else changed: the platform's grid, the released memory grid and
orientations, and channels of 13.8, 54.7, 54.7 and 10.1 um across and 28.8,
73.4, 73.4 and 30.0 um up. ``make study STUDY=outline NUM_CORES=4`` built it
through the clock tree and routed the tree's database globally.

::

  met1            121000         90812           75.05%            10 /  0 / 14529
  met2            125373         93158           74.30%             0 /  7 / 11077
  met3            137333         91911           66.93%             3 /  0 / 2715
  met4            124624         57807           46.39%             0 /  3 / 2582
  With 7811 tracks over 115% and 847 gcell edges short of free tracks

=============================== ======== =========== ===========
channel                         gcells   horizontal  vertical
=============================== ======== =========== ===========
southern row channel            2,152    7,844       131
western column channel          1,208    125         5,192
eastern column channel          721      111         3,945
northern row channel            1,285    3,751       119
pockets beside the 256x32       1,114    2,483       1,385
north edge                      433      1,433       16
over the memories               401      18          1,133
west edge                       174      0           1,041
=============================== ======== =========== ===========

The table gives tracks of congestion by channel from
``flow/congestion_study.py``, which stops with an error on an outline file
that lacks an SRAM or on a report line that it cannot read (both tried);
crossings and the smaller channels are left out. Of the 30,903 tracks, met1 and met2 carry 83%, so the crowding is in the
channels' own cells and pins as much as in the routes between them. The
global routes are 2.93 m.

This is the starting point of the fourth attempt. Its first cause to work on
is the grid (record r16).
