Placement draws at the 45% outline, and the end of the attempt
==============================================================

The runs of records r16 to r22 each read one placement. To see how far one
draw decides the result, the two best arrangements, the grid of r16 and the
keep-out of r21, were placed again with three other seeds of global
placement (``make study STUDY=grid SEED=11 NUM_CORES=2``, and likewise for 12,
13 and ``STUDY=halo``). The first column is the run of the record, on four
threads with the placer's own seed.

=============================== ========== ========== ========== ==========
gcell edges short of tracks     record     seed 11    seed 12    seed 13
=============================== ========== ========== ========== ==========
grid (r16)                      5          1,001      1,842      395
keep-out (r21)                  336        343        3,233      2,821
=============================== ========== ========== ========== ==========

=============================== ========== ========== ========== ==========
tracks of congestion            record     seed 11    seed 12    seed 13
=============================== ========== ========== ========== ==========
grid (r16)                      25,028     26,153     31,769     22,926
keep-out (r21)                  24,736     24,777     31,583     36,435
=============================== ========== ========== ========== ==========

The draw moves the result more than any change of r17 to r22 did, and no
draw of either arrangement came near routing: the best figure of the attempt,
5 gcell edges short of tracks in r16, is a lucky draw of the grid alone, and
the flow's own global route of that placement still stopped on 6.

The attempt stops here, after six runs of the arrangement. What limits the
45% outline is the room between the memories: each 512x32 memory puts 32
data pins on each of its north and south edges, every memory of an outer row
faces an edge channel with one of them, and the units that the channels must
hold, above all the demosaic with half the logic, spill into several channels
and send their own nets across the rows of memories. The outline of release
1.0 stands, and ``signoff/pending`` keeps both rows with this attempt added.

Release 1.0 rebuilt
-------------------

The study added settings to the flow whose defaults are those of release 1.0.
With them, ``make gds NUM_CORES=8`` and ``make eco NUM_CORES=8`` rebuilt the
frozen and ECO databases from the synthesis on; their DEF files have the same
SHA-256 as those of record r13 (frozen ``f82612ae...``, netlist
``730d00ca...``, ECO ``60b337bb...``), so every figure of r13 stands for them.
Sign-off was not run again.
