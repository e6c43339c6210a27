Debayer engine interface
========================

This is what you see at the ports and registers of ``debayer_engine``. The
function behind it is given in the specification.

Ports
-----

============================ ====== ========= =====================================================
port                         dir    clock     description
============================ ====== ========= =====================================================
pix_clk                      in               pixel clock, 82.5 MHz
pix_rst_n                    in     async     pixel domain reset, active low
in_valid                     in     pix_clk   a pixel is on ``in_pixel``
in_pixel[11:0]               in     pix_clk   Bayer sample
in_frame_start               in     pix_clk   with the first pixel of a frame
in_line_end                  in     pix_clk   with the last (512th) pixel of a line
in_frame_end                 in     pix_clk   with the last pixel of a frame
out_valid                    out    pix_clk   a pixel is on ``out_red``, ``out_green``, ``out_blue``
out_red[11:0]                out    pix_clk   red
out_green[11:0]              out    pix_clk   green
out_blue[11:0]               out    pix_clk   blue
out_frame_start              out    pix_clk   with the first output pixel of a frame
out_line_end                 out    pix_clk   with the last (480th) output pixel of a row
out_frame_end                out    pix_clk   with the last output pixel of a frame
apb_pclk                     in               APB clock, up to 50 MHz, asynchronous to pix_clk
apb_presetn                  in     async     APB domain reset, active low
apb_psel, apb_penable        in     apb_pclk  APB3
apb_pwrite                   in     apb_pclk  APB3
apb_paddr[11:0]              in     apb_pclk  byte address, bits 1 and 0 ignored
apb_pwdata[31:0]             in     apb_pclk  APB3
apb_prdata[31:0]             out    apb_pclk  APB3
apb_pready                   out    apb_pclk  APB3, low while the APB domain is in reset or restoring
apb_pslverr                  out    apb_pclk  APB3, see the register map
scan_en                      in               scan shift enable, 0 in functional use
test_mode                    in               bypasses the reset synchronizers, 0 in functional use
scan_in[3:0]                 in               scan chain inputs
scan_out[3:0]                out              scan chain outputs
============================ ====== ========= =====================================================

All outputs are driven from registers. The flags ``in_*`` are taken only
together with ``in_valid``, and ``out_*`` flags are high only with
``out_valid``, except in one clock after a pixel reset asserts (section
Output flags in a pixel reset).

Pixel input
-----------

A line is 512 pixels on 512 consecutive clocks. It starts with an
``in_valid`` that arrives while the engine waits for a line. The engine then
takes the following 511 clocks as the rest of the line, whatever
``in_valid`` does, and ignores the input for the 32 clocks after the line.
Lines therefore come back to back with 32 clocks of blanking or more.

A frame starts with ``in_frame_start`` on the first pixel of a line and ends
with ``in_frame_end`` on its last line. Its height H must be a multiple of 4,
from 8 to 4092 rows. After the frame's last pixel, the engine needs seven line
periods (3808 clocks) before the next ``in_frame_start``, because its last six
output rows are produced from its own line timer in the six line periods that
follow the last row. A 2160-row frame at 60 frames per second leaves about 367
line periods.

The output of row r leaves in the line period in which input row r+6 arrives,
or the corresponding flush line, at a fixed number of clocks behind the same
column of the input. The delay from an input pixel to the output pixel of the
same row and column is therefore at most six line periods plus 64 clocks:
3328 clocks with lines of 544 clocks. It is counted from the rising edge of
``pix_clk`` that takes the input pixel to the edge at which the merger takes
the output pixel of the same row and column. Each output row carries columns 16 to
495 on 480 consecutive clocks.

Input errors
~~~~~~~~~~~~

Each error has a defined outcome and sets a sticky flag in ``STATUS``.

========================================================== ============================================================== ====================
case                                                       outcome                                                        flag
========================================================== ============================================================== ====================
``in_valid`` low inside a line (short line)                the line keeps its 512 clocks, and each missing pixel repeats  ``line_error``
                                                           the last pixel taken
