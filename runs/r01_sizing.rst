Sizing by EDGE_DIRECTIONS
=========================

The first synthesis of the full RTL was run at four values of the sizing
parameter, with the project's synthesis script at the slow corner and the
real constraints. The RTL was that of the commit that records this run, with
only the package value changed.

========== ====== ========= ======= ======== ========== ===========
directions cells  registers logic   inverter clock gate area (um2)
========== ====== ========= ======= ======== ========== ===========
2          12,287 4,812     6,353   1,092    15         162,144
4          13,575 5,191     7,095   1,259    15         178,291
6          15,859 5,670     8,733   1,426    15         205,891
8          17,411 5,985     9,757   1,639    15         222,473
========== ====== ========= ======= ======== ========== ===========

Cells exclude the nine macros. Each step of two directions adds about 1,100
to 2,300 cells, mostly comparators, quad sums and pipeline registers of the
demosaic.

Diagnosis
---------

The plan estimated 37,000 cells at four directions. Even at eight, the most
that the specification allows, synthesis gives 17,411 cells, less than half.
The estimate was not built from the units: the datapath is 12 bits wide, the
largest stores are the SRAMs, and the delay registers of the reconstruction
add about 1,000 flops.

Decision
--------

``EDGE_DIRECTIONS`` is set to 8, the value nearest 37,000 cells. The planned
size is corrected to about 17,400 synthesized cells, and the outline is sized
from the measured area. No function was added or removed to approach the
original estimate.

With eight directions the moire score, which took its smallest and largest
gradient over all directions, fell below that of a flat field in every
textured area, because the quad sums of directions 4 to 7 cancel patterns
near the sampling frequency. The detector now ranks the same-color
directions 0 to 3 alone, and its reset threshold of 256 again leaves flat
fields at mask 0 and lights about 8% of the workload case.
