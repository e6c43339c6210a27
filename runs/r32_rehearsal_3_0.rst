Rehearsal of a metal fix on revision 3.0
========================================

The rehearsal puts a small fix into a copy of revision 3.0's routed database
on metal and via layers alone, with the spare cells of spare plan 3, to show
that the plan serves a fix in the register file. The fix is never released.
It adds ``clip_pause`` at CONTROL[5], a read-write bit whose active copy
stops the clip counter's class register from counting any pixel, and sets
REVISION's minor field to 1. The RTL patch is ``eco/metal/rtl.patch``.

The fix routed at the first attempt on a release candidate, and again on the
release layout (section Release layout, below): 0 router and 0 antenna
violations on the touched nets, a clean check of the whole layout, only the
touched nets rerouted and every corner met. Equivalence of the rewired netlist with the
patched RTL gave no answer within its budget, and two of the project's checks
of a base layout fail on the fixed one for reasons given below.

Start
-----

The first runs started from the routed DEF that ``make gds NUM_CORES=7``
rebuilt from commit ``f30f64a``, the release candidate then
(``5b6b86ce...``). The release layout came from a later commit, whose scan
chains end elsewhere and whose routed repair keeps more slew in hand, so the
rehearsal was run again from it (section Release layout), and
``eco/metal/start.sha256`` holds the release DEF's SHA-256:

.. code-block:: text

   4631cdc9feab851eff2e119b21d7ed2f1053d3922416ece6182c3a56fb08b756  debayer_engine.def

The sections from Spare map to Checks of the fixed layout describe the first
runs.

Spare map
---------

The patched logic takes seven spares in two read data groups, ``spare_g17``
(x 1510 to 1531 um, y 830 to 857 um) beside the CONTROL, hold and active
registers, and ``spare_g11`` (y 772 to 789 um) beside ``apb_prdata[5]`` and
the class register ``u_clip_counter.clipped``. The class register stands in
the register file's column at (1481.7, 794.2) um, at the end of a 700 um wire
from the class logic beside the output group, so its gate sits in
``spare_g11`` and ``clip_pause`` needs no long wire. The output group
``spare_g19`` is not used.

=============================== ====================== ================================================
function                        spare                  nets of the start
=============================== ====================== ================================================
staged bit                      ``spare_g17_sdfxtp_1`` D on ``_01062_`` (restored AND write data bit 5,
                                                       the data of staged bit 5 of three other words),
                                                       clock ``clknet_leaf_3__00580_`` (CONTROL gate)
hold bit, load at a commit      ``spare_g17_mux2_1``,  select ``net2873`` (commit), clock leaf
                                ``spare_g17_sdfxtp_2`` ``clknet_leaf_3_apb_clk_leaf`` by ``clock_of:``
hold bit at a take              ``spare_g17_mux2_2``   select ``net530`` (take), A0 on ``spare_g17_lo``
active bit                      ``spare_g11_sdfxtp_1`` clock ``clknet_leaf_3__00584__tap_1`` (active gate)
                                                       by ``clock_of:``
read data bit 5                 ``spare_g11_mux2_1``   select ``_00921_`` (low on a sampled CONTROL
                                                       read alone), A1 on the old term ``_00956_``,
                                                       output into ``apb_prdata[5]``'s D
class register gate             ``spare_g11_mux2_2``   select the active bit, A0 on ``net7401``, A1 on
                                                       ``spare_g11_lo``, output into ``clipped``'s D
REVISION minor bit 0            tie cell               ``_00900_`` moves from LO to HI of
                                ``g_revision_minor``   ``u_register_file.g_revision_minor[0].u_tie``,
                                ``[0].u_tie``          LO is left open
=============================== ====================== ================================================

The rewiring spliced the three spare flops into chains 0 and 3, which end at
1509, 1507, 1507 and 1509 flops.

Stage changes
-------------

Three faults of the stages stopped the first runs, none of them in the map:

- The routing session sources the flow's global-route settings, which now
  put a diode on every SRAM clock pin. The script ran again on the start,
  which holds the 18 diodes already, and stopped on the names in use
  (``invalid command name "NULL"``). The session now skips that script after
  it has counted the 18 diodes.
- The net comparison failed on the DEF header alone, because the flow's DEF
  begins with a comment line that names its writer and the ECO's DEF does
  not. It now skips comments. A changed ``DESIGN`` line still fails it.