``in_line_end`` not on the 512th pixel, or missing from it ignored: the line still ends after 512 clocks                  ``line_error``
``in_valid`` in the 32 clocks after a line                 dropped with its flags (a long line, or blanking too short)    ``line_error``, and ``frame_error`` if it carries ``in_frame_start`` or ``in_frame_end``
a line with no frame open                                  dropped                                                        ``frame_error``
``in_frame_start`` in a frame (``in_frame_end`` missing)   ignored: the line is the next row of the open frame            ``frame_error``
``in_frame_start`` during the flush                        the whole new frame is dropped, until a frame start arrives    ``frame_error``
                                                           while the engine is idle
``in_frame_start`` not on a line's first pixel             ignored                                                        ``frame_error``
``in_frame_end`` not on a line's last pixel                the frame ends with that line                                  ``frame_error``
a line during the flush                                    dropped                                                        ``frame_error``
H not a multiple of 4, under 8 or over 4092                the frame gives H output rows with their flags, and the values ``height_error``
                                                           of its pixels are not specified
========================================================== ============================================================== ====================

A frame start that comes earlier than 3808 clocks after the last pixel of the
previous frame falls in the flush, so it is dropped with its frame.

Pixel output
------------

``out_valid`` is high for 480 consecutive clocks a row, with no other
handshake. The merger must take every pixel. ``out_frame_start`` marks column
16 of row 0, ``out_line_end`` marks column 495 of every row, and
``out_frame_end`` marks column 495 of row H-1.

Registers
---------

The register file is an APB3 target in the ``apb_pclk`` domain. Accesses take
two clocks, with no wait states, except while ``apb_pready`` is low after an
APB reset. Addresses are byte addresses of 32-bit words.

========= ============= ====== ======= =========================================================
address   name          access reset   fields
========= ============= ====== ======= =========================================================
0x000     CONTROL       rw             [1:0] ``bayer_order`` (0), [2] ``mask_enable`` (1),
                                       [3] ``clear_status`` (0), [4] ``clip_all`` (0),
                                       [5] ``clip_pause`` (0)
0x004     FINE_BAND     rw             [7:0] ``core0`` (2), [15:8] ``gain0`` (24)
0x008     COARSE_BAND   rw             [7:0] ``core1`` (2), [15:8] ``gain1`` (20)
0x00C     MOIRE         rw             [11:0] ``moire_threshold`` (256, signed), [14:12] ``moire_shift`` (4)
0x010     COMMIT        rw             write: [0] 1 requests a commit. read: [0] ``pending``
0x014     STATUS        ro             [15:0] ``frame_count``, [16] ``line_error``,
                                       [17] ``frame_error``, [18] ``height_error``
0x018     CLIP_COUNT    ro             [19:0] ``clip_count``, [27:24] ``clip_frame``,
                                       [28] ``clip_partial``
0x01C     REVISION      ro     0x0500  [7:0] ``minor`` (0), [15:8] ``major`` (5)
========= ============= ====== ======= =========================================================

Unused bits read as zero and ignore writes. A read or write of any other
address, and a write to STATUS, CLIP_COUNT or REVISION, completes with
``apb_pslverr`` high and has no effect.

The table above gives release 5.0. The registers differ between releases as
follows:

======= ======================= ========================= ==========================================
release CONTROL[4] ``clip_all`` CONTROL[5] ``clip_pause`` CLIP_COUNT[28] ``clip_partial``, REVISION
======= ======================= ========================= ==========================================
1.0     reads 0, ignores writes reads 0, ignores writes   no CLIP_COUNT or REVISION (error response)
1.1     reads 0, ignores writes reads 0, ignores writes   CLIP_COUNT[28] reads 0, no REVISION
2.0     reads 0, ignores writes reads 0, ignores writes   ``clip_partial``, no REVISION
3.0     white-clip mode         reads 0, ignores writes   ``clip_partial``, REVISION reads 0x0300
3.1     white-clip mode         clip pause                ``clip_partial``, REVISION reads 0x0301
4.0     white-clip mode         clip pause                ``clip_partial``, REVISION reads 0x0400
5.0     white-clip mode         clip pause                ``clip_partial``, REVISION reads 0x0500
======= ======================= ========================= ==========================================

