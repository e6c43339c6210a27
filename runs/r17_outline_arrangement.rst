New arrangement at the 45% outline
==================================

The first run of the new arrangement put every fix that the records of
release 1.0 justified into one build (``make study STUDY=arrangement
NUM_CORES=4``):

- the grid of record r16, with straps in the two column channels only, so
  that the edge channels keep their tracks;
- a guide region for the demosaic over the middle row and the channels round
  it, between the line window to the west and its sinks, sized from its
  7,002 cells of 97,811 um2 at the placement density of 0.6 (163,000 um2
  needed, 233,000 um2 in the region);
- the inner channels shared by the overflow of r15: 55% of the spare width to
  the western column channel and 55% of the spare height to the southern row
  channel (60.2 and 49.2 um across, 80.1 and 65.5 um up);
- the scan enable's and test mode's paths over three pixel periods in the
  flow's view.

The memory grid kept the 256x32 in the middle, because its pockets are the
only room there for the demosaic. Exchanging it with ``u_delay_ram3``, which
would put the four delay memories round one crossing, was not tried in this
run.

::

  met1            121176        116028           95.75%            16 /  0 / 35531
  met2            139841        117696           84.16%             0 / 22 / 21777
  With 53286 tracks over 115% and 30350 gcell edges short of free tracks

The demosaic filled its region, and every other unit was pushed out of the
middle into the row channels and edges, so the nets between them crossed the
memories: 10,533 gcells over the memories were congested, against 275 in
r16, and the global routes grew from 3.04 to 3.74 m. Repair before the tree
also added 845 buffers, against 601 in r16 and 423 in r18. The region was dropped in the
next run (record r18).
