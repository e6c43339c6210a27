Revision 5.0: commit through a pixel reset, scan enable timing, SRAM input slew
===============================================================================

Revision 5.0 mends three faults of revision 4.0 and lays the block out anew.
This record gives the causes, the trials that decided the register file's
change and the flow's, and the release run with the draws of seeds 2 and 3.

Commit lost in a pixel reset
----------------------------

On revision 4.0 a pixel reset that asserts after the APB domain has seen the
take's acknowledge clears the active bank and ``commit_ack``. The request is
already down, so no frame start after the reset takes the hold bank, and
``pending`` clears when the acknowledge's fall arrives. The testbench's
sweep (``reset_sweep``, run on the 4.0 register file) shows it:

.. code-block:: text

   MISS handshake take/kept: apb_pclk 36.364 ns, reset 90.9 ns after the frame start's edge for 145.5 ns:
   the frame after the reset took the reset values, though the reset fell more than 3 APB clocks before
   pending clears

The first change marked each pixel reset until the APB domain's echo
returned, raised the request again while the mark was seen and ``pending``
set, and held ``pending`` two clocks beyond the acknowledge. It passed the
bench, but ``make handshake-proofs``, written next with synchronizers that
may take a change one clock late, failed it twice:

===================================== ===================================================================
counterexample                        cause, and what was changed
===================================== ===================================================================
a reset during the last one's echo    the mark, set again by the new reset, read low one clock later,
                                      before an acknowledge from before the reset had left the APB
                                      domain, which then ended the handshake and lost the set. The
                                      request is now held two APB clocks after the mark falls
a reset just after a take             the take's acknowledge reached the APB domain ahead of the mark,
                                      so the request fell and rose again, and the pixel domain took the
                                      set at two frame starts. A parity bit of the hold bank to answer
                                      the second request without a take was tried and removed: a commit
                                      that an APB reset drops moves the parity, and the bench's
                                      ``apb_reset`` and ``clip_modes`` then lost the next commit. The two
                                      takes load the same set, so the interface now allows them
===================================== ===================================================================

With the two clocks after the mark, the proof passes with ``pending`` one
clock beyond the acknowledge, given at least one pixel edge in each APB
period, and fails without it (a commit accepted while the pixel domain still
sees the old request). The second clock was taken out. The proof's
properties and mutants are in the specification, section Commit through a
pixel reset.

================================= ===================== =====================
figure                            revision 4.0          revision 5.0
================================= ===================== =====================
sweep: resets that lost a kept    15 reads, 14 frames   0
commit (41 trials)
sweep: kept up to, 20 ns APB      n/a                   107.6 ns, lost from
                                                        119.7 ns (must keep
                                                        before 114.9 ns)
handshake proofs                  not run               design PASS, 4 mutants
                                                        FAIL
hand mutants                      76 caught             85 caught, 4 survive as
                                                        listed
================================= ===================== =====================

Constraints
-----------

Mode ``shift`` held ``scan_en`` at 1, so no sign-off mode timed its tree.
Mode ``shift`` now leaves it free: ``make check-constraints`` on the placed
design times 6038 scan enables, 15 clock gate test enables and 4
``scan_out`` ports from it for setup and hold, where release 4.0's SDC timed
none (``make check-constraints-bad``). The SRAM Liberty limits the address
and mask pins to 0.04 ns and the other inputs not at all, and sign-off waived
the first to the SDC's 1.5 ns. ``set_max_transition`` takes no pins (OpenSTA,
STA-0100), so the flow's run-time copy of the Liberty, which sign-off now
reads as well, gives all 511 SRAM signal inputs 0.5 ns. At placement 181 of
the 315 inputs without a limit were over 0.5 ns, up to 0.99 ns on
``u_bayer_ram1.u_macro/din0[23]``.

Flow
----

The first placement of the revision 5.0 RTL stopped in the spare step:
``u_register_file.status_copy[10]`` had no read data group's flop within
100 um. A group covered registers within 80 um of its point, and its flop
may stand 20 um from the point and 5 um beyond its register, so the cover is
now 70 um.

