Release 3.1: trials of the metal fix and the routed equivalence
================================================================

Release 3.1 puts the rehearsal's fix (record r32) into revision 3.0's routed
database: ``clip_pause`` at CONTROL[5] and REVISION minor 1. These runs came
before the release run and decided its spare map and its equivalence check.
All ran in one build of the release layout, whose DEF matched
``eco/metal/start.sha256`` (``4631cdc9...``) at ``make eco-metal``'s start
stage.

Routed equivalence
------------------

Revision 3.0's routed netlist had given no answer against its RTL in every
run (1,083 s in the release run r31), while the placed netlist proved in
seconds. Each run below is revision 3.0's routed netlist against its RTL,
unless it says otherwise, with 3 or 4 threads and other jobs on the machine.

====================================================================== ===========================================
job                                                                    result
====================================================================== ===========================================
both resets held four clocks, as ``make equivalence-final`` ran        no answer, budget used at 1,077 s
the same with ``unset_registers: chosen_after_reset``, the             no answer, budget used at 1,077 s
checker's own hint
no reset                                                               no answer: differs from some power-up
no reset, clock gates read as enables                                  no answer: differs from some power-up
reset, clock gates read as enables                                     no answer, budget used at 1,028 s
mode settled, no reset                                                 no answer: differs from some power-up
registers paired by name                                               no answer: registers without partner
placed netlist, reset                                                  EQUIVALENT in seconds
routed netlist with the 26 ``_tap_N`` gate copies merged into their    EQUIVALENT in 7 s
originals, reset
the same copies kept, each with its original's enable, test enable     no answer, budget used at 378 s
and clock
merged netlist as a middle stage of the checker's guide                no answer after 240 s (stopped)
routed netlist against the merged one, register by register, copies    EQUIVALENT in about 1 s
taken to power up as their original
====================================================================== ===========================================

The cause is the clock trunk's copies of the clock gates, which the placed
netlist lacks: with registers free the checker pairs no copy, even one with
its original's inputs. The check now proves the merged netlist against the
RTL and the routed netlist against the merged one, and lists the registers
that the reset sets to show that it sets each copy as its original (the
specification, section Release 3.1, Equivalence of routed netlists). On
revision 3.0's routed netlist the whole check took 18 s:

========================================================= ====================
step                                                      result
========================================================= ====================
merge of the copies                                       26 copies merged
merged netlist against the RTL, from both resets          EQUIVALENT in 7 s
routed netlist against the merged one, register by        EQUIVALENT in 1 s
register
reset listing of the routed netlist                       each of the 26 copies
                                                          set as its original
========================================================= ====================

On the rehearsal's fixed netlist against the 3.1 RTL it gave EQUIVALENT as
well. Two copies with one wrong connection gave:

====================================================================== ===========================================
copy of the fixed netlist                                              result
====================================================================== ===========================================
CONTROL[5] read-back mux on the hold bit in place of the staged bit    NOT EQUIVALENT (exit 1) in 11 s
(``make metal-equivalence-bad``)
class gate on the hold bit in place of the active bit                  no answer, budget used at 926 s
====================================================================== ===========================================

The second fault shows at a port only after a commit, a frame and a status
copy, deeper than the checker's search reached. It stays a listed weakness.
After the review, a copy of revision 3.0's routed netlist whose active gate
copy ``u_cell_tap_1`` took the CONTROL gate's enable ended without an answer
in the register-by-register step, with that copy named as the suspect
(``make equivalence-bad-copy``, review case R31-2).

First sign-off of the fixed layout
----------------------------------

``make metal-signoff-run SIGNOFF_ARGS=--record`` on the rehearsal's map
failed the clocks group alone among the groups that finished:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 166.02 ps (at most 150), spare_g17_sdfxtp_1/CLK; 3 of 6033 pins over

The staged flop hung on the CONTROL gate's leaf of ``staged_clip_all``,
which an ``inv_1`` drives, about 40 um from ``spare_g17``. Its wire and pin
raised that leaf's slew to 166 ps at tt on all three of its clock pins (57 ps
without the fix). The run was stopped before DRC ended. The staged bit moved
to ``spare_g18_sdfxtp_1``, 25 um from the gate's ``clkinvlp_4`` leaf of
``staged_bayer_order[1]``, which drove one flop (review case R31-3).

============================================ ====================== ======================
figure                                       rehearsal map          release map
============================================ ====================== ======================
spares used                                  8                      8
touched nets                                 25                     28
router and antenna violations, touched nets  0 and 0                0 and 0
setup WNS func at ss, the ECO's own timing   +0.113 ns              +0.080 ns
hold WNS at ff                               +0.124 ns              +0.114 ns
chains                                       1509, 1507, 1507, 1509 1509, 1507, 1507, 1509
============================================ ====================== ======================

The worst setup path is the class register's, through the 700 um wire of
``net7009`` and the group's ``inv_1`` and ``nor2_2``. Its wire was rerouted
beside the staged bit's new 250 um wire up the column channel, and it lost
33 ps.

Own checks that needed a change
-------------------------------

- The scan check failed on the fixed netlist, because it held every spare
  flop off the chains. A spare flop that a fix clocks now counts as a chain
  flop, and one that sits on no chain fails it (seen failing on a copy with
  ``spare_g17_sdfxtp_1`` given the APB clock).
- The floorplan check failed on its flop count for the same reason, and the
  access probe on revision bit 0, whose HI the fix uses. Both were changed,
  each seen failing on a spoilt copy.
- The four-state check now looks at the active ``clip_pause`` bit.
