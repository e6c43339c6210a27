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

Round 5, commit ``4e3e092``: the release run
--------------------------------------------

The routed repair works to a slew limit of 1.25 ns. The release draw of
this round is release 4.0's run: a clean clone, ``build/`` empty, the locked
limits beside it, 7 threads, its figures recorded with ``--record``.

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN debayer_engine (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   hold_margin: pass: worst hold slack +0.145 ns over every mode and corner of debayer_engine, at least +0.050 ns
   routing_room: pass met3 worst bin x 1480-1500 y 560-580 um at 41.0%, 0 of 156 bins over 50%, mean 15.8%
   port_table: PASS: every out_* port within its bound
   19 passed, 0 failed

================================ ================== ================== ==================
figure                           release            seed 2             seed 3
================================ ================== ================== ==================
sign-off verdict                 OPEN, die area     OPEN, die area     OPEN, die area
                                 alone              alone              alone
own steps                        19 passed          19 passed          18 passed, 1
                                                                       failed
setup at ss, hold (ns)           +0.272, +0.145     +0.400, +0.129     +0.169, +0.133
flag outputs at ss               0.943 to 0.956 ns  0.955 to 0.969 ns  0.942 to 0.951 ns
clock at ss: insertion, skew     2.975, 0.498 ns    3.055, 0.402 ns    3.016, 0.350 ns
routing room met1 / met3, worst  22.4 / 41.0%       29.5 / 38.3%       25.7 / **54.8%**
bands beside the crossings       32.0 / 53.7%       34.5 / 60.0%       32.6 / 48.2%
(shown only)
access probe, pin-cut-vias       0 missing, 0       0 missing, 0       0 missing, 0
utilization (with spares)        40.4% (40.8%)      41.0% (41.3%)      40.2% (40.6%)
power, IR drop (estimates)       129.8 mW, 0.64%    129.9 mW           128.9 mW
scan chain ends toggled          1,759 to 2,495     1,896 to 2,560     2,064 to 2,489
four-state check, equivalence    pass, EQUIVALENT   pass, EQUIVALENT   pass, EQUIVALENT
================================ ================== ================== ==================

Seed 3 misses the routing room at 560 to 580 um, one bin above the band
that the region leaves beside the southern crossing, so the flow closes
from two of the three draws. Its cause, the crossing's passing traffic, is
the one that the region and the capacity cut did not move. ``make
hold-margin`` was seen failing on round 2's seed 2 (+0.035 ns). The
release run's port table is ``runs/r36_port_table.txt``.

Not run
-------

No round 6 was made for seed 3's routing room. The views of each draw were
written and checked by ``make signoff``; only the release's are handed off.
