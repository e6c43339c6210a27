Revision 2.0: layouts up to the release settings
================================================

Revision 2.0 is built from its RTL (the RTL freeze, commit ``366fced``) with
the updated kit from synthesis on, by ``make gds NUM_CORES=8`` and the checks
named below, on the trial settings of the commits that precede the one that
adds this record. Trials 1 to 4 were made on an earlier build folder that is
lost, and their figures come from that session's logs as noted then; trials
5 to 7 were rebuilt from an empty ``build/`` on commit ``98629e6`` and its
working tree, trial 8 is commit ``bbc41bd``, and trial 9 the commit that
adds its row, built at 7 threads from trial 8's database from global
routing on. Trials 10 to 18 were built from an empty ``build/`` on the working
trees of the commits after ``5ec02bc``, each named with its settings below;
trial 18 is commit ``e1174cd``. The release run is record r28.

Trials
------

======= ==================================================== ========================================================
trial   settings                                             result
======= ==================================================== ========================================================
1       every unit in the region of the specification's      global route stops (GRT-0116): 11,073 gcell edges short
        table, western column channel 45%                    of free tracks, up to 390% near (883, 925) um; the
                                                             pocket beside the detail memory and the western column
                                                             channel hottest; the detailed placer also fails on
                                                             overlapping regions (DPL-0036, 60,085 sites short)
2       register file region only, boundary boxes kept       routes; 33 router violations beside the input box and at
        through detailed placement                           (1246, 28) um
3       all regions dropped after global placement, ports    router 0 violations; every port path at most 0.884 ns;
        not buffered                                         sign-off fails: 84 ports without a buffer, 18 ``ct.1_b``
                                                             DRC errors (router mcons on ``sdfstp`` SET_B pins), 1
                                                             slew pin, a cell and net name collision in the trees
