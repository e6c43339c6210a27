Design review
=============

Before design work, the plan was read by reviewers who had only the
requirements, the plan and the locked limits, and who worked concrete cases
through it. A second review of the plan added case S1. The change to the
clock architecture after the first layout (band gates on the free-running
clock, a trunk built by script) was read the same way against the
requirements and the plan, which added cases K1 to K7. Before the release
build of the clipped-pixel ECO, its specification, RTL patch, crossing and
ECO stages were read the same way against the specification, which added
cases C1 and C2. Before the first route of the metal-only ECO for the
cut-short flag, its specification change, RTL patch, spare map, the flag's
resets and crossing, and the ECO stages were read the same way, which added
cases M1 to M9. Before the first placement of revision 2.0, its
specification changes, RTL diff, floorplan plan and spare plan 2 were read
the same way against the specification, which added cases V1 to V5. The
white-clip mode of release 2.1 (its specification change, RTL patch, spare
map, the new registers' resets and crossing, and the ECO stages) was read the
same way after the ECO's first trial routes, not before them, which added
cases W1 to W12. Before the first placement of revision 3.0, its
specification changes, RTL diff, the register file's floorplan, spare plan 3,
and the antenna and hold plans were read the same way against the
specification, which added cases R3-1 to R3-6. Before the first route of
release 3.1, its specification changes, RTL patch, spare map, four-state
plan and the cause of the undecided routed equivalence were read the same
way against the specification, which added cases R31-1 and R31-2, and the
first sign-off run of the fixed layout added case R31-3. Before the first
placement of revision 4.0, a reviewer new to the block read its RTL diff
(the clip pause folded in and the flag outputs), the flags' behaviour in a
pixel reset and the flow fixes against the specification, which added cases
R4-1 to R4-15. Before the first layout of revision 5.0, a reviewer new to
the block worked the changed commit handshake through both clock orders,
late synchronizers and APB clocks from 2.5 to 50 MHz, against the
interface description and the specification, which added cases R5-1 to
R5-7. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lagged quarter-to-half EXPAND moves the coarse band by two rows. A
       horizontal step with the mask on crosses half height at row 33.2
       instead of 31.2, and an L1 gain of 2 on a ramp of 8 codes a row is 16
       codes off.
     - serious
     - Quarter rows stay in place, and odd half rows are predicted by linear
       extrapolation from the two newest quarter rows. The specification
       states the error on a step and on a ramp.
     - bench ``bands`` (cases ``step`` and ``ramp`` at gains 32 and 8, mask
       forced on, bit-exact against the model); model self-check of the
       step overshoot and ramp exactness
   * - R2
     - With no vertical blanking stated, a frame start within six lines of
       the last row collides with the flush.
     - serious
     - Seven line periods are required between a frame's last pixel and the
       next frame start; an earlier start drops its frame and sets
       ``frame_error``; ``line_clocks`` is measured within a frame.
     - bench ``frame_edges`` (start at exactly 3808 clocks taken, an early
       one dropped); bench ``workload`` (two frames at the minimum gap)
   * - R3
     - A reset of one domain clears data that the other domain is sampling
       (the staged bank during a commit, the status word during a capture).
     - serious
     - The hold bank and the status holding register have no reset; a reset
       drops only the request; the APB domain restores its staged bank
       synchronously with ``apb_pready`` low.
     - bench ``reset_sweep`` (each reset from two cycles before to three
       after a frame start with a commit pending, and across a status
       capture)
   * - R4
     - Replicating the edge row puts a copy of row 0 where a G B row belongs,
       so blue at a green site of row 0 is 750 or 250 instead of 500.
     - serious
     - Rows are mirrored about the first and last rows.
     - bench ``frame_edges`` (flat fields in all four orders against the
       known output on the first two and last two rows)
   * - R5
     - Sizing the outline on synthesized area lands the final database near
       53% utilization.
     - serious
     - The outline is sized for the final cell area, with the growth
       measured on a trial placement with scan and taps.
     - floorplan check (placed and final utilization); the outline attempts
       of run records r02 to r05. The 45% target stays open at 39.5%,
       because with half the planned cells a 45% outline does not route.
   * - R6
     - The locked cell ceiling is twice the plan.
     - disputed
     - Not changed: the ceiling allows for synthesis settings, and the count
       is reported against the planned 37,000 cells.
     - cell count in the README; sizing run r01 (18,764 cells at eight
       directions, so the planned size is corrected)
   * - R7
     - The macros' pin edges were misstated, so read address bits and, in the
       outer columns, macro clock pins face the edge channels.
     - minor
     - Macros are placed by the real pin map, with edge channels and clock
       branches to every macro clock pin.
     - floorplan check (orientations); ``make clock-report``, which gives
       every macro clock pin's latency (run record r06)
   * - R8
     - The mask byte cannot be written on its own, because the byte also holds
       pixel bits 11 to 8.
     - minor
     - The Bayer write waits for the window and detector latency, so pixel
       and mask go into the slot in one write.
     - bench ``mask`` (case ``stripes``, bit-exact with the mask on)
   * - R9
     - A pending commit locked every staged register until a frame arrived.
     - minor
     - A hold bank takes the staged set at the commit, and staged writes are
       always accepted; only a second commit while one is pending is refused.
     - bench ``registers`` (commit with no frames flowing, more writes, the
       held set taking effect at the next frame start)
   * - R10
     - The latency goal binds only the workload run.
     - minor
     - Every run asserts the latency bound in lines on every output pixel.
     - every bench run
   * - R11
     - The banned 2111 cells have no like-for-like replacement.
     - minor
     - The kit-update ECO names the two-cell replacements and lists the
       replaced instances in its frozen table.
     - ``scripts/check_eco.tcl`` and run record r11 (59 banned instances
       swapped for 87 cells)
   * - R12
     - The register-to-register budget left out skew.
     - minor
     - The budget is about 9.7 ns, or about eight cells at the slow corner.
     - trial placement's worst paths (run record r02: 17 and 19 cells,
       +0.23 and +0.37 ns)
   * - S1
     - A frame start on the first clock after ``pix_rst_n`` rises is lost
       while the synchronizer still holds the reset, and with a start two or
       three clocks after release the eight engines can disagree.
     - serious
     - The interface requires the frame start on the fourth rising edge
       after the release or later, and states that one on the first two
       edges is always ignored with its whole frame.
     - bench ``pixel_reset`` (a start on the first edge dropped, one on the
       fourth edge taken)
   * - K1
     - Each spine's root net runs from the port along the south edge and up
       the spine to the upper segment driver, 1311 um when the centre-row tap
       falls in the lower segment, against the plan's rule of about 1000 um
       for one clkbuf_16. Which segment takes that tap was decided by the
       6.9 um snap of the SRAMs.
     - minor
     - The lower segment takes the south edge and the southern row channel
       by index, and the upper driver stands at the centre-row tap. The plan
       states the net lengths from the run.
     - run record r09 (trunk net lengths and stage delays)
   * - K2
     - The nearest tap was measured straight through the SRAMs. A register
       in the west edge channel at (20, 700) um went to the centre-row tap,
       about 1160 um round the SRAM, ahead of the row-channel tap.
     - minor
     - The distance to a tap goes along the sink's own row only where no
       SRAM stands between it and the spine, and through a channel
       otherwise.
     - run record r09
   * - K3
     - The balancing did not guarantee the window that the plan stated: a
       branch with little room is left early, and the last round was not
       measured again.
     - minor
     - The loop measures after its last round, and the plan states the
       window with the branch's own skew. The routed tree is judged by the
       clock report.
     - ``make clock-report`` (3.5 ns and 0.6 ns at ss)
   * - K4
     - The constraints were read again before the delay cells were added, so
       the port budgets counted from the mean arrival before balancing.
     - minor
     - The constraints are read once more after balancing.
     - sign-off ``clocks`` (port registers against the mean)
   * - K5
     - The half-period SRAM read path was budgeted without uncertainty,
       setup or skew, and the trunk put the read clock (clk1) of the middle
       column's SRAMs on one spine while part of their capture registers hung
       on the other, so the path saw the skew between spines.
     - serious
     - The registers that capture an SRAM's read data take the tap of its
       read clock, and the plan's budget subtracts the uncertainty, setup and
       the skew between two branches of one segment.
     - sign-off ``slack`` (setup at ss), run record r09
   * - K6
     - One clock wire figure for every net understates the crowded
       single-width branches by 16 to 27% in capacitance and about seven
       times in resistance, so the tree step's estimate cannot be compared
       with the routed tree as the plan claimed.
     - minor
     - The tree step takes the least-spacing, least-width figure, and the
       run record states the remaining difference from the routed tree and
       its cause.
     - run record r09 (tree step against routed insertion delay)
   * - K7
     - The plan's list of clock gates left out the reconstruction's band
       gates, and said a large branch is split between two copies where the
       script makes one copy for every 300 sinks.
     - minor
     - The plan is corrected.
     - none needed
   * - C1
     - The ECO's insertion dealt the new pixel-clock flops to the chains with
       exact levels. The status word's 24 new bits lie near chain 3 alone,
       which had room for 22, so two went to chain 1, whose nearest
       pixel-clock flop stands 1.2 mm away near the output registers. That
       cost 2 scan buffers, 18 repair buffers and about 2.3 mm of wire in the
       crowded south edge.
     - minor
     - Each chain may end two flops past its level, the chains are levelled
       again by moving the flop with the cheapest second choice, and the
       insertion stops on a scan hop longer than 400 um. The chains end at
       1505, 1504, 1504 and 1506 flops, and the longest hop is 184 um.
     - the insertion stage (it stopped on the 1.2 mm hop before the fix);
       the project's floorplan and scan shift checks
   * - C2
     - A pixel reset asserted just before the clock on which the STATUS
       holding register loads reaches the counters at different times,
       because they sit on several reset nets, and the holding register has
       no reset. The copy can then mix cleared and old bits, for example
       STATUS 0 with CLIP_COUNT 0x010012C0 of frame 1. STATUS had the same
       window since release 1.0.
     - minor
     - Revision 2.0 clears the frame count, the sticky flags and the clip
       counter's fields synchronously from ``pix_clear_n``, a registered copy
       of the synchronized pixel reset, and the holding register copies zero
       while it is low. Every field clears on one edge, and a copy is either
       whole from before the reset or zero. The pipeline clock gate is open
       in reset, so it needs no change. The interface description, section
       Resets, states it.
     - ``make status-reset-skew``: an RTL simulation that asserts the
       pixel reset 1 ns before a holding register load and lets the reset
       nets of the frame control, the clip counter and the register file
       arrive 1 ns before or after that edge, in all eight combinations, and
       checks every held and copied value. Release 1.1's RTL holds or copies
       a mixed value in four combinations (43 samples, ``make
       status-reset-skew-1.1``), revision 2.0's in none. Skew inside one module's reset net is not modelled, and no timed
       gate-level run was made.
   * - M1
     - Two hops between spare groups load their drivers past the limit at
       ss: read data bit 28 from a ``nor2_2`` (0.096 pF against 0.086 pF,
       1.67 ns) and the captured flag towards ``spare_g11`` from a
       ``nand2_2`` (0.186 pF against 0.184 pF), both on estimated wires.
     - serious
     - Each hop is driven by an ``inv_2`` or ``nand2_2``, the copy's kept
       term moved to a local gate, and the group choice was revised. On the
       routed trial the hops run 1.6 to 2.1 mm around the held wiring, and
       seven spare outputs still miss the load limit (up to 0.51 pF on a
       ``nand2_2``) with slew up to 4.2 ns.
     - the ECO's final timing stage (record r26: fails); not fixed, see the
       specification, section Spare cells
   * - M2
     - Holding register bit 43 takes a leaf of the pixel clock driven by a
       ``clkbuf_4`` with one register, through a 226 um stub; its clock pin
       slew estimates 153 ps at tt against 150 ps.
     - serious
     - Leaves are taken only from drivers of drive 6 or more, and the bit is
       clocked through ``spare_g10``'s clock gate from a ``clkinv_8`` leaf
       177 um away.
     - the rewiring stage's log (record r26); sign-off's clock check was not
       run
   * - M3
     - The rewiring stage took the wires off all 108 touched nets, so the
       router rebuilt clock and reset nets from nothing, which the routing
       stage was written to avoid.
     - serious
     - The rewiring stage keeps the start's wires, and the router mends them.
     - record r26 (the route of 81 nets ends with no router, antenna or
       wiring fault)
   * - M4
     - An ``in_frame_end`` with an ``in_valid`` in the 32 clocks after a line
       is dropped, yet the first RTL patch set the flag, so a whole frame
       read as cut short.
     - minor
     - The event requires the pixel to be in the line's columns, and the
       interface states that such an end does not count.
     - bench ``clip`` of the changed bench (a whole frame of 12 rows with an
       ``in_frame_end`` in an ``in_valid`` gap and one in the clocks after a
       line; the hand mutant that sets the flag there is caught); sign-off's
       equivalence check of the trial netlist against the changed RTL
       (record r26)
   * - M5
     - ``clip_partial`` clears on the clock after a pixel reset asserts,
       while the count clears at once, so a holding register load on that
       clock paired a zero count with an old flag (read 0x10000000 in a
       directed RTL simulation).
     - minor
     - The holding register takes the flag ANDed with the synchronized pixel
       reset. In revision 2.0 the flag, the count and the other STATUS fields
       clear together on one clock edge, and the holding register copies zero
       while they do (case C2).
     - the directed simulation of the review only; equivalence of the trial
       netlist (record r26); in revision 2.0, ``make status-reset-skew`` and
       the bench's ``+test=clip`` run
   * - M6
     - The first spare map took the first delay stage out of 27 port paths,
       so the ports' earliest clock-to-output fell by up to 0.49 ns at ff,
       which the merger's hold sees.
     - minor
     - That part of the map did not route (48 to 63 router violations among
       the counter's gates, record r26) and was dropped.
     - none needed
   * - M7
     - A new branch on the ``nor4_1`` that drives ``_14521_`` raises its slew
       at ss from 0.62 to 1.38 ns.
     - minor
     - The branch takes a ``nor2_1`` input. The routed trial reads 1.84 ns,
       over the limit.
     - the ECO's final timing stage (record r26: fails); not fixed
   * - M8
     - The project's scan shift check stops on a spare flop that is on a
       chain, and the metal stages run neither it nor the four-state check.
     - minor
     - Not done, because the ECO stopped before hand-off.
     - not covered
   * - M9
     - The rewiring cleared ``dont_touch`` on tie nets that still tie unused
       spares, read the start's database while the start check covered its
       DEF, and the specification claimed that no spare flop drives more
       than its own group.
     - minor
     - ``dont_touch`` is set again on every spare and tie net, the rewiring
       reads the checked DEF, and the specification was corrected.
     - the rewiring stage (record r26)
   * - V1
     - The reconstruction's region (segments 45, 54 and 56) had 72,291 um2
       of room for 45,202 um2 of cells, 62.5% against the placement density
       of 0.60, before the output registers, spares or repair, because the
       northern row channel came out at 73.36 um after the memories' tops
       were put on the pin grid, and segment 33, which held 10% of the unit
       in release 1.1, was left out.
     - serious
     - Segments 33 and 46 join the region, the rows take 52% for the south
       (87.16 and 80.26 um as placed), and the region step stops when a
       region's own cells fill more than the placement density of its room,
       halos and the column channels' density limit counted. The largest is
       now the register file's at 44%.
     - the floorplan step's region report; global placement of revision 2.0
   * - V2
     - The channel split compared the total congestion of channels of
       unequal size at the 45% outline, took release 1.0's row channels as
       85 um each where they were 80.26 and 87.16 um, and narrowed the
       eastern column channel, which had the most congestion per gcell
       (5.47 tracks against 4.30).
     - serious
     - The split follows congestion per gcell: the rows 52% to the south.
       The columns were first split 55% to the east (65.78 and 80.50 um as
       placed); with every unit region that layout did not route and the
       western column channel was the most congested, so the columns stay
       even (73.14 um each). The specification quotes the widths as placed,
       which the macro step prints.
     - global route of revision 2.0's trials 1 and 5 (run record r27); the
       even columns are not measured apart from the unit regions' removal
   * - V3
     - The 1.0 ns port paths cannot be met as planned. A ``sdfxtp_1`` takes
       0.88 to 1.30 ns from clock to a 20 fF port at ss with 0 to 150 um of
       wire. In release 1.0, hold repair put delay cells on 23 of the 40
       output paths and resized 12 of the 16 input buffers into
       ``clkdlybuf4s50_1``, which alone takes 0.87 to 1.09 ns, and nothing in
       the flow asked for 1.0 ns.
     - serious
     - The flow's own view gives each output a path delay of 1.0 ns from its
       register's clock pin (the constraints give the reason), so repair
       sizes the registers. The port registers' regions are 40 um deep. The
       routed layout's port paths are measured by ``make port-paths``, which
       fails on any path over 1.0 ns.
     - ``make port-paths`` on the routed database (it fails on release 1.1,
       whose outputs take 1.28 to 2.26 ns); hold at ff by sign-off
   * - V4
     - The unit regions left out segments that held 5% or more of a unit in
       release 1.1, against the specification's own rule: the
       reconstruction's 33, the frame control's 02 and 50, the channel
       delay's 36 and the demosaic's 12 and 16.
     - minor
     - Added, except the register file's place under the east column, which
       its own region replaces.
     - the floorplan step's region report
   * - V5
     - The spare budget was 1% of the instances at global placement, before
       the clock tree and repair add about a third, which ends near 0.76%
       of the final instances with about 11 channel groups.
     - minor
     - The budget is 1% of 1.33 times the instances at global placement, the
       growth that releases 1.0 and 1.1 measured.
     - the spare report of the release run, against the final instances
   * - W1
     - The route of the spare map stops with 149 router violations and an
       antenna violation on the touched nets; 76 are shorts between the two
       new nets of the CONTROL read term, whose pins in ``spare_g13`` are
       walled in. The access probe of revision 2.0 looks only at open
       outputs, so no check had covered the spares' inputs.
     - serious
     - No fix closes the route: every placement of the CONTROL part tried,
       in ``spare_g12``, ``spare_g13``, ``spare_g14`` or with no cell in the
       register file's strip, left router violations on touched nets
       (record r29). Release 2.1 is not made, and the finding stands against
       spare plan 2 (the specification, section Metal-only ECO of release
       2.1).
     - ``make eco-metal`` (stops at 2_route); the trials of record r29
   * - W2
     - The active bit's new clock branch on ``clknet_leaf_2__00584_``, about
       110 um, breaks the antenna rule at the spare flop's clock pin (met3
       side area 421 against 400), and jumpers do not mend it in three
       rounds. No leaf of the active bank's gate is nearer.
     - serious
     - None within the rules: the branch must not take a diode, and the
       spare flop nearest the leaves is ``spare_g18``'s. When the east part
       is routed on its own the branch passes (record r29).
     - the antenna check of 2_route
   * - W3
     - In the failed routes three nets in the strip detour 2.3 to 2.6 mm
       against spans of 240 to 470 um, on a ``mux2_1``, a spare flop's
       output and an existing ``and2_1`` that also drives three staged
       registers. A route that closed that way would break load and slew
       limits.
     - serious
     - Drive a net that leaves its group from a ``buf_8`` of the group; not
       made, since the route does not close.
     - the ECO timing stage's limits, not reached
   * - W4
     - The ECO timing stage ran its corners in the background and did not
       read their exit codes, so a session that failed after its slack line
       passed without its limits.
     - minor
     - Each session's exit code is written and read, and both the slack and
       the limits line must stand in every log.
     - the timing stage of ``make eco-metal``, not reached (no routed 2.1)
   * - W5
     - The four-state check cannot see the active bit: with no pixel valid,
       an unknown active bit reaches no output. Equivalence lets registers
       power up freely after its reset rounds. That the netlist's active bit
       reaches 0 after a reset rests on the RTL bench and on reasoning.
     - minor
     - A short frame with a clipped colour after each reset in the
       four-state bench, on the netlist; not made.
     - open
   * - W6
     - In mode ``shift`` both clocks are timed in phase, so the hold bit's
       path to the active bit and the spliced scan hops are hold paths at
       ff, and no delay cell may be added.
     - minor
     - Timing at ff in mode ``shift``; not reached.
     - the ECO timing stage, not reached
   * - W7
     - The router warns of metal 0.02 um from the die's edge on a new net;
       the route stage does not stop on it.
     - minor
     - None made; sign-off's DRC would judge a closed route.
     - open
   * - W8
     - No stage probed the spare outputs left open after the ECO, though the
       route drops blockages over 24 spare cells.
     - minor
     - ``make metal-access-probe`` probes the ECO's routed layout.
     - ``make metal-access-probe``, not reached
   * - W9
     - The rewiring did not stop on a map row given twice, nor on a created
       net left without a driver or a load by a misspelt name.
     - minor
     - It stops on both; seen failing on a map that repeats
       ``rebuffer3727/A`` and on one that misspells a created net.
     - ``make eco-metal`` (1_rewire)
   * - W10
     - The specification's text on the stages did not match them: trimming
       lists split nets for routing rather than stopping, and the four-state
       result was quoted without its limit.
     - minor
     - Corrected.
     - read
   * - W11
     - The ``inv_2`` that drove the class wire's ``inv_8`` is left with its
       input on the old class net and no load.
     - minor
     - None needed unless a check objects; sign-off was not reached.
     - open
   * - W12
     - The active bank's gate has three copies from the clock trunk, and
       the rewiring keys leaves by gate.
     - none after check
     - All three take one enable; the leaf chosen is the nearest.
     - read
   * - R3-1
     - The routing-room bins overlapped the strip: segment 41 starts at
       y 39.66 um, so the bin row from 20 to 40 um touched the region by
       0.34 um. On revision 2.0 those bins read 31 to 51% of met1 and 48 to
       77% of met3, strip traffic that no register file change can clear.
     - serious
     - A bin counts when a box covers half of it or holds the box's centre.
     - ``make check-floorplan-final`` (routing room), trials A and B of
       record r30
   * - R3-2
     - The APB pins stood in the eastern 200 um of the south window, 97 to
       297 um west of the channel, so the register file's 65 APB nets ran
       along the strip, as did the pixel clock's root.
     - serious
     - The APB group stands under the eastern column channel's mouth,
       200 um wide; the pin check follows it.
     - the floorplan check's pin line, trials of record r30
   * - R3-3
     - The room budget counted the register file alone, but segment 43 held
       about 7,500 um2 of other units' cells in revision 2.0, so the
       channel could reach about 45% cell density, where the strip had used
       over 57% of its met1.
     - serious
     - Measured: with the region inclusive (trial A) the worst bins use
       23.9% of met1 and 42.9% of met3, with other cells kept out during
       global placement (trial B) 23.6% and 43.9%. The inclusive region
       stays.
     - trials A and B of record r30, and the release run
   * - R3-4
     - A landing clipped to the rail band could be 0.20 um high, smaller
       than a via pad (met2 0.26 by 0.32 um), on the conb_1 HI output and
       on several gate outputs.
     - serious
     - The landing keeps its 0.56 by 0.40 um and is shifted between the
       rails; an output's landing that keeps off the other pins by less than
       0.36 by 0.34 um gives way to the next point.
     - ``make access-probe``; the router's violation count with the
       blockages in
   * - R3-5
     - The tie check required LO to drive and HI to stay open, which fails
       on every metal fix that sets a minor bit, the rehearsal's included.
     - minor
     - The check reads ``REVISION_MINOR`` and requires the selected output
       to drive its load and the other to stay open.
     - ``make check-floorplan-final``, and the rehearsal's check
   * - R3-6
     - The hold plan took 0.992 ns as the ``in_pixel`` port path; that is
       the outputs' figure, and the inputs took 0.140 ns in record r28.
     - minor
     - Corrected in the specification.
     - ``make port-paths``
   * - R31-1
     - The four-state check never writes or commits, so the active
       ``clip_pause`` is already 0 before each reset alone, and the rule
       that the APB reset keeps a set bit is never looked at. Its look in a
       pixel reset alone comes 1 ns after ``pix_rst_n`` falls, before the
       clock edge that clears a set bit, so a correct design holding 1
       would fail it.
     - minor
     - The check sets ``clip_pause`` by a write, a commit and a frame start
       before each reset alone, looks at the bit after the first pixel
       clock edge in the pixel reset, and requires it to stay 1 through the
       APB reset.
     - ``make metal-xprop-final`` (12 looks at the active bit, two takes),
       ``make metal-xprop-bad-rtl`` (a register file copy whose APB reset
       clears the active bit fails it)
   * - R31-2
     - The merge of the clock trunk's gate copies in the routed equivalence
       never compares a copy's enable with its original's, so a wrong copy
       is hidden from the first step.
     - minor
     - None in the merge. The register-by-register step takes a copy only
       where it computes its original's function. A copy of the routed
       netlist whose active gate copy takes the CONTROL gate's enable ends
       without an answer, with that copy named as the suspect, and cannot
       pass.
     - ``make equivalence-bad-copy``
   * - R31-3
     - The staged ``clip_pause`` flop on the CONTROL gate's ``inv_1`` leaf
       beside ``spare_g17`` gives that leaf 166 ps of slew at tt on its
       three clock pins, over sign-off's 150 ps (clocks group, first
       sign-off of the fixed layout).
     - serious
     - The staged bit moves to ``spare_g18_sdfxtp_1``, 25 um from the
       gate's ``clkinvlp_4`` leaf of ``staged_bayer_order[1]``.
     - sign-off's clocks group in the release run of 3.1
   * - R4-1
     - The testbench, model and counter proof were still revision 3.0's, so
       four of the twelve bench runs failed on the 4.0 RTL (the flags judged
       at the first falling edge in a pixel reset, REVISION 0x0300, CONTROL
       without bit 5) and the counter proof failed its base case.
     - serious
     - Release 3.1's model, cases, ``clip_modes`` run and proof harness are
       folded in, REVISION reads 0x0400, and the flags are judged from the
       second rising edge after ``pix_rst_n`` falls.
     - sign-off's bench, coverage and mutants groups, ``make clip-proofs``,
       ``make hand-mutants``
   * - R4-2
     - The four-state check found the active ``clip_pause`` of a netlist
       through release 3.1's spare map, so it could not run on a 4.0
       netlist.
     - serious
     - The check finds the three ``clip_pause`` registers by name and looks
       at them and at the four flags after both resets and each alone.
     - ``make check-xprop-synth``, ``make check-xprop-final``, ``make
       check-xprop-bad-rtl`` (an active bit without reset and a pipeline
       clock that stops in reset each fail it)
   * - R4-3
     - The flags' first design cleared them synchronously from
       ``pix_clear_n``, but their terms are already zero from the pipeline's
       own reset, so a copy without the clear passed every run and the clear
       could not be tested.
     - minor
     - The clear is removed. The flags are registers without a reset, and a
       proof shows that every edge in the reset loads them with zero.
     - ``make flag-proofs`` (fails on a pipeline that resets onto a frame's
       first output pixel), hand mutants ``flags_valid_set_in_reset``,
       ``flags_line_reset_on_output_row``,
       ``flags_timer_reset_to_line_end``
   * - R4-4
     - The flags are unknown at power-up until clock edges arrive in the
       reset, and hold while ``pix_clk`` is stopped, where release 3.1
       cleared them at once.
     - minor
     - The interface states both cases and the clock rule.
     - interface, section Output flags in a pixel reset
   * - R4-5, R4-6, R4-8
     - Notes: the flags' table holds in six reset cases on the RTL and the
       synthesized netlist; the ``clip_pause`` registers, REVISION, the
       crossing, scan and gating agree with the specification, and a
       co-simulation of the 3.1 and 4.0 RTL on random traffic with resets
       showed no difference at the ports; no timing exception named the old
       flag registers.
     - note
     - None needed. A timed gate-level run was not made.
     - the reviewer's runs only
   * - R4-7, R4-10
     - The specification's clip counter text still gave the class registers
       the output registers' reset, and gave the flags' power-up rule as the
       first edge where the interface says the second.
     - note
     - Both texts corrected.
     - none
   * - R4-9
     - A merger that keeps running and synchronizes ``pix_rst_n`` in two
       stages learns of the reset after the clock of unspecified flags.
     - note
     - The interface tells the merger to qualify ``out_*`` with an
       asynchronously asserted copy of the reset.
     - interface, section Output flags in a pixel reset
   * - R4-11
     - The flags go low in reset only because ``pipe_reset_clock`` keeps the
       pipeline clock running, and the flag proof does not cover that.
     - minor
     - The gate's comment now says so.
     - hand mutants ``flags_clock_stopped_in_reset`` and
       ``flags_clock_stopped_zero_start``, ``make check-xprop-bad-rtl``
   * - R4-12
     - The ``conb_1`` padding for the repair after detailed routing (npc.2
       on seed 3) had no run behind it and stood in a tool hook.
     - serious
     - The padding is a flow script sourced by the hook.
     - sign-off's drc group on the three draws of revision 4.0
   * - R4-13
     - The routing-room fix leaves little margin: a fourth seed read met3
       50.0% at the foot of segment 43, from the crossing's passing traffic,
       and the region's pull-back reported nothing.
     - minor
     - The region script reports each box it pulls back. The traffic itself
       is not moved.
     - ``make check-floorplan-final`` on the three draws
   * - R4-14
     - The kit's contact checks ran in neither CI nor sign-off, and the
       toggle run behind the scan chain-end list has no make target.
     - minor
     - ``make ci`` and ``make signoff`` run ``check-kit`` and
       ``check-kit-bad``. The toggle run was not committed.
     - ``make check-kit``, ``make check-kit-bad``
   * - R4-15
     - Each flow fix was shown only at revision 3.0's RTL.
     - note
     - The three draws of revision 4.0 run through the whole sign-off.
     - records of the draws
   * - R5-1
     - Two pixel resets about 1 us apart at 2.5 to 10 MHz lose a kept set:
       the echo of the first clears the second's mark before any APB edge
       samples it, and the APB domain drops the request on the acknowledge
       of a take that the second reset wiped (54 losses in 300 random runs).
     - critical
     - The request is held two APB clocks after the mark falls, which
       covers the new reset while the last one's mark is still seen. The
       handshake proof found the same case first.
     - ``make handshake-proofs`` (design PASS, ``held_without_late`` and
       ``held_one_late`` FAIL)
   * - R5-2
     - A short reset just after a take, followed by a frame start on the
       fourth edge, takes the set at two frame starts, and ``pending``
       stays set until the second; ``clear_status`` acts at both.
     - serious
     - None in the RTL. Both takes load the same set, and the interface
       description now allows them. A pixel-side retake that avoids the
       second take was simulated in review; it was not proved, synthesized
       or laid out, and stays open.
     - interface description, section Resets; open item in the README
   * - R5-3
     - The crossings' maximum delay of one capturing period lets a long
       wire make a metastable handshake bit a clock later still: with 19.95
       ns on the mark's wire at 50 MHz a kept set was lost.
     - serious
     - The four handshake bits' first stages take a maximum delay of 3 ns.
     - sign-off's slack group, mode ``func``
   * - R5-4
     - No bound was given for a commit written during a pixel reset or
       while the request is held after it, and ``pending`` then outlasts the
       usual bound.
     - minor
     - The interface gives such a commit the bound after the reset's rise.
     - ``reset_sweep``
   * - R5-5
     - Three sentences of the specification and the RTL's comments were
       false: an acknowledge from before the reset could end the handshake,
       a short reset could go unseen, and the mark did not always arrive
       first.
     - minor
     - Reworded as the proof shows the handshake.
     - ``make handshake-proofs``
   * - R5-6
     - A reset 2 to 3 APB clocks before ``pending`` would clear can still
       keep the set, where the interface said that it is lost.
     - minor
     - The interface says that it can be lost, and that COMMIT tells which.
     - ``reset_sweep``
   * - R5-7
     - Several bounds are loose (7 APB plus 4 pixel clocks where about 4
       plus 1 serve, the COMMIT read at 3 APB clocks where 2 serve).
     - note
     - None. They hold with margin.
     - ``reset_sweep``