- The rewiring could not leave a pin open, which the revision bit needs. A
  map row with the net ``open`` now disconnects the pin, every net that the
  map names must end with one driver (seen failing with LO left on
  ``_00900_``), and cells and nets whose dont_touch was lifted are marked
  again. Leaves of the clock trunk's copies of a gate (``u_cell_tap_N``) now
  count as leaves of that gate, which put the active bit 10 um from a
  register of its leaf in place of 100 um.

Results
-------

.. code-block:: text

   eco_metal_rewire: 7 spares used, 7 nets created, 5 nets cut
   eco_metal_rewire: 24 nets touched
   eco_metal_route: 0 router violations on touched nets, 2 between held wires or blockages alone (4.9 s)
   eco_metal_route: 2_route.def has 0 router violations, 0 antenna violations and 0 wiring faults
   net_diff: pass, only allowed nets changed (24 of 24 allowed)

The two router markers that involve no touched net lie on the blockage that
the routing session puts over the LO output of the bit 0 tie cell, now open:
the start's wires of ``_00903_`` (met1) and ``status_copy[27]`` (met2) run
over its via landing, which was never blocked while LO was in use. The
blockage is no layout shape, and the check of the whole layout reads none.

============================================= ================== ==================
check                                         start              rehearsal
============================================= ================== ==================
router violations on touched nets             n/a                0
antenna violations on touched nets            n/a                0
whole layout: router, antenna, wiring faults  n/a                0, 0, 0
nets rerouted                                 n/a                24, all touched
setup WNS func, ss / tt / ff (ns)             +0.493 / +2.461 /  +0.493 / +2.461 /
                                              +2.956             +2.956
hold WNS func, ss / tt / ff (ns)              +0.489 / +0.230 /  +0.564 / +0.230 /
                                              +0.124             +0.124
slew, capacitance, fanout limits missed       0 (func)           0 at every corner and mode
``clipped`` D setup slack at ss (ns)          +1.260             +0.566
``apb_prdata[5]`` D hold slack at ff (ns)     +0.287             +0.326
============================================= ================== ==================

The shift mode of the rehearsal gives setup WNS +17.072, +18.066 and +18.462
ns and hold WNS +0.620, +0.230 and +0.124 ns at ss, tt and ff. The start's
figures come from the same timing script on the start's database, func mode
only. The class register's path loses 0.69 ns at ss to the gate and the
rerouted 700 um wire, and stays above the block's worst slack.

Logic checks
------------

.. code-block:: text

   make metal-xprop        xprop_reset: PASS (ran rtl, netlist), REVISION reads 0x00000301 on the netlist
   make metal-equivalence  INCONCLUSIVE (exit 2) after 1045 s, the budget of 1200 s used up

The equivalence check does not pass. The checker left no register of the fix
without a partner, and of the 213 registers that it did leave, all but the
scan lockup latch and the clock trunk's gate copies are datapath registers
of the reference (the demosaic's held gradients, the colour conversion's
scaled sums), many of which drive no port. Two more runs show that this is
no fault of the fix:

=================================================================== =================================
run                                                                 result
=================================================================== =================================
``make metal-equivalence``, hints of the patched synthesis          INCONCLUSIVE (exit 2) after 1045 s
the same with the hints of revision 3.0's own synthesis             INCONCLUSIVE (exit 2) after 1075 s
``make equivalence-final``, revision 3.0's netlist against its RTL  INCONCLUSIVE (exit 2) after 1083 s
=================================================================== =================================

No routed netlist of revision 3.0 was proven equal to its RTL with the
check's settings, so the rewired netlist cannot be either until that is
mended. The machine carried other jobs during these runs (load about 28 on
15 cores). A trial of the rehearsal's job with the setting that the checker
suggests for registers that the reset leaves unset (``unset_registers:
chosen_after_reset``), run by hand outside the project's wrapper, also ended
INCONCLUSIVE after 1015 s.

Checks of the fixed layout
--------------------------

``make metal-access-probe`` reached every pin in 49 of its 50 sessions, the
inputs and open outputs of ``spare_g11`` and ``spare_g17`` included, and
exited 1 on the session of revision bit 0, which stops because that cell's
HI output is in use. The probe moves each tie cell's LO load to HI, which is
the move that this fix has made, so on a fixed layout it cannot probe that
bit. LO's reach was not probed.