4       ports buffered again, PORT_PATH_LIMIT 1.0            outputs 0.986 to 0.992 ns; inputs 1.05 to 1.21 ns (hold
                                                             repair on the input buffers, and a 0.83 ns balance delay
                                                             on the input registers' branch)
5       input registers' branch with a port window of 0.55   below
        ns, PORT_PATH_LIMIT 0.9
6       as 5, PORT_PATH_LIMIT not set                        routed setup slack +0.61 ns (flow's view); every output
                                                             port path 1.68 ns, over 1.0 ns; 8 router violations
                                                             against spare blockages
7       as 5, repair asked to close every end within reach   the same layout as trial 5
8       as 5, a buffer beside each output register takes its below: setup and DRC met; antenna, 4 slew pins and 1
        scan branch                                          load pin open
9       as 8, the planned trees' trunk nets on met3 and met4 sign-off slack, electrical and routing pass; antenna
                                                             fails on one net (below)
10      as 9, the edge channels' strap pairs against the     the antenna net is gone; the router leaves one real
        core's edge, away from the memories' side pins       short in the register file; the final report stops on it
                                                             (below)
11      as 10, two free sites on each side of every spare    antenna, slack and routing pass; 55 slew pins, 12 input
        cell                                                 port paths and the skew fail (below)
12      as 10, slew and load margins of 20% in every repair  slack, ports and clock pass; one reset trunk slew pin
        before routing                                       and one clock net's antenna fail
13      as 12 with one free site beside each spare cell      slack, antenna and ports pass; two reset trunk slew pins
                                                             and the skew (0.642 ns) fail
14      as 12, the trees' trunk and root nets freed for      slack, electrical, ports and clock pass; two antenna
        repair                                               nets at west-column memory pins fail
15      as 14, west edge channel 22 um with rows beside the  global routing stops (GRT-0116)
        memories
16      as 15, soft placement blockages over those rows      antenna, electrical, routing, ports and clock pass; one
                                                             recovery path fails (below)
17      as 16, the reset synchronizers boxed at their pins   slack, antenna, routing and clock pass; 14 slew and 2
                                                             load pins, 7 input paths fail
18      as 17, input port paths held from repair, routed     whole sign-off: SIGNOFF OPEN on the die area alone
        repair's margins 20%                                 (below)
19      as 17, routed repair's margins 20%                   the same layout as trial 17: the routed repair found no
                                                             pin over a limit, so its margins did not act
======= ==================================================== ========================================================

Trial 5
-------

- Port paths at ss (``make port-paths``): outputs 0.909 to 0.993 ns
  (``out_valid`` the latest), inputs 0.703 to 0.704 ns, all within 1.0 ns.
- Clock report: ss insertion 3.017 ns, skew 0.464 ns; tt 1.631 and 0.252 ns;
  ff 1.075 and 0.172 ns. Within 3.5 and 0.6 ns.
- Spare access probe (``make access-probe``): 0 outputs in 0 of 21 groups
  without an access point.
- Router: 16 violations left, all between wires and the blockages over spare
  outputs (nets ``spare_g01_lo``, ``spare_g02_lo``, ``spare_g15_lo`` and one
  demosaic net), which are taken off after the route.
- Flow's own checks: ``make ci-flow`` passes once the spares' tied clock pins
  are set apart (29 pins).
- Sign-off (``signoff run signoff/debayer_engine.toml -j 8``, not a release
  run): SIGNOFF FAIL, 25 groups passed, among them drc, lvs, routing, grid,
  parasitics, corners, macros, placement and coverage; failed:

.. code-block:: text

   FAIL  antenna      net2169 on met3 at u_luma_pyramid.u_luma_ram.u_macro/addr0[2] (ratio 403.33, at most 400.00)
   FAIL  electrical   slew/func/ss_100C_1v60: 111 pins over; worst u_channel_delay.u_delay_ram0.u_macro/din0[29] 4.802 ns
                      capacitance/func/ss_100C_1v60: 29 pins over; worst input130/X 485.4 fF (at most 198.7)
   FAIL  slack        setup/func/ss_100C_1v60: -1.32 ns, u_demosaic.g_quads.quad[1][m2][0] to
                      u_demosaic.g_quads.g_direction[4].distance[31]; 16 of 12549 endpoints miss
   OPEN  goals        die_area_um2: 3.3628e+06 (at most 3.254e+06)
   FAIL  record       figures of release 1.0's record (cell area, slack, power, wire length) differ

Cause, as read: the flow's view at global route times the outputs' 0.9 ns
limit 0.72 ns late (``out_red[10]``, slack -0.717), while the routed
measurement meets it. Repair works on the worst end, and with that end out of
reach it stopped before the demosaic paths and the SRAM input nets. Without
the limit (trial 6) the internal paths close and the port paths do not.
Hold was +0.129 ns.

Trial 8
-------

Reading trial 5's flow view of ``out_red[10]`` showed the cause: the
register's net carried 0.10 pF, because the scan stitch ran its Q 440 um to
``u_reconstruction.luma[1]``'s scan input, and the port nets are left alone
by repair. ``flow/port_registers.tcl`` now puts a ``buf_2`` beside each output
register for its scan branch (40 buffers), whose far net repair may mend.

- Flow: setup -0.14 ns in its own view (the 0.9 ns output limit) from -0.99;
  11 gcell edges short after repair, from 331; router 6 violations, all of
  ``spare_g06_lo`` against the blockages over spare outputs.
- Port paths at ss: all within 1.0 ns; clock report at ss: insertion 3.274
  ns, skew 0.521 ns; floorplan check: farthest port register 60.2 um
  (``u_frame_control.port_valid`` from ``in_valid``), utilization 40.9%
  without the 305 spare cells, 41.3% with them; access probe: 0 outputs in 0
  of 21 groups without access.
- Planned trees in the routed DEF: 409 scan-enable, 63 pixel-reset and 10
  APB-reset buffers (482), against release 1.0's 1,823.
- Sign-off (``signoff run signoff/debayer_engine.toml -j 8``, not a release
  run): SIGNOFF FAIL, 26 groups passed, among them slack (setup +0.510 ns at
  ss, hold +0.137 ns), drc, lvs, ir (0.66% on VDD, 0.63% on VSS, an
  estimate), clocks, equiv, gatesim, power (130.98 mW, an estimate):

.. code-block:: text

   FAIL  antenna      net1949 on met3 at u_line_window.u_bayer_ram0.u_macro/addr0[8] (ratio 464.13, at most 400.00)
   FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst scan_en_trunk1_6/A 1.729 ns (at most 1.5),
                      scan_en_trunk1_3/A 1.65 ns; capacitance/func/ss_100C_1v60: load_slew15700/X 211.4 fF
                      (at most 198.7); the same in mode shift
   OPEN  goals        die_area_um2: 3.3628e+06 (at most 3.254e+06)
   FAIL  record       cell area, excepted endpoints, power, wire length differ from release 1.0's record
   SIGNOFF FAIL debayer_engine (not signed off): 26 passed; failed: antenna, electrical, record; open: goals

Trial 9
-------

Trial 8's slow pins sat on ``scan_en_trunk2_0_out``, one ``buf_16`` driving
four trunk buffers over 2,591 um of routed wire. The trunk nets of the
planned trees now take met3 and met4, as the reset trees did. A sign-off run
of four groups (``signoff run signoff/debayer_engine.toml --only
slack,electrical,antenna,routing -j 8``):

.. code-block:: text

   FAIL  antenna      net8358 on met3 at u_luma_pyramid.u_luma_ram.u_macro/addr0[6] (ratio 419.73, at most 400.00)
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed

The router's own check after its last pass counted one antenna net too; the
repair after global routing keeps a 30% margin, and the post-route repair
that follows the detailed route changes wires after that check. The other
sign-off groups were not run on trial 9; the router left 8 violations, all
against the blockages over spare outputs.

Trials 10 and 11
----------------

The antenna net of trials 8 and 9 reaches an address pin on the west side of
a memory in the west column. The west edge channel is 13.8 um wide, and its
strap pair stood in its middle (met4 at 14.26 and 19.78 um), so the router
took a met4 track west of the pair and ran 15 um of met3 to the pin, whose
side-area ratio is then about 420 against 400. The memory's side has no rows,
so no diode can stand near the pin, and the router's repair reported the net
as beyond its reach (GRT-0243). Ten address, select and clock pins of each
west-column memory face that channel, and six pins of each east-column memory
the east one. ``flow/pdn.tcl`` now puts each edge channel's pair against the
core's edge (west from 10.12 to 16.52 um, east from 2223.22 to 2229.62 um),
which leaves the side next to the memories free for their pin stubs. Both
trials were built with ``make gds NUM_CORES=8``.

- Trial 10: no antenna net was left unrepaired, but the router left 16
  violations, 15 of them against the blockages over spare outputs and one a
  real met1 short between ``u_register_file.status_copy[32]`` and ``net7740``
  at (1488.7, 44.6) um, beside the read data spare group. The final report's
  extraction stopped on it (RCX-0577), so nothing further was measured.
- Trial 11 adds two free sites on each side of every spare cell in each
  legalization (``SPARE_PAD_SITES``), to give the router room round the blocked
  outputs. Global routing left 14 gcell edges short, up to 143% near (1435,
  14) um in the register file's region; the router left 8 violations, all of
  the spare groups' tie nets against their own blockages. Sign-off ``--only
  slack,electrical,antenna,routing``: antenna, slack and routing pass;
  electrical fails with 55 slew pins at ss (worst
  ``u_channel_delay.u_delay_ram0.u_macro/din0[29]``, 4.695 ns against 1.5) and
  13 load pins (worst 485.7 fF). The routed repair found 57 pins over their
  limits and undid every round that mended them, because each cost 1.2 to 4.2
  ns of setup. Port paths: the 12 ``in_pixel`` paths take 1.032 to 1.170 ns,
  over 1.0; the outputs at most 0.988 ns. Clock at ss: insertion 3.210 ns,
  skew 0.663 ns, over 0.6. Floorplan check: farthest port register 57.1 um,
  utilization 40.6% (40.9% with the spares); access probe: none without
  access.

Trials 12 and 13
----------------

The routed repair of trial 11 traded setup for the limit pins, so every
repair before routing now keeps 20% of slew and load in hand
(``SLEW_MARGIN``, ``CAP_MARGIN``), and the routed repair starts near its
limits. Both trials were built side by side with ``make gds NUM_CORES=7``,
each in a copy of the working tree with a build folder of its own; trial 12
without spare padding, trial 13 with one site.

- Trial 12: the routed repair ended with no pin over a limit in its view;
  the router left 8 violations, all against the blockages over spare
  outputs. Sign-off ``--only slack,electrical,antenna,routing``: slack and
  routing pass; electrical fails on one pin, ``pix_reset_sync_trunk4_0/A``
  at 1.579 ns against 1.5 at ss; antenna fails on the clock net
  ``clknet_leaf_2__00581__tap_15`` at the met4 pin ``clk1`` of
  ``u_line_window.u_bayer_ram0`` (side-area ratio 691.6 against 400). The
  router's own check passes that net, because it counts the driving
  inverter's diffusion at met4; sign-off's check does not. Every port path
  within 1.0 ns (``out_valid`` 0.993 ns, latest clock-to-output 2.587 ns);
  clock at ss: insertion 3.014 ns, skew 0.421 ns; global routing left 15
  gcell edges short, up to 142% near (1435, 14) um.
- Trial 13: antenna, slack and routing pass, every port path within 1.0 ns;
  electrical fails on two pins of the same reset trunk (1.943 and 1.62 ns);
  the skew is 0.642 ns at ss, over 0.6; global routing was more crowded in
  the register file's region (up to 192%). The padding is therefore left at
  zero.

The reset trunk's root net, which repair may not touch, routed 4.06 mm on
met3 and met4 for a span of 1.23 mm, round the crowded south edge. From
trial 14 on, the trunk and root nets of the planned trees are freed for the
repair after global routing, which then sees their routes; the leaves stay
held.

Trials 14 to 16
---------------

- Trial 14 (``make gds NUM_CORES=7``, as every trial from here on): the
  routed repair ended with no pin over a limit; the router left 7 violations,
  all against the blockages over spare outputs. Sign-off ``--only
  slack,electrical,antenna,routing``: slack, electrical and routing pass;
  antenna fails on two nets at ``u_line_window.u_bayer_ram0``: the clock net
  of trial 12 at ``clk1`` (691.6) and ``net1935`` at ``addr0[3]`` on met3
  (857.6, against 400). ``net1935`` ran 30 um of met3 and 160 um of met2 in
  the west edge channel, whose memory side the strap pairs now leave free,
  before it rose to met4; with no rows there, the router's repair reported it
  beyond its reach. Every port path within 1.0 ns; clock at ss: insertion
  3.009 ns, skew 0.424 ns.
- Trial 15 widens the west edge channel to 22 um, so that rows (17 um less
  the halo) stand beside the west column's memories for antenna repair. The
  placer filled them with logic, and global routing stopped: 765 nets had to
  cross the west half of the middle row where it counted 563 tracks, and
  1,125 gcell edges were short. The same with a 20 um east channel stopped
  likewise.
- Trial 16 adds soft placement blockages over those rows
  (``flow/tapcell.tcl``), which keep the placer's logic out and let repair's
  diodes and repeaters in. Global routing left 13 edges short; the router
  left 18 violations, all against the blockages over spare outputs. Sign-off
  ``--only slack,electrical,antenna,routing``: antenna, electrical and
  routing pass; slack fails on one recovery check at ss, ``pix_rst_n`` to
  ``u_pix_reset_sync.second_stage`` by 0.516 ns: the synchronizer stood 550 um
  east of its pin, beyond the register file, and the path took 17 buffers
  and 4.4 ns. Every port path within 1.0 ns (latest clock-to-output 2.515 ns
  at ``out_frame_end``); clock at ss: insertion 2.889 ns, skew 0.517 ns.
  ``flow/regions.tcl`` now puts both reset synchronizers in a box 60 um wide
  and 40 um deep at their pins, as it does the boundary registers.

Trial 17
--------

Sign-off ``--only slack,electrical,antenna,routing``: slack passes (setup
+0.314 ns at ss, hold +0.136 ns), antenna and routing pass; electrical fails
with 14 slew pins at ss up to 1.573 ns (against 1.5) and 2 load pins up to
348 fF (against 334.2), where the routed repair's own view had none left.
Seven ``in_pixel`` paths take 1.032 ns at ss: hold repair had turned their
port buffers into ``clkdlybuf4s50_2`` delay cells and added a hold buffer
behind each (``in_pixel[3]``, with ``clkdlybuf4s50_1``, takes 0.870 ns).
Clock at ss: insertion 3.069 ns, skew 0.411 ns; the router left 8
violations, all against the blockages over spare outputs; utilization 40.8%.

Trials 18 and 19 answer both: the routed repair keeps 20% of slew and load
in hand as the earlier repairs do, and trial 18 also holds each input port's
net, port buffer and buffer net from repair, as the output side already was.

Trial 18
--------

The routed repair ended with no pin over a limit (setup -0.136 ns and hold
+0.041 ns in its own view, which keeps a 0.3 ns setup margin); the router
left 17 violations, all against the blockages over spare outputs, and no
antenna net. Sign-off ``--only slack,electrical,antenna,routing``: all four
pass. Every port path within 1.0 ns at ss (latest clock-to-output 2.693 ns,
``out_frame_end``); clock at ss: insertion 3.014 ns, skew 0.525 ns;
floorplan check: farthest port register 59.4 um, utilization 40.5% (40.9%
with the spares); access probe: 0 outputs in 0 of 21 groups without access.

The whole sign-off on this layout (``signoff run signoff/debayer_engine.toml
--record -j 10``, not a release run) wrote the configuration's record
figures, which were release 1.0's, into ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1237 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_line_clocks=544 bench_latency_clocks=3311 synth_cells=19221 die_area_um2=3.3628e+06
            core_area_um2=3.2841e+06 cell_area_um2=3.2224e+05 wire_length_um=2.2172e+06 power_mw=129.23
            period_ns=12.121 setup_slack_ns=0.5054 hold_slack_ns=0.025854 timed_endpoints=25573
            exceptions=10 excepted_endpoints=200 max_delays_ns=32.121
   SIGNOFF OPEN debayer_engine (not signed off): 28 passed; open: goals; not applicable: frozen,
            rebuilt, levels, faults, record

The release run (record r28) builds this commit's successor from a clean
checkout at the same thread count.

Outcome
-------

Trial 18's settings are the commit that record r28 built as release 2.0,
from a clean checkout, with the same routed DEF. Left open by these trials:

- The unit regions of the specification: only the register file keeps one
  (trial 1).
- The router's violations against the blockages over spare outputs (7 to 18
  in each trial), which are not in the GDS; sign-off's DRC passes.
- The router's own antenna check passes a met4 hop into an SRAM clock pin
  that sign-off's check fails (trials 12 and 14); the release layout has no
  such net, but no flow step guards against it.
- Each change of settings draws a new layout; trials 10 to 17 each left one
  or two misses, named above with their causes.