Release 2.1, which was to add ``clip_all`` to revision 2.0 by a metal fix, was
not made, and the mode ships in revision 3.0.

Revision
~~~~~~~~

REVISION tells software which database it runs on. ``major`` is the revision
of the base layers and changes only with a new base-layer revision. ``minor``
starts at 0 on each base-layer revision, and a metal fix of that revision sets
it to the fix's number, 1 for the first. Each bit of ``minor`` is driven by a
tie cell of its own beside the read data logic, so the fix changes the bit in
metal by taking the read data input from the cell's high output in place of
its low one. A database with ``major`` 3 and ``minor`` 1 therefore holds
revision 3.0's base layers and its first metal fix, which is release 3.1.
Revision 5.0 reads 0x0500.

Parameter sets
~~~~~~~~~~~~~~

The fields of CONTROL, FINE_BAND, COARSE_BAND and MOIRE stand in three banks:

#. The staged bank, which APB writes set and reads return. It accepts every
   write, at any time.
#. The hold bank, which takes the staged bank at a commit.
#. The active bank in the pixel domain, which the pipeline uses. It takes the
   hold bank at the first accepted frame start after the commit, and holds
   its value until the end of that frame's flush.

A write of 1 to ``COMMIT[0]`` while no commit is pending copies the staged
bank into the hold bank and sets ``pending``. ``pending`` stays set until the
pixel domain has taken the hold bank and the handshake has returned to idle,
which is 2 to 4 pixel clocks plus 5 to 10 APB clocks after the frame start. A second commit while
``pending`` is set completes with ``apb_pslverr`` high and has no effect;
writes to the staged bank are still accepted, and a later commit carries
them.

``clear_status`` sets the frame count and the sticky flags to zero on the
third rising edge of ``pix_clk`` after the one that takes the frame start's
pixel, so that frame start is not counted. Until then a STATUS copy can show
that frame start counted. Errors before the frame start and on its first two
pixels are cleared, and errors from its third pixel on stay set. The bit acts
once for each take of a commit that carries it.

STATUS is copied continuously from the pixel domain through a toggle
handshake. It is never more than nine APB clocks plus four pixel clocks old,
and a read returns one consistent copy of all its fields. After an APB reset,
STATUS reads zero until the first copy arrives, at most about three APB
clocks plus four pixel clocks after ``apb_pready`` rises. ``frame_count`` counts accepted frame starts and
wraps at 65536.

Clipped pixels
~~~~~~~~~~~~~~

The engine counts, in each frame, the output pixels with ``out_red``,
``out_green`` or ``out_blue`` at 4095, so that exposure control can read how
much of the last frame clipped. A pixel counts once however many of its
colours are at 4095.

The white-clip mode lets exposure control tell highlights that clip in one
colour from those blown out to white. With
``clip_all`` (CONTROL[4]) at 0 the count is as above: a pixel counts when any
of its colours is at 4095. With ``clip_all`` at 1 a pixel counts only when
``out_red``, ``out_green`` and ``out_blue`` are all at 4095. ``clip_all`` is
part of the parameter set like the other CONTROL fields: it is written to the
staged bank and read back from it at CONTROL[4], taken into the hold bank by
a commit and into the active bank at the first accepted frame start after
the commit, so that every pixel of a frame is counted under one setting. The
APB reset returns the staged bit to 0, and the pixel reset the active bit, as
they do the other fields; the hold bit has no reset, as the other hold bits. The count takes each pixel as it enters the output
registers and registers it on its own, so it counts exactly the pixels that
leave the ports, on the clock they leave, and adds no load to an output. The
count has 20 bits and stops at 0xFFFFF (a frame of 480 by 2160 has 1,036,800
pixels; one of 2185 rows or more can exceed it).

