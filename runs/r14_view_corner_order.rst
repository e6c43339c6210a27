Hand-off timing models: clock-to-output by corner
=================================================

The sign-off command's closing notes warn that a timing model written with
several corners loaded takes the slow corner's delays into the fast model,
which hides hold misses at the top. ``make views`` already writes each
corner's model and parasitics in a session of its own. This record adds a
check that would see the fault in the models themselves, and runs it on the
views of record r13. No layout, constraint or view was rebuilt.

Check
-----

``flow/check_views.tcl`` now reads, in each corner's model, the first
``cell_rise`` and ``cell_fall`` figure (least input slew, least load) of
every ``rising_edge`` arc, keyed by output pin, related clock and the arc's
place among the pin's arcs. The model writes two arcs for each output, one of
them with an ``sdf_cond``. The three models must hold the same arcs, and each
figure must fall from ss through tt to ff. Before this, the check compared
only the ``pix_clk`` clock-tree delays of the three models and the total
capacitance of the three parasitics files.

Results
-------

``make check-views-frozen`` and ``make check-views-eco`` on the views of
record r13 (commit ``f93b41c``): both pass, and 296 of 296 delays (148 arcs,
rise and fall) fall from ss to ff.

=================================== ========================= =========================
first ``cell_rise`` figure (ns)     frozen                    ECO
=================================== ========================= =========================
``out_valid`` at ss / tt / ff       4.730 / 2.495 / 1.590     4.908 / 2.585 / 1.644
80 ``pix_clk`` arcs at ss           3.633 to 4.941            3.725 to 5.125
80 ``pix_clk`` arcs at ff           1.280 to 1.657            1.310 to 1.710
68 ``apb_pclk`` arcs at ss          3.216 to 4.336            3.268 to 4.461
68 ``apb_pclk`` arcs at ff          1.146 to 1.481            1.163 to 1.519
=================================== ========================= =========================

The ranges were read from the models with a one-off script that is not
kept; the check's own output gives the ``out_valid`` line. The ECO figures
are later than the frozen ones because of the updated kit's 8% higher wire
capacitance. Arcs through the SRAMs rest on their typical-only model and are
estimates at ss and ff.

Seen failing
------------

A copy of the frozen views whose fast model carries the slow corner's first
figure on one arc (``out_valid``'s first ``cell_rise`` set to 4.72979 ns) fails
the check with ``1 of 296 clock-to-output delays do not fall from ss to ff,
first out_valid/pix_clk/1/cell_rise 4.72979 2.49451 4.72979``.

Not run here: the views were not rebuilt, and the whole sign-off was not run
again; the figures of record r13 stand.
