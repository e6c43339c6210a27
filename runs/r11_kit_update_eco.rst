Kit-update ECO
==============

The foundry's kit update bans the a2111o, a2111oi, o2111a and o2111ai
families and the dlygate4sd1 to 3 delay cells, and raises routing-layer
capacitance per unit length by 8%. ``kit/update_kit.tcl`` writes the updated
kit copy under ``build/kit_update`` and ``kit/check_kit.tcl`` compares it with
the installed kit: no banned cell left, every changed capacitance exactly
1.08 times the kit's, nothing else changed. The check failed on each of ten
damaged copies (an unscaled coupling capacitance, an unscaled edge
capacitance, a banned cell put back in a Liberty, banned macros left in the
LEF, a cell dropped from the don't-use list, a changed resistance in the
rules and in the platform's RC, a figure scaled by 1.07, a missing rules file
and an edited platform file).

``make eco`` rebuilds the frozen layout from the frozen RTL and scripts, and
changes a copy in stages. On the layout of record r10 it gave:

Swaps
-----

======================= ===== ==================================
banned cell             count replacement
======================= ===== ==================================
a2111oi_0               3     or2_1 and a211oi_1
a2111oi_1               2     or2_1 and a211oi_1
o2111ai_1               3     and2_1 and o211ai_1
dlygate4sd1_1           26    clkdlybuf4s25_1
dlygate4sd2_1           5     clkdlybuf4s25_1
dlygate4sd3_1           20    clkdlybuf4s50_1 and clkdlybuf4s15_1
all                     59    87 cells
======================= ===== ==================================

A 2111 cell becomes a 211 cell and a two-input gate, with the input of least
setup slack kept on the 211 cell; each split was checked against the
Liberty functions on all 32 input patterns. Each delay replacement is slower
than the cell that it replaces at the fast corner. No single allowed cell
reaches dlygate4sd3_1's delay, so that one becomes two delay cells.

Repair and count
----------------

Repair on wires extracted with the updated rules at every corner, with every
unchanged cell locked, added 10 buffers and resized 9 cells, and moved
none: 19 changed instances of 25,185 placed (fill, decap and tap cells
aside), 0.08% against 4%. 30 nets were rerouted besides the 178 that the
swaps touched. ``scripts/check_eco.tcl`` counts against the
frozen DEF and failed on each of five planted faults (a macro moved by 1 um, a
replacement set back to a banned cell, a replacement dropped, and one logic
cell in twenty moved a site, 5.11% changed).

The first ECO layout failed sign-off's electrical check by one pin, a buffer
input at 1.502 ns against 1.5 ns at ss, which the router's own extraction had
read under 95% of the limit. The slew and load repair now keeps 15% in hand.

Sign-off
--------

The ECO layout's whole sign-off, with the updated kit under ``[platform]``
and its Liberty and extraction rules as second entries of the locked corners,
ran in record r13:

::

  SIGNOFF OPEN debayer_engine_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Setup slack at ss is +0.120 ns and hold +0.146 ns; the pixel-clock insertion
delay is 3.067 ns and the skew 0.455 ns at ss on the updated rules. The
``frozen`` check passes on pins, pin order, ports and outline, against the
frozen DEF less its banned instances, because sign-off reads the start with
the updated kit's LEF, which lacks them. The ECO netlist is proved equal to
the RTL by the equivalence checker, from both resets held for four clocks,
since the trunk's copies of a clock gate can power up apart.