The floorplan check of the routed layout, run on the rehearsal's final DEF
with ``REVISION_RTL`` set to the patched ``register_file.sv``, passes the
routing room (met1 at most 21.9% and met3 at most 40.6% in the 168 bins) and
all eight revision tie cell lines, with bit 0's HI driving ``_15857_/A2``
2.3 um away and LO open. It exits 1 on one line, ``all 6029 flops on the
chains (6032)``, because it counts spare cells apart, as standing off the
chains, and the rewiring put three of them on the chains.

Finding for spare plan 3
------------------------

Spare plan 3 serves a metal fix of the register file. A fix of the kind that
stopped release 2.1, with a staged, hold and active bit, a read-back term and
a gate in the pixel domain, took spares of two read data groups beside the
registers that it touches. Its 24 nets routed clean at the first attempt
with every other net held, where release 2.1's CONTROL part left 149
violations in the south strip (record r29). Over the register file the worst
bins stay at 21.9% of met1 and 40.6% of met3, and the fix raises the mean
use from 8.5% to 8.6% on met1 and from 14.8% to 15.1% on met3.

What failed or went unchecked
-----------------------------

- Equivalence of the rewired netlist with the patched RTL is not shown
  (INCONCLUSIVE, exit 2).
- ``make metal-access-probe`` exits 1 on revision bit 0, and the floorplan
  check exits 1 on its flop count, each for the reason above. Both scripts
  were left as they are.
- The four-state check looks at the active ``clip_all`` bit, not the active
  ``clip_pause`` bit, which no register read shows.
- No simulation of ``clip_pause`` was run: the bench, the model and the hand
  mutants have no case for it, and ``metal-bench-check`` and
  ``metal-hand-mutants`` were removed with release 2.1's patches.
- Sign-off was not run on the rehearsal's database, so its DRC, LVS, antenna
  and timing groups, IR drop, power and the views were not made for it.

Release layout
--------------

On the release layout (record r31, commit ``29f3c4a``) the stages ran in the
release run's own build folder, with the map's layout nets read again from
its netlist. Three things changed:

- Net names that repair gives differ between layouts. ``net7401``, the class
  value of the first start, is a channel delay net in the release layout,
  so the rewiring would have routed a wrong net without a fault. The commit
  load (``net2873``), the take (``net531``), the CONTROL gate's leaf and the
  class value (``net7009``) were read from the release netlist, and the read
  term's select takes ``net7327``, the buffered copy of ``_00921_``, whose
  ``or2_2`` missed its slew limit (1.68 ns) when it drove the spare too.
- Both APB spare flops have the same nearest chain partner, which the
  rewiring refused. Two flops that share a partner now go in one after the
  other. The chains end at 1509, 1507, 1507 and 1509 flops.
- The class gate: a ``mux2_2`` there left the class path 0.099 ns short at ss,
  and a ``nor2_2`` on the long wire's own net rerouted that net with 2.98 ns
  of slew (setup -2.078 ns). The group's ``inv_1`` inverts the class value at
  the register and its ``nor2_2`` gives the class AND NOT the active bit.

================================================ ====================================
check                                            release layout
================================================ ====================================
spares used, nets created, nets cut              8, 8, 5
router violations on touched nets                0 (4 between held wires or blockages
                                                 alone)
antenna violations on touched nets               0
whole layout: router, antenna, wiring faults     0, 0, 0
nets rerouted                                    25, all touched
setup WNS func, ss / tt / ff (ns)                +0.113 / +2.481 / +2.982
hold WNS func, ss / tt / ff (ns)                 +0.540 / +0.226 / +0.114
shift, setup and hold WNS at ss (ns)             +16.671, +0.540
slew, capacitance, fanout limits missed          0 at every corner and mode
``make metal-xprop``                             PASS on RTL and netlist; REVISION
                                                 reads 0x0301
routing room (floorplan check)                   met1 22.2%, met3 40.5% at worst
revision tie lines (floorplan check)             all eight pass, bit 0 from HI
``make metal-equivalence``                       INCONCLUSIVE after 1091 s (exit 2)
================================================ ====================================

The floorplan check exits 1 on its flop count, as before, and the access
probe of the fixed layout was not run again. Spare plan 3 serves the fix on
the release layout too, with the class gate changed as above.
