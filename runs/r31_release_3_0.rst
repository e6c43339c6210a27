Release 3.0: sign-off of revision 3.0 and two more draws
========================================================

Release 3.0 is the revision 3.0 database as one ``make signoff
NUM_CORES=7 SIGNOFF_JOBS=6`` builds it from a clean clone of commit
``29f3c4a``, with ``build/`` empty, run where the locked limits stand beside
the checkout. Two more draws of the layout, global placement seeds 2 and 3 at
the same settings, were made the same way in clones of their own with
``make signoff PLACEMENT_SEED=N SIGNOFF_CONFIG=signoff/debayer_engine_seedN.toml
SIGNOFF_ARGS=--record``, so that each draw's figures are recorded under its
own name. The three ran side by side on 15 cores.

Runs before these
-----------------

The first release run, of commit ``81b24df``, gave SIGNOFF FAIL on the
record group alone: ``runs/signoff.csv`` still held revision 2.0's figures
(cell area 322,235 against 314,364 um2, 200 against 202 excepted endpoints).
The figures were recorded from that layout with ``--record`` (commit
``0daaa6b``). Its own checks then failed the scan check, because chain 2
ended on the clip counter's bit 16, which never toggled in the check's
functional run; chains now end on a low bit of a pixel pipeline register.

The second, of commit ``0daaa6b``, gave SIGNOFF FAIL on electrical: the
input net of ``apb_pwdata[4]`` ran about 800 um up the register file's
channel and read 1.506 ns of slew at the antenna repeater on it, over 1.5 ns,
where the routed repair had met its 20% margin in its own view; that repair
now keeps 30%. The access probe found ``spare_g14_inv_1/Y`` without an
access point; each landing now centres on a met2 and met1 track crossing.
Its draws of seeds 2 and 3 were stopped once the flow changed.

Release run
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  record       17 of 17 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The 29 groups that passed include design, bench, coverage, mutants, gatesim,
equiv, rtl, crossings, placement, routing, power, ir, clocks and sdc. The
figures: setup +0.622 ns at ss, hold +0.104 ns at ff (both modes), 128.9 mW at
the workload (estimate), IR drop 0.73% (11.6 mV, estimate), 19,133
synthesized cells, 315,693 um2 of cells, 2.223 m of wire, 544 clocks a line
and 3311 clocks of latency. The router ended with 0 violations.

Own checks of the same run, whose summary line was ``7 passed, 5 failed``:

==================================== ==================================================================
check                                result
==================================== ==================================================================
``make clock-report``                insertion 2.899 ns, skew 0.433 ns at ss (1.573 and 0.226 ns at tt,
                                     1.028 and 0.146 ns at ff)
``make port-paths``                  **fails**: the four flag outputs take 1.040 to 1.057 ns, over 1.0
                                     ns; inputs at most 0.698 ns, pixel outputs at most 0.980 ns
``make access-probe``                **fails**: ``spare_g01_inv_1/Y`` has no access point (1 pin in 1
                                     of 50 sessions); every spare input and revision tie output has one
``make check-floorplan-final``       passes: utilization 39.7% (40.1% with spares, against 45% on the
                                     pending list), port registers at most 68.9 um from their pins,
                                     routing room met1 22.2% and met3 38.9% at worst, eight revision
                                     tie cells beside their loads
``make check-scan-final``            passes: chains of 1507, 1507, 1507 and 1508 flops, every chain end
                                     toggling in functional use
``make check-xprop-final``           passes on the RTL and the routed netlist, with the active
                                     ``clip_all`` bit known after each reset
``make equivalence-final``           **no answer**: INCONCLUSIVE after 1084 s of its 1200 s budget
                                     (exit 2)
``make clip-proofs``                 **failed** in the run: its checker lacked ``clip_all``, which the
                                     counter now reads; with the checker fixed (commit ``97f0c89``),
                                     2 passed, 0 failed on the same RTL
``make mutant-proofs``               **failed** in the run: the sampling proofs could not elaborate the
                                     register file without the tie cell model; with it (commit
                                     ``eb8daaf``), 7 passed, 0 failed on the same RTL
``make views``, ``make port-table``  views written and checked (``check_views: pass``); port table
                                     PASS, the latest port at ss 3.355 ns (``out_valid``) against
                                     release 1.0's 5.125 ns (``runs/r31_port_table.txt``)
