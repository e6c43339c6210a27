First routed database
=====================

The flow was taken from placement to GDS on the outline of r05 (core 2219.50 x
1479.68 um), with the clock tree of the plan, repair on both corners, antenna
repair against SRAM abstracts that carry a gate area on their inputs, fillers
and the GDS merge. The whole flow takes about seven minutes on eight threads,
and ``signoff run ... --only slack,electrical`` two more.

Changes on the way
------------------

The first routed run failed sign-off's slack and electrical checks. The
reports showed three causes, each with its fix:

* Shift mode times both clocks in phase, and the APB tree was 2.3 ns earlier
  than the pixel tree, so 53 crossings missed hold by up to 1.71 ns at the
  slow corner. ``flow/post_cts.tcl`` now delays the APB clock's root until its
  mean arrival matches the pixel clock's (four cells, 3.18 against 3.16 ns).
* Long wires in the channels read far heavier with the kit's extraction rules
  than estimated: 26 pins over the 1.5 ns slew limit, three over their load
  limit, and a demosaic path at -0.29 ns. Timing and limits are now repaired
  once more on extracted wires after detailed routing.
* Repair had removed the buffer behind ``scan_in[0]``, and the new gates on
  ``scan_out`` drove their ports directly. The port buffers are now kept.

The reset trees and the clock gates' test enables are kept on met3 and met4,
which took the recovery path from ``test_mode`` from -0.99 ns to +0.39 ns.

Figures
-------

Sign-off, slack and electrical groups only, on the routed DEF:

=========================== ============ ============ ============
Figure                      ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=========================== ============ ============ ============
Setup slack, func (ns)      -0.206       +1.547       +2.293
Setup TNS, func (ns)        -0.356       0            0
Hold slack, func (ns)       +0.417       +0.221       +0.131
Hold slack, shift (ns)      +0.311       +0.097       +0.026
Setup slack, shift (ns)     +14.50       +16.77       +17.73
=========================== ============ ============ ============

::

  fail setup/func/ss_100C_1v60: -0.20587 ns (at least 0), scan_en to
  clone_1_u_pipe_clock_gate_u_cell/SCE; 2 of 18319 endpoints miss

Electrical passes (19 of 19 items). The router leaves no violation and no
antenna violation. Utilization is 36.0% placed and 39.1% final.

The pixel clock tree, measured by ``make clock-report`` with the kit's
extraction rules and late derates:

=============================== ============ ============
Figure                          ss_100C_1v60 tt_025C_1v80
=============================== ============ ============
Insertion delay (ns)            3.783        2.019
Mean arrival (ns)               3.546        1.942
Skew (ns)                       0.388        0.178
SRAM clock pin arrivals (ns)    3.395-3.665  1.841-2.004
Largest clock pin slew          216.8 ps     127.3 ps
=============================== ============ ============

The largest slew of both corners is at ``u_line_window.u_bayer_ram1``'s
``clk0``, so every SRAM clock pin is within the 150 ps allowed at the typical
corner.

At the clock tree step the estimate was 3.28 ns of insertion and 0.21 ns of
skew. Sign-off's clock check passes, with a mean arrival of 3.345 ns at the
slow corner, 0.335 ns of skew and 109 ps of slew at the typical corner.

Open
----

* The two test enables of the pipeline clock gate and its copy miss setup by
  0.21 and 0.15 ns. The gates stand mid-die, where the tree reaches them after
  1.13 ns, and ``scan_en`` enters at the south edge 8 ns after the tree's mean
  arrival, which leaves about 1 ns for 1.2 mm. A chain of buf_8 repeaters on
  its own route was tried and made it worse (-1.0 ns), and holding the gate at
  the clock pin before the tree raised the insertion delay to 3.96 ns.
* The insertion delay of 3.78 ns misses the 3.5 ns target on the routed
  layout, although the tree step estimated 3.28 ns.
* Setup slack to spare at the slow corner is +0.04 ns on the next gate enable
  and +0.06 ns on the next register path, short of the 0.3 ns aimed at.
* DRC, LVS, IR drop and the full sign-off were not run.
