Design review
=============

Before design work, the plan was read by reviewers who had only the
requirements, the plan and the locked limits, and who worked concrete cases
through it. A second review of the plan added case S1. Each row gives the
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
       of run records r02 to r05. The 45% target stays open at 39.1%,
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
     - kit-update ECO run (not yet written)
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