When the last pixel of a frame leaves, the one with ``out_frame_end``, the
frame's count, that pixel included, is captured into ``clip_count`` with the
low four bits of ``frame_count`` into ``clip_frame``, and the count of the
next frame starts at zero. Since a frame's last pixel leaves before the next
frame start is accepted, ``clip_frame`` is the value of
``STATUS.frame_count[3:0]`` while that frame ran. Both fields hold until the
next frame's last pixel.

Release 3.1 added the clip pause by a metal fix, and revision 4.0 holds it in
its base layers with the same behaviour. The pause lets exposure control leave out
frames that it marks, for example while the iris moves. While the active copy
of ``clip_pause`` (CONTROL[5]) is 1, the count takes no pixel. The field is
part of the parameter set like ``clip_all``: it is written to the staged bank
and read back from it at CONTROL[5], taken into the hold bank by a commit and
into the active bank at the first accepted frame start after the commit. A
frame is therefore paused whole or not at all. The APB reset returns the
staged bit to 0, the pixel reset returns the active bit to 0, and the hold
bit has no reset. A paused frame is still captured at its last pixel, as
follows:

================ ===================================================================
field            reads after a paused frame
================ ===================================================================
``clip_count``   0, whatever ``clip_all`` is and however many pixels were at 4095
``clip_frame``   the frame's number, ``STATUS.frame_count[3:0]`` while it ran
``clip_partial`` 1 if the frame was cut short, else 0, as for any frame
================ ===================================================================

The paused frame's capture replaces the last frame's, so CLIP_COUNT then reads
0x0N000000, or 0x1N000000 for a frame cut short, where N is ``clip_frame``. It
reaches the APB side in the STATUS copy within the same bound as any other
capture. A paused frame and a frame with no clipped pixel read the same, so
you tell them apart by ``clip_frame``: the first paused frame is the one
that takes the commit, and CONTROL shows only the staged bit, not the
active one.

``clip_partial`` tells exposure control that the captured frame was cut
short, so that its count covers fewer pixels than a whole frame. A frame is
cut short when, from its accepted frame start to the start of its flush,
``in_frame_end`` arrives with a pixel of a line other than its last, or its
height is in error (H not a multiple of 4, under 8 or over 4092). An
``in_frame_end`` in the 32 clocks after a line is dropped with its pixel and
does not count. The flag is captured with ``clip_count`` and ``clip_frame`` as the
frame's last pixel leaves, so 1 means that the frame counted in
``clip_count`` was cut short, and 0 that it was whole. It holds until the
next frame's last pixel.

=============================================================== ===================================================================
event                                                           CLIP_COUNT
=============================================================== ===================================================================
frame with no clipped pixel                                     ``clip_count`` 0, ``clip_frame`` the frame's number
frame cut short by an early ``in_frame_end`` or a height error  the frame gives its output rows and its ``out_frame_end``, and its
                                                                count is captured as for any other frame, with ``clip_partial`` 1
whole frame after a frame cut short                             captured with ``clip_partial`` 0
frame start dropped (it falls in the flush, or during a frame)  no output and no capture: the fields keep the last frame's values
``clear_status``                                                the three fields read zero from the third rising edge of ``pix_clk``
                                                                after the one that takes the frame start's pixel, as ``frame_count``
                                                                does; that frame is counted whole and captured at its end
pixel reset                                                     the running count and the three fields return to zero; a frame cut off
                                                                by the reset is never captured; the active ``clip_all`` and
                                                                ``clip_pause`` return to 0, so frames after the reset count any
                                                                colour at 4095 until a commit carries a new setting
