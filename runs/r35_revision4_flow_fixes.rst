Revision 4.0: flow fixes on revision 3.0's RTL
==============================================

Before the first placement of revision 4.0, each cause of record r31's draw
misses was fixed in the flow and tried on revision 3.0's RTL, with the
release's placement (no seed) and seeds 2 and 3, each fix in a build of its
own at 2 to 4 threads. The draws of revision 4.0 itself are record r36.

Scan chain ends
---------------

The old rule ended each chain on bit 0 of any pipeline register. On the
routed draws of r31 the chain ends toggled in the scan check's 8,000
functional clocks as follows:

=========== ======= ========================= ======================= =======
draw        chain 0 chain 1                   chain 2                 chain 3
=========== ======= ========================= ======================= =======
release     2437    44                        44                      1743
seed 2      2011    3                         0 (``frame_rows[0]``)   2025
seed 3      2400    2007                      5 (``site[3][0]``)      2024
=========== ======= ========================= ======================= =======

With the list of 54 pixel data registers (``make place``, then ``make
check-scan`` on the placed netlist), every chain end toggled 1,692 to 2,746
times and the check passed on all three. A copy of seed 2's placed netlist
whose chain 2 ends on ``frame_rows[0]`` fails it::

   chain 2: the chain end u_luma_pyramid.frame_rows[0] never toggled in 8000 functional clocks
   FAIL: 1 failures

The toggle run that chose the list used the check's own stimulus on the RTL,
with a dump and a counter that were not committed.

Hidden cell contacts
--------------------

================================ ======================= ======================= =====================
check                            seed 3 before           seed 3 after            release after
================================ ======================= ======================= =====================
router violations                0                       0                       0
``make pin-cut-vias``            15 of 90,699 (exit 1)   0 of 88,322             0 of 88,075
sign-off, ``--only drc``         FAIL, 30 ``ct.1_b``     FAIL, 1 ``npc.2``       PASS
access probe                     not run                 0 without access        0 without access
================================ ======================= ======================= =====================

The ``npc.2`` marker at (883.87, 28.06) um lies between a ``conb_1`` that the
repair after detailed routing added (``u_channel_delay.u_delay_ram0.u_macro_10872``,
absent from the database before that stage) and an ``o21ai_0``. That repair
now pads ``conb_1`` as the earlier stages do. The fix was not run again on
this RTL.

Routing room and spare access
-----------------------------

``make check-floorplan-final``, worst 20 um bin over the register file:

=========== ================ ================ ================ ================
draw        met1 before      met3 before      met1 after       met3 after
=========== ================ ================ ================ ================
release     22.2%            38.9%            27.4%            44.6%
seed 2      34.9%            **52.9%**        38.8%            45.4%
seed 3      **40.8%**        **60.6%**        35.1%            47.5%
seed 4      not run          not run          31.2%            **50.0%**
=========== ================ ================ ================ ================

Seed 4 was run only to see the margin. Its worst bin, at the foot of segment
43, carries mostly passing traffic (scan enable, a pixel clock net, repair
buffers, an SRAM net), which the region change cannot move. Without the
change, seed 4 stopped at placement, because no read data group's flop stood
within 100 um of ``apb_prdata[6]``.

In global routing the crossing's horizontal overflow went from 16, 284 and
290 tracks to 11, 161 and 346 on the release draw and seeds 2 and 3.

``make access-probe``: the release draw of r31 left ``spare_g01_inv_1/Y``
without access (963 pins in 50 sessions). With the spares locked when their
landings are cut, the release draw and seeds 2 to 4 left no pin without
access (929 to 946 pins in 48 to 50 sessions). Before the lock, 37, 29 and 7
landings lay off their cells at the end of global routing on the three
draws; after it, none.

Not run
-------

No trial ran the whole sign-off, the port paths, the clock report or the
equivalence check, and no trial combined the fixes.
