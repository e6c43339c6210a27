Revision 3.0: layouts up to the release settings
================================================

Revision 3.0 is built from its RTL with the updated kit from synthesis on, by
``make gds NUM_CORES=7`` in a clone of each commit named below with an empty
``build/``, followed by sign-off's ``slack``, ``electrical``, ``antenna``,
``routing`` and ``clocks`` groups and the project's ``make port-paths``,
``make clock-report``, ``make check-floorplan-final`` and, where named,
``make access-probe``. Every trial came after the review of the plan (cases
R3-1 to R3-6 of the design review), which read the specification's text on
the register file, spare plan 3, hold and antennas in the working tree; that
text was committed, with the review's corrections, after trials A and B had
started (commit ``eaf2f62``). The release run is record r31.

Trials
------

===== ========= ============================================== ====================================================
trial commit    settings                                       result
===== ========= ============================================== ====================================================
A     6a7bdb8   register file in segments 41 and 43 at a       router 0 violations; routing room met1 23.9% and
                channel density of 50%, region inclusive; APB  met3 42.9% at worst; slack, electrical, antenna,
                pins under the channel's mouth; spare plan 3   routing and clocks pass; setup +0.462 ns, hold
                landings with one site of padding              +0.019 ns at ff (``in_pixel``); access probe 0 pins
                                                               without access in 50 sessions; one revision tie cell
                                                               24.8 um from its load
B     6a7bdb8   as A, region exclusive in global placement     router 0 violations; room 23.6% and 43.9%; setup
                                                               +0.488 ns, hold +0.041 ns
C     5e24eab   as A, tie cells put back and locked, input     router 0 violations; setup +0.684 ns, hold +0.165
                hold pads ``dlymetal6s4s_1``, SRAM clock pin   ns; floorplan check passes; skew 0.623 ns at ss
                diodes, port paths read with extracted wires   (**over**); four flag outputs 1.041 to 1.062 ns
                                                               (**over**)
D     5e24eab   as C, tie cells locked with their padding      first build stopped at global routing: a locked tie
                                                               cell against a tap (DPL-0033); rebuilt: setup +0.704
                                                               ns, hold +0.035 ns at ff (**under** 0.05), skew
                                                               0.641 ns (**over**)
E     a04f63f   as D, input hold pads ``clkdlybuf4s25_1``      setup +0.663 ns, hold +0.148 ns, skew 0.511 ns
G     f30f64a   as E, input registers' branch balanced like    router 0 violations; the five groups pass; setup
                the others                                     +0.604 ns, hold +0.132 ns; insertion 2.917 ns and
                                                               skew 0.374 ns at ss; room met1 21.9% and met3 40.6%;
                                                               four flag outputs 1.037 to 1.054 ns (**over**)
===== ========= ============================================== ====================================================

Trials D and F were to be draws of seed 2. The flow's scripts drop a
``GLOBAL_PLACEMENT_ARGS`` given on the make command line, so both gave the
layout of their commit byte for byte (F is E's DEF), and D differs from C
only by the tie cells' padding. The seed now reaches the placer through
``flow/config.mk`` (commit ``2bf2b23``), and the draws of the release are in
record r31.

Register file and routing room
------------------------------

Both region types gave the same room, well inside the limits, so the
inclusive region stays and the other units keep their cells in the channel.
The routing room of revision 2.0's release layout measured the same way
fails: on its own region met1 73.7% and met3 96.0% at worst, with 57 and 72
of 160 bins over, and on revision 3.0's region, through 2.0's read data
groups in the strip, 62.7% and 85.1%.

.. code-block:: text

   routing_room: pass met1 worst bin x 1520-1540 y 540-560 um at 21.9%, 0 of 168 bins over 40%, mean 8.5%
   routing_room: pass met3 worst bin x 1480-1500 y 540-560 um at 40.6%, 0 of 168 bins over 50%, mean 14.8%

The router ended every trial with 0 violations with the landings of spare
plan 3 in place, where revision 2.0's whole-pin blockages left 7 to 18.

Hold and skew
-------------

Trial A's worst hold was ``in_pixel`` at ff, as in revision 2.0. The input
registers' branch was kept up to 0.55 ns early for their hold (a port window
of the clock balance), so the input pad had to cover both an early and a
late branch. A ``dlymetal6s4s_1`` pad gave +0.165 ns on trial C, where the
branch was early, and +0.035 ns on trial D, where the balance put a
``clkdlybuf4s50_2`` ahead of it. Timing the pads of trial D's database
again with a ``clkdlybuf4s25_1`` gave about 0.04 ns more at ff and an input
path of 0.72 ns at ss against 0.77 ns. The early branch set the skew: 0.623
and 0.641 ns at ss on trials C and D, from the input registers at 2.245 ns
against 2.868 ns at the latest sink. With the pad in place the branch is
balanced like the others, and trial G gave 0.374 ns.

Flag outputs
------------

``make port-paths`` now reads the extracted wires back before timing. The
four flag outputs come from ``sdfrtp_1`` registers, which take about 0.77 ns
from clock to output at ss, and a ``buf_6`` port buffer adds 0.26 ns. On trial
C's database the paths were timed again with other cells and loads:

================================================ ============================
change                                           ``out_frame_end`` at ss
================================================ ============================
none                                             1.062 ns
register ``sdfrtp_2``, ``sdfrtp_4``              1.098 ns, 1.261 ns
port buffer ``buf_2``, ``buf_4``, ``buf_8``,     1.102, 1.087, 1.087, 1.119,
``buf_12``, ``clkbuf_8``                         1.085 ns
scan branch off the register's output            1.037 ns
a ``clkbuf_4`` leaf of the four registers' own   1.018 to 1.039 ns (four flags)
================================================ ============================

None closes the rule, and the miss stays open (the specification, section
Hold and port paths).

Not run on these trials: sign-off's other groups, the scan, four-state and
equivalence checks, and the views.
