Outline for routing
===================

None of the three arrangements routed at 45% utilization (records r02 to
r04), so the outline was chosen as the smallest 3:2 core whose placement
routes globally, with the grid, orientations and channel rules of r03. The
cores were stepped by rows of 2.72 um, the width kept at 1.5 times the height
on the 0.46 um site grid, and each placement was routed globally with the
flow's layer adjustments.

===== ==================== ========= ========= ======================= ===========
Rows  Core (um)            Columns   Rows      Global route            Placed use
===== ==================== ========= ========= ======================= ===========
532   2170.28 x 1447.04    48.5 um   66.5 um   9,678 over, 4,552 edges not read
534   2178.56 x 1452.48    52.6 um   71.4 um   9,774 over, 4,990 edges 42.7%
539   2199.26 x 1466.08    63.0 um   78.2 um   3,267 over, 670 edges   39.0%
544   2219.50 x 1479.68    73.1 um   85.0 um   none over raw capacity  36.1%
548   2236.06 x 1490.56    81.4 um   90.5 um   none over raw capacity  34.0%
556   2268.26 x 1512.32    97.5 um   101.3 um  none over raw capacity  not read
===== ==================== ========= ========= ======================= ===========

The outline of 544 rows (core 2219.50 x 1479.68 um, die 2239.74 x 1501.44 um)
is the first without overflow. At 544 rows, 7,590 gcell edges exceed the
adjusted capacity by 12,589 tracks, but every one still has free tracks; at
548 rows this falls to 4,121 edges. The smaller core was kept and checked by
routing it in full: the detailed route ended with no violation (see r06), so
the margin was judged enough.

The 45% target stays unmet. With this outline the final database holds 39.1%,
measured by ``scripts/check_floorplan.tcl`` (cells and taps, no fillers, over
the core less the SRAMs).

Not checked: a full detailed route at 539 rows (39% placed, about 42% final),
which global routing judged unlikely to close.
