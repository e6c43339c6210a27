New arrangement without the demosaic's region
=============================================

Record r17 showed the demosaic's region drawing the other units out of the
middle. This run kept the rest of r17 and dropped the region (``make study
STUDY=no_region NUM_CORES=4``). A second build in parallel also turned the
north row from MX to R0 (``STUDY=north_r0``), which puts the north memories'
met3 band and write data along the northern row channel and their read data
on the north edge.

=============================== ============= ============= =============
figure                          r17           no_region     north_r0
=============================== ============= ============= =============
tracks of congestion            85,147        25,060        26,818
tracks over 115%                53,286        9,276         6,719
gcell edges short of tracks     30,350        2,181         683
global routes                   3.74 m        2.76 m        2.99 m
southern row channel, across    13,766        8,835         6,153
northern row channel, across    6,534         2,494         4,355
western column channel, up      5,393         3,557         4,284
=============================== ============= ============= =============

Without the region the routes were the shortest of the attempt, and the
overflow moved into the southern row channel (x from 250 to 1100 um) and the
column channels of the outer rows, which carry the nets between the row
channels and the edges. Against r16 the run is no better: it differs in the
straps of the edge channels, the channel shares, the scan enable's paths and
the synthesized netlist, and r23 shows that one placement draw cannot
separate such changes.

The three pixel periods did not shrink the scan enable's tree: 496 buffers
stand in it at placement, against 416 in r16. Repair builds it for load and
slew.

Next, the layer table: met1 and met2 still carried 79% of the congestion
while met4 was 40% full (record r19).
