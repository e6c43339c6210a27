Integration notes
=================

These notes are for you if you place ``debayer_engine`` in the debayer
processor. The processor holds eight engines side by side, each fed one
512-pixel stripe by the splitter and read by the merger. The ports and
registers are described in the interface description, and the function in
the specification.

Views
-----

``make views`` builds every hand-off view from the routed database into
``build/views/``:

======================================== ====================================================
file                                     contents
======================================== ====================================================
``debayer_engine.gds``                   layout, with the SRAM macros' own cells merged
``debayer_engine.lef``                   abstract: outline, signal pins on met2 (south) and
                                         met3 (west, east), supply pins ``VDD`` and ``VSS``
                                         on the met5 straps, obstructions that leave met5
                                         open between the straps
``debayer_engine_CORNER.lib``            timing model of the functional mode for
                                         ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
                                         (library ``debayer_engine_CORNER``), each
                                         written in a session of its own
``debayer_engine.v``                     routed netlist, with the scan chains
``debayer_engine_CORNER.spef``           parasitics at each corner's RC: max, nominal and
                                         min rules for ss, tt and ff
``debayer_engine_func.sdc``              functional constraints as read on the routed
                                         block at the typical corner, with the port delays
                                         counted from a register's clock pin
``debayer_engine_shift.sdc``             the same for scan shift
``pin_order.csv``                        every signal pin with its direction, edge,
                                         position along the edge in um from the die's
                                         south-west corner, and layer
======================================== ====================================================

The timing views are written from constraints without the driving cell of
the clock port, so that the top adds its own. Routed netlists and views are
never committed; rebuild them from the tagged commit.

Floorplan and pins
------------------

The block is a 3:2 rectangle. Pixel inputs sit on the west edge, pixel
outputs on the east edge, and the APB, clocks, resets and scan pins near the
middle of the south edge, so that neighbouring engines abut west to east.
The exact pin positions are in ``pin_order.csv``. Signal pins use met2 to
met4. Nothing of the block uses met5 but its power straps, so the top may
route over the block on met5 between the straps.

Clocks
------

``pix_clk`` has an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns at the slow corner, so that the top can balance it with the splitter,
the merger and the other engines. ``apb_pclk`` is asynchronous to it. The
input budget is 5.5 ns from the splitter and the output budget 6.1 ns to the
merger, both counted from the mean arrival of ``pix_clk`` at the block's
registers. The APB budget is 8 ns each way.

Resets
------

Each reset is asynchronous and is released inside the block through a
two-stage synchronizer. Release ``pix_rst_n`` on all eight engines together
and give the first ``in_frame_start`` no earlier than the fourth rising edge
of ``pix_clk`` after the release, so that every engine takes the frame.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed through the ends of
its met5 straps at the west and east edges of the core. Connect both ends.
The block's own static drop is counted against the 3% limit at the slow
corner, with each 512x32 memory taken at 6 mW and the 256x32 at 4 mW. The
top's grid drop adds to it, so share the limit out between the levels.

Test
----

Full scan has four chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` high and both resets inactive. In
functional use hold ``scan_en`` and ``test_mode`` low; ``scan_out`` is then
low.
