Clipped-pixel ECO: from the first insertion to a clean layout
=============================================================

``make eco-clip`` puts the clipped-pixel count and the spare cells into the
kit-update database of release 1.0. The start stage copied the database that
``make eco`` rebuilds at this commit and checked its DEF against release
1.0's SHA-256 (``60b337bb...``): it matched. The changed RTL's synthesis with
the updated kit has 18,967 cells, and the patch that the insertion copies
from it holds 92 registers, 177 gates of their cones and 31 gates that patch
the read data, 300 cells in all. These runs were made while the stages were
written, each on that start at 6 or 8 threads; the layout of the release is
built again from scratch (record r25).

Placement and clocks
--------------------

The first insertion kept the counter on the free-running pixel clock, as the
first RTL patch had it. The synthesis puts only 143 start registers on that
clock, on 14 leaves near the register file, so the counter's registers would
have hung on leaves up to 950 um away. The patch now gives the counter the
pipeline's gated clock, which is open whenever a pixel can leave, and the
counter joined the output registers' own leaves (at most 237 um from a peer
register, no leaf over 28 sinks). The ports see the same count.

The first placement put each new cell at the mean of all start pins that it
reached. Those means fell between the output registers on the east edge and
the register file on the south edge, often on an SRAM, and legalization
moved 231 cells by up to 458 um. The first route of that placement read
slews up to 14.7 ns and a setup slack of -27.6 ns at ss. Each new register
now stands with the rest of its word (the status word's new bits) or, for
the counter, with the output registers, and each gate with the registers and
start pins that it feeds.

Repair
------

========================================================== ============ ================= ================
run                                                        setup at ss  slew misses at ss load misses at ss
========================================================== ============ ================= ================
repair before routing, new nets still without wire          -4.48 ns     259               56
repair on the routed patch's extraction, one round          +0.154 ns    17                8
the same, and a second round at 30% margin                  +0.154 ns    3                 0
both rounds with no repaired wire over 250 um               +0.111 ns    0                 0
========================================================== ============ ================= ================

Repair before routing saw the new nets without wire, so it found nothing to
do. Repair on the extraction of the routed patch buffered the long nets, but
its buffers stood 480 um apart and came out of routing over the slew limit.
The nets from the output registers to the register file run about 1 mm, so
every repaired wire is now held to 250 um. Every start cell and every net
that joins start cells alone is held during repair, and the stage stops if a
start cell changed.

The layout of the last row added 946 instances (3.75% of 25,223), of which
253 are spares: 693 changes without them, 2.75% against 4%. Nothing of the
start was moved, resized or removed. The project's floorplan check passed,
with a final utilization of 40.3% without the spares and 40.6% with them,
and the clock report gave an insertion delay of 3.069 ns and a skew of
0.438 ns at ss.

Sign-off on that layout
-----------------------

The first whole sign-off of the ECO configuration passed timing (setup
+0.119 ns, hold +0.106 ns), DRC, LVS, antennas, routing, the grid and
placement, and failed where it read the netlist. The read-data patch had a
gate and a net both named ``eco_clip_error``, which stopped sign-off's
netlist reader, and with it equivalence, the RTL check, structure, crossings,
frozen, gate simulation, power and IR drop. Its parasitics left 233 nets
partial: the new registers' names had plain brackets, where every
hierarchical name of the start escapes them. One input port, ``apb_paddr[2]``,
met a new gate without its port buffer, because that buffer is a clkbuf.
Each is fixed in the insertion, and a rerun of the parasitics and electrical
checks on a layout with escaped names passed the parasitics and the port
buffers.

That rerun's layout also failed sign-off's slew and load limits on one
repaired net by 9% (1.641 ns, where the project's own extraction read it
under the limit) and setup by 35 ps on a scan hop of 1.2 mm, which the
review's case C1 found. The chains now take the status word's new bits
without a long hop (1505, 1504, 1504 and 1506 flops, longest hop 184 um).

The next whole sign-off passed everything that reads the netlist (equivalence,
the RTL check, structure, crossings, frozen, gate simulation, power and IR
drop) and failed two items. A chain of buf_1 buffers over 1.2 mm from
``clear_status`` missed setup by 33 ps after routing, and 70 clock pins read
over the 150 ps slew limit at tt, on the start leaves that the new registers
had filled to 28 sinks. The repair of the routed layout now runs two rounds
without buf_1 and clkbuf_1, and each group of up to 16 new registers hangs on
a new leaf, a copy of its nearest peer's leaf driver on the same branch (12
new leaves).

Result
------

The layout of the last fixes is the same, byte for byte in its DEF
(SHA-256 ``f29f1527...``), whether ``make eco-clip`` runs at 6 or at 8
threads. Its whole sign-off, recorded in ``runs/signoff.csv``:

::

  SIGNOFF OPEN debayer_engine_clip (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=================================== ===================
figure                              value
=================================== ===================
setup slack at ss, func             +0.119 ns
hold slack, worst                   +0.101 ns
power at the workload, tt           129.62 mW (estimate)
pixel-clock insertion delay at ss   3.069 ns
pixel-clock skew at ss              0.435 ns
largest clock-pin slew at tt        116.2 ps
instances added                     946, 253 of them spares
=================================== ===================

The insertion delay, skew and slew come from the project's clock report.
Record r25 builds this layout again from a clean checkout.
