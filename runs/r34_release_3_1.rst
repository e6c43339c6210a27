Release 3.1: sign-off of revision 3.0 and its first metal fix
=============================================================

Release 3.1 is one ``make signoff NUM_CORES=7 SIGNOFF_JOBS=6`` of commit
``f9b6a4c`` from a clean clone with ``build/`` empty, run where the locked
limits stand beside the checkout. The run builds revision 3.0's database,
signs it off and runs its own checks, then builds the fix on it by ``make
eco-metal``, signs the fixed database off and runs the same checks on it. It
took 53 minutes on 15 cores, with the continuous-integration run beside it
for the first 14.

Start of the fix
----------------

Revision 3.0's routed DEF came out byte for byte as release 3.0's, and the
fix's start stage checked it:

.. code-block:: text

   0_start.def: OK
   eco_metal_route: 2_route.def has 0 router violations, 0 antenna violations and 0 wiring faults
   net_diff: pass, only allowed nets changed (28 of 28 allowed)

The fixed DEF has SHA-256 ``ed96ffbf...a3ff60c``, the same as the trial's
that recorded the figures (record r33).

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       17 of 17 items passed
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 3.3628e+06 (at most 3.254e+06) [open: ...]
   SIGNOFF OPEN debayer_engine_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

======================================= ==================== ====================
figure                                  revision 3.0         release 3.1
======================================= ==================== ====================
setup slack at ss (func)                +0.622 ns            +0.223 ns
hold slack, worst mode and corner       +0.104 ns (ff)       +0.104 ns (ff)
IR drop, worst rail (estimate)          0.73% (11.6 mV)      0.73% (11.6 mV)
power at the workload, ss (estimate)    128.9 mW             128.9 mW
cells added, removed, resized, moved    n/a                  0, 0, 0, 0
nets rerouted                           n/a                  28
cell area (sign-off)                    315,693 um2          315,693 um2
synthesized cells (sign-off's count)    19,133               19,431 (3.1 RTL)
======================================= ==================== ====================

The frozen group held every base layer, via4, met5, the ports, the pins,
their order and the outline against revision 3.0. The setup slack of the fix
is the class register's path through ``net7009`` and the group's ``inv_1``
and ``nor2_2``.

Own checks
----------

The summary line was ``28 passed, 4 failed``. Every step ran, the proofs
included.

=================================== ============================================= ============================================
check                               revision 3.0                                  release 3.1
=================================== ============================================= ============================================
clock report, ss                    insertion 2.899 ns, skew 0.433 ns             insertion 2.899 ns, skew 0.433 ns
                                    (5851 sinks)                                  (5852 sinks)
port paths, ss                      **failed**: flags 1.040 to 1.057 ns,          **failed**: flags 1.040 to 1.057 ns,
                                    inputs at most 0.698 ns, pixel outputs        inputs at most 0.698 ns, pixel outputs
                                    at most 0.980 ns                              at most 0.980 ns
access probe                        **failed**: 963 pins in 50 sessions,          **failed**: 932 pins in 50 sessions,
                                    ``spare_g01_inv_1/Y`` without access          ``spare_g01_inv_1/Y`` without access
spoilt copies for the probe         pass (input wire, tie cell both and neither)  pass (the same three)
contacts beside hidden cell mcons   pass, 0 of 87,990 cuts                        pass, 0 of 87,997 cuts
floorplan, routing room, ties       pass, met1 22.2%, met3 38.9%, port            pass, met1 22.2%, met3 42.2%, ties with
                                    registers at most 68.9 um                     minor 1, 3 spare flops on chains
scan                                pass, 1507, 1507, 1507, 1508 flops            pass, 1509, 1507, 1507, 1509 flops
four-state                          pass, REVISION 0x0300                         pass, REVISION 0x0301, a committed
                                                                                  clip_pause cleared by the pixel reset and
                                                                                  kept by the APB reset
four-state on spoilt copies         n/a                                           pass (two netlists, one register file)
equivalence, routed netlist         EQUIVALENT (8 s and 1 s, 26 copies set by     EQUIVALENT (19 s and 1 s)
                                    the reset)
equivalence on spoilt copies        pass: a wrong gate copy ends without an       pass: a wrong read-back connection is NOT
                                    answer, named as the suspect                  EQUIVALENT (exit 1, 9 s)
clip counter proofs                 2 passed                                      2 passed
mutant proofs                       7 passed                                      7 passed
views                               written and checked                           written and checked
port table                          pass, latest at ss 3.355 ns (out_valid)       pass, latest at ss 3.363 ns (out_valid)
=================================== ============================================= ============================================

The fix's ports leave at most 8 ps later than revision 3.0's at any corner
(``runs/r34_port_table.txt``, generated by ``scripts/port_table.py``),
because the clock tree's leaves carry the spare flops' pins.

What failed or went unchecked
-----------------------------

- The four flag outputs miss the 1.0 ns port rule on both databases, no
  worse on 3.1 than on 3.0, for the reason given in the specification,
  section Hold and port paths.
- ``spare_g01_inv_1/Y`` has no access point on either layout.
- The routed equivalence finds a wrong connection only where a short run
  shows it (record r33).
- Sign-off's mutant draw placed no mutant in the clip pause; its logic rests
  on the bench, the 36 hand mutants, the four-state check and equivalence.
- The draws of seeds 2 and 3 were not made again.
