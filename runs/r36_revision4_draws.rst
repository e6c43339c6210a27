Revision 4.0: the three draws
=============================

Each round is three clean clones of one commit, each a whole ``make signoff
NUM_CORES=7`` with ``build/`` empty and the locked limits beside it: the
release draw (no seed, ``SIGNOFF_ARGS=--record``), and seeds 2 and 3
(``PLACEMENT_SEED=N SIGNOFF_CONFIG=signoff/debayer_engine_seedN.toml
SIGNOFF_ARGS=--record``), side by side on 15 cores. Every round's router
ended each draw with 0 violations.

Round 1, commit ``b10930b``
---------------------------

All flow fixes of record r35 on the revision 4.0 RTL. Sign-off gave SIGNOFF
OPEN on the die area alone on all three (28 groups passed). Own steps: 17
passed and 1 failed on each, the routing room.

================================ ================= ================= =================
figure                           release           seed 2            seed 3
================================ ================= ================= =================
setup at ss, hold (ns)           +0.405, +0.129    +0.327, **+0.030** +0.735, **+0.036**
flag outputs at ss               0.941 to 0.953 ns 0.956 to 0.965 ns 0.943 to 0.950 ns
clock at ss: insertion, skew     2.956, 0.376 ns   3.062, 0.442 ns   3.019, 0.353 ns
routing room met1 / met3, worst  33.0 / **60.5%**  **42.0** / **55.2%** 33.3 / **53.9%**
access probe, pin-cut-vias       0 missing, 0      0 missing, 0      0 missing, 0
scan chain ends toggled          1,759 to 2,495    1,896 to 2,560    2,064 to 2,489
routed equivalence               EQUIVALENT        EQUIVALENT        EQUIVALENT
================================ ================= ================= =================

Every worst routing room bin lay from 540 to 560 um, in the band that the
register file's region had left beside the southern crossing, with passing
pipeline nets between the middle and east columns. The hold figures are
sign-off's, at the input registers, under the specification's 0.05 ns,
which no own step then checked.

Round 2, commit ``eda53da``
---------------------------

A cut of met1 and met3 capacity in the bands for the global route. The
bands' bin fell to 49.1% of met3 on the release draw, but seeds 2 and 3
read 51.2% and 53.1% one bin up, inside the region, and the release draw
failed sign-off's electrical group: a repair buffer's net in the south strip
ran about 4 mm round the die's west edge and read 1.517 ns of slew at ss,
over 1.5 ns. Hold at the input registers: +0.133, +0.035 and +0.044 ns. The
cut was taken out, and the routing room check now measures the region as
the specification defines it.

Round 3, commit ``afab9e2``
---------------------------

The region measured as defined, and an early window of 0.45 ns for the
input registers' clock branch. The release draw failed sign-off's
electrical group again, at 1.574 ns of slew on an antenna buffer's input,
whose net the routed repair's last buffers left running 3 mm round the
eastern column channel. Seeds 2 and 3 passed every group that had finished,
with hold +0.030 and +0.036 ns again: the 0.9 ns delay cell still went in
ahead of the input registers' branch. The round was stopped before the own
steps.

Round 4, commit ``3a837f0``
---------------------------

The input registers' branch delayed only up to the tree's mean arrival, and
a second measurement by the routed repair after its rounds. The release
draw's layout kept the same net and failed electrical at 1.574 ns again;
the router's own extraction read that pin at 1.363 ns, and the second
measurement found nothing to mend. Seed 2 failed electrical (1.549 ns at a
repair buffer's input) and slack (-0.001 ns from ``u_reconstruction.luma[0]``
to the clip counter's class register at ss). Seed 3 passed every group
that finished before the round was stopped.