==================================== ==================================================================

Draws
-----

Each draw is the release's flow with another global placement seed. Their
own checks ran in the same ``make signoff``.

=============================== ============================ ============================ ============================
figure or check                 release (seed 1)             seed 2                       seed 3
=============================== ============================ ============================ ============================
sign-off verdict                OPEN, die area alone         OPEN, die area alone         **FAIL**: drc, 30 ``ct.1_b``
                                                                                          (mcon longer than 0.17 um)
                                                                                          near (1825 to 1847, 486 to
                                                                                          515) um
setup at ss, hold (ns)          +0.622, +0.104               +0.453, +0.088               +0.820, +0.113
power, IR drop (estimates)      128.9 mW, 0.73%              129.6 mW, 0.68%              131.0 mW, 0.64%
router violations               0                            0                            0
clock at ss: insertion, skew    2.899, 0.433 ns              3.179, 0.403 ns              3.181, 0.345 ns
flag outputs at ss              1.040 to 1.057 ns (**over**) 1.042 to 1.061 ns (**over**) 1.017 to 1.043 ns (**over**)
access probe                    1 output without access      0                            0
routing room, met1 / met3       22.2% / 38.9%                34.9% / 52.9% (**over**)     40.8% / 60.6% (**over**)
utilization (with spares)       39.7% (40.1%)                41.0% (41.3%)                41.2% (41.5%)
scan check                      passes                       **fails**: chain 2 ends on   passes
                                                             ``frame_rows[0]``, which
                                                             never toggles in the run
four-state check                passes                       passes                       passes
equivalence of the routed       no answer (1084 s)           no answer (1080 s)           no answer (1082 s)
netlist
=============================== ============================ ============================ ============================

The draws' sign-off runs recorded their figures under their own names
(``--record``), so their record group compared nothing earlier. In each
draw's ``make signoff`` the two proofs whose harnesses were mended after
these runs failed as in the release run. The summary line of seed 2's run
was ``6 passed, 6 failed`` (port-paths, check-floorplan-final,
check-scan-final, equivalence-final, clip-proofs, mutant-proofs), with views
checked and a port table whose latest port at ss leaves at 3.845 ns
(``out_frame_end``). Seed 3's run also read ``6 passed, 6 failed`` (signoff-run, port-paths,
check-floorplan-final, equivalence-final, clip-proofs, mutant-proofs), with
views checked and its latest port at ss at 3.805 ns (``out_line_end``).

Figures
-------

Each draw misses at least one check, so the flow does not yet close from
more than one draw. The causes:

- The flag outputs' port paths miss on every draw (the specification,
  section Hold and port paths).
- Routing room: the worst bins of both other draws lie in the row from 540
  to 560 um, at the foot of segment 43, where the southern row channel's
  crossing meets the region and its horizontal wires count. A region that
  keeps 20 um from the row channels would leave that row to the crossing;
  it was not tried.
- Scan: the rule that ends each chain on a low bit of a pixel pipeline
  register took ``u_luma_pyramid.frame_rows[0]`` on seed 2, which counts
  rows per frame and does not toggle in the check's 8,000 clocks. The rule
  must also leave frame counts out; not made.
- DRC on seed 3: the router drew mcons longer than the rule's 0.17 um on
  pins near (1825 to 1847, 486 to 515) um, in the crossing of the eastern
  column channel and the southern row channel, as revision 2.0's trial 3 did
  on ``sdfstp`` pins (record r27). Not investigated further.
- Access: on the release layout an ``inv_1`` output of a channel group in the
  south strip has no access point, as an ``inv_1`` output did on the run
  before; the landing of so small a pin may not hold the via that the router
  needs there. Not investigated further.

Not run or not met
------------------

- The flow was not changed and rerun for the draws' misses, so the three
  draws were not made again.
- The equivalence of the routed netlist with the RTL gave no answer within
  its budget on the release layout, and on the first release layout with a
  budget of 3000 s (INCONCLUSIVE after 2435 s), although the placed netlist
  of the same flow is proved equal in 9 s from the same reset. Sign-off's own
  equivalence group passed.
- The release run's log was written into by a stopped run of the commit
  before it for its first minutes, so its verdict lines above come from the
  run's report and its later log.