``clip_all`` changed by a commit between two frames             the frame that the commit's frame start takes is counted whole under
                                                                the new setting, and the frame before it whole under the old one,
                                                                since a frame's last pixel leaves before the next frame start is
                                                                accepted
frame counted with the active ``clip_pause`` at 1               ``clip_count`` 0, ``clip_frame`` the frame's number,
                                                                ``clip_partial`` the frame's flag
``clip_pause`` changed by a commit between two frames           the frame that the commit's frame start takes is paused or counted
                                                                whole under the new setting, and the frame before it under the old
APB reset                                                       CLIP_COUNT reads zero until the first copy arrives, as STATUS does;
                                                                the active ``clip_all`` and ``clip_pause`` keep their values
=============================================================== ===================================================================

CLIP_COUNT is copied with STATUS, in the same toggle handshake and in the
same copy: a read of either returns one whole snapshot of the pixel domain,
never more than nine APB clocks plus four pixel clocks old, and never a count
of one frame with the number of another. The capture is seen at the APB side
at most nine APB clocks plus four pixel clocks after the last pixel leaves.

When requests meet
~~~~~~~~~~~~~~~~~~

=============================================================== ===================================================================
case                                                            outcome
=============================================================== ===================================================================
commit and frame start close together                           a commit whose access ends at least 3 APB clocks plus 4 pixel
                                                                clocks before the frame start's first pixel takes effect at that
                                                                frame; one that ends after it, at the next frame. In between, the
                                                                order is free, and either outcome is one whole set.
second commit while pending                                     refused with ``apb_pslverr``
pixel reset while a commit is pending                           the commit stays pending and takes effect after the reset, but for a
                                                                reset in the last 3 APB clocks of ``pending`` (section Resets)
write to a staged register while a commit is pending            accepted; the pending commit carries the values of its own
                                                                commit
commit with no frames flowing                                   stays pending; the set takes effect at the next frame start
commit that changes ``clip_all`` or ``clip_pause`` close to     as for any commit close to a frame start: the frame is counted whole
a frame start                                                   under the old or the new setting, never partly under each
``clip_all`` and ``clear_status`` in one commit                 the three CLIP_COUNT fields read zero right after the frame start
                                                                that takes the set, and that frame is counted whole under the new
                                                                ``clip_all`` and captured at its end
CONTROL read after a write of ``clip_all`` or ``clip_pause``    returns the staged bits at once, whether or not they have been
                                                                committed or taken
STATUS read while the pixel domain updates it                   returns either the old or the new copy, each whole
CLIP_COUNT read while a frame's count is captured               returns either the last frame's or the new frame's count, each with
                                                                its own ``clip_frame`` and ``clip_partial``
REVISION read at any time                                       0x0300 on revision 3.0, 0x0301 on release 3.1, 0x0400 on
                                                                revision 4.0 and 0x0500 on revision 5.0, from the end of
                                                                the APB reset on, whatever the pixel domain does
two APB accesses                                                APB serializes them
=============================================================== ===================================================================

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset: ``in_*`` is ignored while the pixel domain is in
reset, and ``apb_pready`` is low while the APB domain is in reset.

