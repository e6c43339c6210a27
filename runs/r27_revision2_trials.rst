Revision 2.0: first layouts, not closed
=======================================

Revision 2.0 is built from its RTL (the RTL freeze, commit ``366fced``) with
the updated kit from synthesis on, by ``make gds NUM_CORES=8`` and the checks
named below, on the trial settings of the commits that precede the one that
adds this record. Trials 1 to 4 were made on an earlier build folder that is
lost, and their figures come from that session's logs as noted then; trials
5 to 7 were rebuilt from an empty ``build/`` on commit ``98629e6`` and its
working tree, trial 8 is commit ``bbc41bd``, and trial 9 the commit that
adds its row, built at 7 threads from trial 8's database from global
routing on. No release sign-off was run, and v2.0 is not tagged.

Trials
------

=========== ================================================ =================================================
trial       settings                                         result
=========== ================================================ =================================================
1           every unit in the region of the specification's  global route stops (GRT-0116): 11,073 gcell edges
            table, western column channel 45%                short of free tracks, up to 390% near
                                                             (883, 925) um; the pocket beside the detail memory
                                                             and the western column channel hottest; the
                                                             detailed placer also fails on overlapping
                                                             regions (DPL-0036, 60,085 sites short)
2           register file region only, boundary boxes kept   routes; 33 router violations beside the input
            through detailed placement                       box and at (1246, 28) um
3           all regions dropped after global placement,      router 0 violations; every port path at most
            ports not buffered                               0.884 ns; sign-off fails: 84 ports without a
                                                             buffer, 18 ``ct.1_b`` DRC errors (router mcons
                                                             on ``sdfstp`` SET_B pins), 1 slew pin, a cell and
                                                             net name collision in the trees
4           ports buffered again, PORT_PATH_LIMIT 1.0         outputs 0.986 to 0.992 ns; inputs 1.05 to 1.21 ns
                                                             (hold repair on the input buffers, and a 0.83 ns
                                                             balance delay on the input registers' branch)
5           input registers' branch with a port window of    below
            0.55 ns, PORT_PATH_LIMIT 0.9
6           as 5, PORT_PATH_LIMIT not set                    routed setup slack +0.61 ns (flow's view); every
                                                             output port path 1.68 ns, over 1.0 ns; 8 router
                                                             violations against spare blockages
7           as 5, repair asked to close every end within     the same layout as trial 5
            reach
8           as 5, a buffer beside each output register       below: setup and DRC met; antenna, 4 slew pins
            takes its scan branch                            and 1 load pin open
9           as 8, the planned trees' trunk nets on met3 and  sign-off slack, electrical and routing pass;
            met4                                             antenna fails on one net (below)
=========== ================================================ =================================================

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

Open
----

- One antenna ratio at an SRAM address pin in each trial (464 in trial 8,
  420 in trial 9, against 400): an antenna repair after the post-route
  repair, with a detailed route of the changed nets.
- The sign-off configuration's record figures are release 1.0's; 2.0's come
  from its release run.
- The router violations against the spare blockages (a smaller blockage
  over each output's access point).
- Unit regions: only the register file keeps one; the data-flow regions of
  the specification did not route (trial 1).
- Release sign-off, views, the port table with 2.0 and the tag.