The first layout's port paths read up to 1.007 ns at ss
(``out_frame_start``), against 0.943 to 0.956 ns for 4.0's flags, because
legalization left the register between its port buffer and the pin and its
net took 5.7 fF of wire against 4.0's 0.8 fF. Two changes followed: the scan
buffer moved from the register's net to the port's net, and the port buffer
is set beside its register on the pin's side before legalization. The worst
port path went from 1.002 to 0.971 ns on that layout. Moving the registers
beside their buffers with every other cell held left the mean distance at
12.1 um before and after, and was left out. A leaf of their own for the
output registers was tried once, on a draw whose tree read 0.702 ns of skew
at ss, and left out, since the wire and not the clock slew was the cause;
a draw of seed 2 without it read 0.734 ns, so the skew came from the
placement and not from the leaf.

Draws
-----

The three draws of commit ``0f08ed7``, each a ``make signoff NUM_CORES=4
SIGNOFF_JOBS=3`` of a clean clone with ``build/`` empty and the locked limits
beside it, side by side: the release draw (``SIGNOFF_ARGS=--record``) and
seeds 2 and 3 (``PLACEMENT_SEED=N
SIGNOFF_CONFIG=signoff/debayer_engine_seedN.toml SIGNOFF_ARGS=--record``).
Each gave SIGNOFF OPEN on the die area alone, 28 groups passed, and own
steps 23 passed, 0 failed.

.. code-block:: text

   SIGNOFF OPEN debayer_engine (not signed off): 28 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults, record
   23 passed, 0 failed

================================ ================= ================= =================
figure                           release           seed 2            seed 3
================================ ================= ================= =================
setup at ss, hold at ff (ns)     +0.395, +0.141    +0.544, +0.135    +0.648, +0.144
clock at ss: insertion, skew     3.123, 0.543 ns   3.039, 0.433 ns   3.065, 0.413 ns
port paths at ss: in, out, flags 0.727, 0.965,     0.767, 0.951,     0.681, 0.974,
                                 0.934-0.948 ns    0.931-0.947 ns    0.945-0.957 ns
routing room met1 / met3, worst  25.2 / 45.4%      21.5 / 47.4%      25.8 / 41.8%
static IR drop (estimate)        0.67%             0.74%             0.69%
power at ss (estimate)           130.2 mW          129.4 mW          130.2 mW
scan_en settling in mode shift   6.55 ns           6.33 ns           7.57 ns
utilization, with spares         40.3%, 40.7%      40.9%, 41.3%      40.7%, 41.1%
access probe, pin-cut-vias       0 missing, 0      0 missing, 0      0 missing, 0
scan chain flops                 1509 to 1510      1509 to 1510      1509 to 1510
routed equivalence               EQUIVALENT        EQUIVALENT        EQUIVALENT
================================ ================= ================= =================

At tt and ff the release draw's clock reads 1.710 ns of insertion, 1.555 ns
mean and 0.293 ns skew, and 1.133, 1.018 and 0.197 ns. Its ports leave at
most 3.406 ns after the clock at ss (``out_green[10]``), 0.135 ns earlier
than 4.0's latest (``runs/r37_port_table.txt``). The draws of the first
revision 5.0 register file (commit ``e0e5b63``) passed every own check on
the release draw and missed the routing room on seed 2 (met3 51.0% in the
bin at y 260 to 280 um) and the clock skew on a seed 2 draw of the commit
before (0.734 ns); the commits after them changed the RTL and the
constraints, and the figures above are the final draws'.

A second sign-off of the release draw's database (``make signoff-run
SIGNOFF_JOBS=10`` in the same clone, without ``--record``) compared it with
the recorded figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN debayer_engine (not signed off): 29 passed; open: goals; not applicable: frozen,
   rebuilt, levels, faults

Not run: a timed gate-level run of the handshake or the flags, and the
pixel-side retake of review case R5-2.