Pixel reset alone
  Empties the pipeline: the current frame and its flush stop at once, and
  the output stops on the clock (see Output flags in a pixel reset below). The input is dropped until the next frame
  start, which must come on the fourth rising edge of ``pix_clk`` after
  ``pix_rst_n`` rises, or later. The release passes a two-stage synchronizer,
  so a frame start on the first two edges is always ignored with its whole
  frame, and one on the third edge may be. Eight engines whose resets are
  released together therefore all take a frame that keeps this gap. The active bank, the frame count, the sticky flags
  and the clipped-pixel count return to their reset values. APB accesses go on.

  A commit that is pending when ``pix_rst_n`` falls stays pending, even if
  the pixel domain had already taken it, and takes effect at the first frame
  start after the reset that also comes at least 7 APB clocks plus 4 pixel
  clocks after ``pix_rst_n`` falls. An earlier frame start after the reset
  runs either with the reset values or with the committed set, each whole. If
  the reset falls within 4 APB clocks after the edge that takes a frame start,
  the set can be taken at two frame starts after the reset. Each take loads
  the same set, and the set's ``clear_status`` acts at each. ``pending`` then
  clears at most 10 APB clocks plus 4 pixel clocks after the last frame start
  that takes the set, or 13 APB clocks plus 10 pixel clocks after
  ``pix_rst_n`` rises, whichever is later, and so does a commit written during
  the reset or before that bound. The one exception is a reset that falls in
  the last 3 APB clocks before ``pending`` would clear: the pixel domain has
  then finished its side of the handshake, and the set can be lost with the
  rest of the active bank. A read of COMMIT that starts at least 3
  APB clocks after ``pix_rst_n`` falls tells you which case holds, since it
  returns 1 only for a commit that takes effect after the reset.

APB reset alone
  Drops a pending commit request and leaves the pixel pipeline running on its
  active bank. The active ``clip_pause`` therefore stays as it was, while
  CONTROL[5] reads 0, and a commit is needed to resume the count. If the pixel domain sees a frame start within three pixel
  clocks of the reset's assertion, it can still take the hold bank, which is
  the whole set of the dropped commit. After the reset ends, the staged bank
  is loaded with its reset values once the handshake reads idle, and
  ``apb_pready`` stays low until then. That takes at most 10 APB clocks plus
  4 pixel clocks, and while the pixel domain is in reset at most 8 APB clocks,
  whether or not ``pix_clk`` runs. An access that starts in the first clock after the reset ends is
  stretched until ``apb_pready`` rises and then completes normally.

Output flags in a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four flags ``out_valid``, ``out_frame_start``, ``out_line_end`` and
``out_frame_end`` are cleared on the clock, not by the reset net, so that
their registers meet the port timing. ``pix_clk`` must run while
``pix_rst_n`` is low, for at least two rising edges.

=========================================== ===========================================================
time after ``pix_rst_n`` falls              flags
=========================================== ===========================================================
until the first rising edge of ``pix_clk``  the values from before the reset
from the first to the second rising edge    not specified: each flag can be high or low, and
                                            ``out_frame_start``, ``out_line_end`` and ``out_frame_end``
                                            can be high without ``out_valid``
from the second rising edge on              low, for as long as the reset lasts
after ``pix_rst_n`` rises                   low until the first output row of the first frame that the
                                            engine takes after the reset
=========================================== ===========================================================

At power-up the flags are unknown until the second rising edge of
``pix_clk`` with ``pix_rst_n`` low. If ``pix_clk`` stops while the reset is
asserted, the flags keep their values until it runs again. The pixel
outputs ``out_red``, ``out_green`` and ``out_blue`` are not specified while
``out_valid`` is low.

A merger that is reset with the engines needs nothing more. One that keeps
running must not take ``out_*`` at the second rising edge of ``pix_clk``
after ``pix_rst_n`` falls. A two-stage synchronizer of ``pix_rst_n`` tells
it too late, so qualify ``out_*`` with a copy of ``pix_rst_n`` that asserts
asynchronously, as a reset synchronizer's output does. Releases up to 3.1
cleared the flags at once as ``pix_rst_n`` fell.

The hold bank and the STATUS holding register have no reset, so that a reset
never changes data that the other domain may be sampling. The fields of
STATUS and CLIP_COUNT clear together on one rising edge of ``pix_clk``, the
second after a pixel reset asserts, and the holding register copies zero from
that edge until the reset ends. A copy taken as a pixel reset asserts is
therefore either the whole copy from before the reset or zero, and reads
after the reset return zero until the pixel domain counts a frame or flags an
error.
