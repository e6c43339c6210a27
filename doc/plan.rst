Debayer engine specification
============================

The debayer engine turns a stripe of 12-bit Bayer pixels into 12-bit RGB at one
pixel per pixel clock. Eight engines run side by side in a camera's debayer
processor. Each takes a stripe of 512 pixels, which holds 480 pixels of its own
and a 16-pixel apron on each side, so eight stripes cover a 3840-pixel line.
The engine is one flat hardened block, ``debayer_engine``, in sky130hd with nine
SRAM macros. The ports, registers and error behaviour are given in the
interface description. This document gives the function, bit-exact, the line
schedule, the memories, the clocks and the floorplan.

Processing
----------

A frame has ``H`` rows of 512 pixels. Rows are numbered from 0 at the frame
start and columns from 0 at the west edge of the stripe. The output holds
columns 16 to 495 of every row. The processing steps are:

#. A 5x5 window of Bayer samples around each pixel.
#. Demosaic: green along the direction of the lowest gradient with a Laplacian
   correction, then red and blue from color differences.
#. Conversion to Y (12 bits), Cb and Cr (10 bits, signed).
#. A moire mask of 4 bits for every pixel.
#. A two-level Laplacian pyramid of Y.
#. Reconstruction: each detail band is cored, scaled and attenuated by the mask,
   the bands are added coarse to fine, and the result is converted back to RGB
   and clamped.

All arithmetic is on integers. ``a >> n`` is an arithmetic shift, that is
floor division by 2^n, also for negative values. ``clamp(v, lo, hi)`` limits v
to the range. Every figure below is exact, and the reference model in
``model/`` computes it the same way.

Window and borders
~~~~~~~~~~~~~~~~~~

``W[i][j]`` is the sample at row ``r+i`` and column ``c+j`` for ``i`` and ``j``
from -2 to 2, around the center pixel at row r and column c. Rows outside the
frame are mirrored about the first and last rows, so that the Bayer pattern
holds: row -1 is row 1, row -2 is row 2, row H is row H-2 and row H+1 is row
H-3. Columns outside the stripe are not specified. No output column depends on
them: input columns 0 to 10 and 502 to 511 never reach the output, which the
reference model's self-check shows.

The color of a sample follows from the parities of its row and column and the
``bayer_order`` field (``R`` at even row and even column for order 0):

===== ======= ============= ============= ============
order pattern even row,     even row,     odd row,
              even column   odd column    odd column
===== ======= ============= ============= ============
0     RGGB    R             G             B
1     GRBG    G             R             G
2     GBRG    G             B             G
3     BGGR    B             G             R
===== ======= ============= ============= ============

In every order, the two samples of a 2x2 quad that are not green lie on one
diagonal, and a green sample on a row with red is called Gr, a green on a row
with blue Gb.

Gradients
~~~~~~~~~

The sizing parameter ``EDGE_DIRECTIONS`` (D, from 2 to 8, set to 8) selects the
first D of the following directions. Each gradient is a sum of five absolute
differences.

Directions 0 to 3 use pairs of samples of one color, two apart:

=== ========= ==================================================================================
d   angle     pairs
=== ========= ==================================================================================
0   0         (0,-2)(0,0); (0,0)(0,2); (0,-1)(0,1); (-1,-1)(-1,1); (1,-1)(1,1)
1   90        (-2,0)(0,0); (0,0)(2,0); (-1,0)(1,0); (-1,-1)(1,-1); (-1,1)(1,1)
2   45        (2,-2)(0,0); (0,0)(-2,2); (1,-1)(-1,1); (2,0)(0,2); (0,-2)(-2,0)
3   135       (-2,-2)(0,0); (0,0)(2,2); (-1,-1)(1,1); (-2,0)(0,2); (0,-2)(2,0)
=== ========= ==================================================================================

where ``(i,j)(k,l)`` stands for ``|W[i][j] - W[k][l]|``.

Directions 4 to 7 lie between those and have no pairs of one color inside the
window. They use the sums of 2x2 quads, ``S[i][j] = W[i][j] + W[i][j+1] +
W[i+1][j] + W[i+1][j+1]`` for i and j from -2 to 1, which hold one red, two
green and one blue sample wherever they stand. The gradient is the sum of five
differences of quad sums, shifted right by 2:

=== ========= ==================================================================================
d   angle     pairs of quad sums
=== ========= ==================================================================================
4   26.6      (-1,-2)(-2,0); (0,-2)(-1,0); (1,-2)(0,0); (0,-1)(-1,1); (1,-1)(0,1)
5   63.4      (0,-2)(-2,-1); (1,-2)(-1,-1); (0,-1)(-2,0); (1,-1)(-1,0); (1,0)(-1,1)
6   116.6     (-2,-2)(0,-1); (-1,-2)(1,-1); (-2,-1)(0,0); (-1,-1)(1,0); (-2,0)(0,1)
7   153.4     (-2,-2)(-1,0); (-1,-2)(0,0); (0,-2)(1,0); (-2,-1)(-1,1); (-1,-1)(0,1)
=== ========= ==================================================================================

Gradients are 15-bit unsigned values. ``dmin`` is the direction of the
smallest of the D gradients, and on a tie the lower direction wins. The green estimator follows from ``dmin``:
horizontal for directions 0, 4 and 7, vertical for 1, 5 and 6, and the average
of all four neighbours for 2 and 3.

Demosaic
~~~~~~~~

Green at the center, ``G0``:

- At a green site, ``G0 = W[0][0]``.
- At a red or blue site, with ``X = W[0][0]``:

  - horizontal: ``GH = (2*(W[0][-1] + W[0][1]) + 2*X - W[0][-2] - W[0][2]) >> 2``
  - vertical: ``GV = (2*(W[-1][0] + W[1][0]) + 2*X - W[-2][0] - W[2][0]) >> 2``
  - average: ``GA = (2*(W[-1][0] + W[1][0] + W[0][-1] + W[0][1]) + 4*X - W[-2][0] - W[2][0] - W[0][-2] - W[0][2]) >> 3``

  ``G0 = clamp(G, 0, 4095)`` for the estimator that ``dmin`` selects.

Green at a neighbour that is not a green site is taken bilinearly, as the sum
of its four neighbours: ``N(i,j) = W[i-1][j] + W[i+1][j] + W[i][j-1] +
W[i][j+1]`` (four times the green value). Red and blue then follow from the
color differences of their nearest sites:

- At a red site, ``R = X`` and
  ``B = G0 + ((4*(W[-1][-1] + W[-1][1] + W[1][-1] + W[1][1]) - N(-1,-1) - N(-1,1) - N(1,-1) - N(1,1)) >> 4)``.
- At a blue site, ``B = X`` and R is formed the same way from the diagonals.
- At a Gr site, ``R = G0 + ((4*(W[0][-1] + W[0][1]) - N(0,-1) - N(0,1)) >> 3)`` and
  ``B = G0 + ((4*(W[-1][0] + W[1][0]) - N(-1,0) - N(1,0)) >> 3)``.
- At a Gb site, red and blue change places: red comes from the vertical
  neighbours and blue from the horizontal ones.

R, G and B are then clamped to 0 to 4095. In a flat field every formula is
exact, so a field of R 3000, G 1000 and B 500 comes out unchanged on every
row, the mirrored first and last two rows included.

Color conversion
~~~~~~~~~~~~~~~~

The coefficients are those of ITU-R BT.709, scaled to 8 fractional bits::

    Y  = (54*R + 183*G + 19*B + 128) >> 8
    Cb = clamp((138*(B - Y) + 512) >> 10, -512, 511)
    Cr = clamp((163*(R - Y) + 512) >> 10, -512, 511)

Y has 12 bits and Cb and Cr are 10-bit two's complement values. One step of
Cb is 1024/138, about 7.4 codes of B - Y, and one step of Cr is 1024/163,
about 6.3 codes of R - Y.

Moire mask
~~~~~~~~~~

The detector scores each pixel from the same window. Each 2x2 quad with its
upper left sample at ``(i,j)`` has the modulation ``M(i,j) = W[i][j] +
W[i+1][j+1] - W[i][j+1] - W[i+1][j]``. In a flat field of any color the
modulation is the same in every quad but for its sign, which alternates from
one quad to the next, so the sums of neighbouring quads cancel. They do not
cancel where the color changes within a few pixels, which is what a pattern
near the sampling frequency folds into. Chroma energy is taken over the four
quads that hold the center::

    E = |M(-1,-1) + M(-1,0)| + |M(0,-1) + M(0,0)| + |M(-1,-1) + M(0,-1)| + |M(-1,0) + M(0,0)|

E is a 16-bit value, and zero in a flat field of any color. Note that a
one-pixel gray checkerboard is sampled exactly like a flat colored field, so
no detector that works on the raw samples can tell the two apart. Gradient
disagreement is high when no direction stands out: the smallest gradient is
then large and close to the largest. The detector ranks only the same-color
directions 0 to 3 (or the first D, where D is under 4), into ``smin`` and
``smax``, because the quad sums of directions 4 to 7 cancel the very pattern
near the sampling frequency that it looks for. With all eight directions the
score of every textured area fell below that of a flat field. The score and
the mask are::

    score = (E >> 2) + smin - (smax - smin)
    mask  = clamp((score - moire_threshold) >> moire_shift, 0, 15)

``score`` is a signed 17-bit value. ``moire_threshold`` (12 bits, two's
complement, so that a negative threshold raises the mask wherever the
gradients are not strongly directed) and ``moire_shift`` (3 bits) are register
fields.

Luma pyramid
~~~~~~~~~~~~

``Y0`` is the full-resolution luma. The half-resolution level ``Y1`` has
``H/2`` rows of 256 samples and the quarter level ``Y2`` has ``H/4`` rows of
128 samples. Each REDUCE applies the kernel (1, 2, 1) in both directions,
centered on the even rows and columns of the level below::

    Y1[k][m] = (sum over a, b in -1..1 of w[a]*w[b]*Y0[2k+a][2m+b] + 8) >> 4,  w = (1, 2, 1)
    Y2[q][n] = the same on Y1

At the top of the frame, ``Y0[-1]`` is ``Y0[1]`` and ``Y1[-1]`` is ``Y1[1]``.
Because H is a multiple of 4, neither level needs a row below the frame.

EXPAND doubles a level with bilinear interpolation. It is kept in units of a
quarter of the lower level's step, so that it is linear and exact. For a
half-resolution field ``A``, the full-resolution ``E4(A)`` at row y and column
x, with ``k = y >> 1`` and ``m = x >> 1``, is:

- the row value ``V[m'] = 2*A[k][m']`` for even y and ``A[k][m'] + A[k+1][m']``
  for odd y,
- ``E4(A)[y][x] = 2*V[m]`` for even x and ``V[m] + V[m+1]`` for odd x.

The row ``A[k+1]`` below the last half row is mirrored, ``A[H/2]`` is
``A[H/2-2]``.

The quarter-to-half EXPAND, which gives the coarse band ``C1`` in quarter
steps, differs in its odd rows. An odd half row 2q+1 lies between quarter rows
q and q+1, and quarter row q+1 is complete only when luma row 4q+7 has been
produced, two rows later than the schedule allows (see the line schedule).
The odd half rows are therefore predicted by linear extrapolation from the two
newest quarter rows:

- the row value ``U[n] = 2*Y2[q][n]`` for half row ``h = 2q`` and
  ``3*Y2[q][n] - Y2[q-1][n]`` for ``h = 2q+1``, with ``Y2[-1]`` taken as
  ``Y2[0]``,
- ``C1[h][m] = 2*U[n]`` for even ``m = 2n`` and ``U[n] + U[n+1]`` for odd
  ``m = 2n+1``.

The prediction is not limited. It is exact on a vertical ramp. On a
horizontal step of height S between quarter rows q-1 and q it overshoots by
S/2 in half row 2q+1, where a centered interpolation would give the step's
full height. The detail band below is formed against the same prediction, so
the pyramid still reconstructs exactly at unity gains. Where the bands are
attenuated, the overshoot reaches the output. With the mask at 15, a
sixteenth of each band remains, and an ideal step between quarter rows
overshoots by up to S/2 on full row 4q+2, which copies the predicted half
row, and by S/4 on rows 4q+1 and 4q+3. On the ``step`` test case (S = 480
codes, gains 32 and 8) the model gives an overshoot of 135 codes, or 0.28 S.
At the frame's top and bottom the mirrored rows add their own error: on the
``ramp`` case (8 codes a row) the first eight rows are off by up to 9 codes
and the last row by 15 codes of luma.
A centered interpolation would need luma row r+6 for output rows with r mod 4
= 1. A lagged interpolation, which would also fit, moves the coarse band by
two rows and makes horizontal edges jog at every mask boundary.

The half-resolution detail band, in quarter steps, is ``L1 = 4*Y1 - C1``, a
16-bit signed value.

Reconstruction
~~~~~~~~~~~~~~

Each band is cored and scaled by its own register fields, core ``t`` (8 bits)
and gain ``g`` (8 bits, 16 is unity), in its own units ``u`` (4 for L1 and 16
for L0)::

    f(L, t, g, u) = (sign(L) * max(|L| - t*u, 0) * g) >> 4

The mask attenuates a band B as ``a(B) = (B * (16 - m)) >> 4``, where m is the
pixel's mask, or 0 when ``mask_enable`` is clear. At full resolution, in
sixteenths of a luma step::

    base = E4(C1)
    B1   = a(E4(f(L1, core1, gain1, 4)))
    L0   = 16*Y0 - E4(C1 + L1)
    B0   = a(f(L0, core0, gain0, 16))
    Yr   = clamp((base + B1 + B0 + 8) >> 4, 0, 4095)

Because ``C1 + L1`` equals ``4*Y1``, ``Yr`` equals ``Y0`` exactly when both
gains are 16, both cores are 0 and the mask is off.

The output color comes from ``Yr`` and the pixel's own Cb and Cr, with the
inverse BT.709 matrix, then clamped to 0 to 4095::

    R = Yr + ((1613*Cr + 128) >> 8)
    G = Yr - ((479*Cr + 192*Cb + 128) >> 8)
    B = Yr + ((1900*Cb + 128) >> 8)

The round trip through Cb and Cr is not exact, since Cb and Cr have 10 bits. A
flat field of R 3000, G 1000 and B 500 gives Y 1385, Cb -119 and Cr 257, and
comes out as R 3004, G 993 and B 502 at unity gains with the mask off. The
testbench checks flat fields against these figures, which follow from the
formulas alone.

Line schedule
-------------

The engine works line by line. Line n is the period in which input row n
arrives, and in which a fixed schedule of rows is processed:

- the window centers on row n-2, which the demosaic, the detector and the
  conversion turn into Y0, Cb, Cr and the mask of row n-2,
- the reconstruction produces output row n-6.

The latency is therefore six line periods plus the pipeline, within the 64
clocks of the latency limit (3328 clocks with lines of 544 clocks). Output row
r needs the coarse band of its rows, and that is complete only once luma row
r+4 exists. Luma row r+4 is produced in line r+6, the same line as the output
row, so the reconstruction takes the newest detail pair straight from the
pyramid, a fixed number of clocks behind it in the same line.

For one group of four rows (p counts the groups, ``r = 4p + j``):

===== ============ ============== =================== ======================== ==================
line  luma row     half row       quarter row and     output row and its       newest luma row
      produced     produced       detail pair         half rows and quarter    that it needs
                                  produced            rows
===== ============ ============== =================== ======================== ==================
4p+5  4p+3         2p+1           Y2[p], pair p       4p-1: 2p-1, 2p; p-2..p   4p+3 (r+4)
4p+6  4p+4         none           none                4p: 2p; p                4p+3 (r+3)
4p+7  4p+5         2p+2           none                4p+1: 2p, 2p+1; p-1, p   4p+3 (r+2)
4p+8  4p+6         none           none                4p+2: 2p+1; p-1, p       4p+3 (r+1)
===== ============ ============== =================== ======================== ==================

Output row 4p+3 falls in line 4p+9, which is the first line of the next group.
With a centered EXPAND it would need quarter row p+1 for half row 2p+2 and
quarter rows p and p+1 for half row 2p+1, and it would need luma row 4p+7, the
row of line 4p+9 itself, for half row 2p+2. The odd half rows, predicted from
quarter rows p and p-1, need no quarter row beyond p.

Horizontal look-ahead is the one constraint within a line. Quarter column n
needs luma column 4n+3, and the coarse band at full column x needs half
column ``(x >> 1) + 1``. The reconstruction therefore runs a fixed number of
clocks behind the window. Of the 64 clocks, the pipeline uses 47:

========================================================= ======
stage                                                     clocks
========================================================= ======
input register and line framing                           2
memory read and window look-ahead (two columns)           5
demosaic                                                  7
color conversion                                          5
pyramid look-ahead, delay registers and reconstruction    27
output register                                           1
========================================================= ======

The testbench checks the bound on every output pixel.

At a frame's end the engine produces its last six output rows from its own
line timer, in lines H to H+5, at the input's cadence of 544 clocks a line.
In lines H and H+1 the window takes its bottom rows by mirroring. The flush
lasts seven line periods (3808 clocks) from the frame's last pixel, and a
frame start before its end is dropped, so the interface requires at least that
gap between a frame's last pixel and the next frame start. A 2160-line frame at 60 frames per second
leaves about 367 line periods.

Memories
--------

Every memory is a sky130 1RW+1R macro behind a wrapper, ``sram_512x32`` or
``sram_256x32``. Port 0 writes and port 1 reads. The read data, which the
macro launches after the falling edge, is registered at once in the wrapper,
two clocks after the address is presented. Every memory is a circular store
in which a word is read before it is overwritten in the same line. The
reconstruction takes the words it needs from the same reads, through
registers that delay them to its own column, and takes a detail pair written
in the same line straight from the register that writes it.

The reconstruction needs no quarter row. Because ``C1 = 4*Y1 - L1``, it
forms both the coarse band and ``C1 + L1 = 4*Y1`` from the half rows that
the second REDUCE reads anyway and from the detail pair. The quarter rows are
read only to form the detail pair.

The table gives each memory's word, its slots and the clock, counted from the
clock on which the front bus carries column c (half column m with bus column
2m, quarter column n with bus column 4n), at which the read and the write
address are presented.

======================= ============== =================================================================== ========= =========
memory                  word           contents                                                            read      write
======================= ============== =================================================================== ========= =========
u_bayer_ram0            column c       [15:0] slot 0, [31:16] slot 1                                       see below see below
u_bayer_ram1            column c       [15:0] slot 2, [31:16] slot 3
u_luma_ram              column c       [11:0] Y0 of the even row, [23:12] of the odd row                   c+1       c+4
u_pyramid_ram           0 to 255       [11:0] Y1 of the even half row, [23:12] of the odd half row         2m+4      2m+7
u_pyramid_ram           256 to 383     [11:0] Y2 of the even quarter row, [23:12] of the odd quarter row   4n+7      4n+12
u_detail_ram            half column m  [15:0] L1 of half row 2p, [31:16] of half row 2p+1                  2m+13     2m+15
u_delay_ram0 to 3       column c       [11:0] Y, [21:12] Cb, [31:22] Cr of row r, in memory r mod 4        c+1       c+3
======================= ============== =================================================================== ========= =========

The luma and pyramid words hold two 12-bit slots that share a byte, so each
write is a whole word, with the other slot written back from the read. In line
n, the luma memory takes Y0 of row n-2, and in odd lines the first REDUCE reads
rows n-4 and n-3 from it. The second REDUCE and the detail pair are formed in
line 4p+5, which reads Y1 of half rows 2p-1 and 2p and Y2 of quarter row p-1,
writes Y1 of half row 2p+1, Y2 of quarter row p and detail pair p. Line 4p+7
writes Y1 of half row 2p+2. The reconstruction reads the half rows and the
detail pair of its output row in every line from 6 on.

A Bayer slot holds one input row, row n in slot n mod 4, as 12 pixel bits and
in bits 15 to 12 the moire mask of row n-2. The mask byte also holds pixel
bits 11 to 8, so the write of row n waits for the window and detector
latency, and pixel and mask go into the slot in one write. The mask of row r
comes back out when its slot is read as the oldest row, in line r+6, which is
the line of output row r. In lines H and H+1 the window writes its mirrored
incoming row with the mask, so that the last two masks also reach the output.

The Bayer memories are read at the window's column and written 13 clocks
later, when the mask of row n-2 is ready. Only one delay memory is active in
each line, since row r is written in line r+2 and read in line r+6, both from
memory r mod 4.

Unused bits of a word are written as zero.

Clocks and resets
-----------------

========== ============ =========================== ===========================
SDC clock  port         functional mode ``func``    scan shift mode ``shift``
========== ============ =========================== ===========================
pix_clk    pix_clk      12.121 ns (82.5 MHz)        40 ns
apb_clk    apb_pclk     20 ns, asynchronous         40 ns, in phase with pix_clk
========== ============ =========================== ===========================

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
``test_mode`` and both resets at 1 and leaves ``scan_en`` free, so that it
times ``scan_en`` from its 8 ns input delay to every scan flop's scan enable,
every clock gate's test enable and the ``scan_out`` gates. It also times the
functional paths and the crossings at 40 ns with both clocks in phase, as the
capture clock of a scan test takes them.

Each domain has its own asynchronous reset, asserted at once and released
through a two-stage synchronizer. In ``test_mode`` the synchronizers are
bypassed, so that the tester controls the resets. The register file is the
only logic in the APB domain. The active parameter set, the frame control and
the whole pipeline are in the pixel domain.

Clock gates (``clock_gate``, an sdlclkp cell with its test enable on
``scan_en``) stop the staged registers between APB writes, the active
registers between commits, the half- and quarter-resolution stages of the
pyramid and the reconstruction's even and odd half-resolution sums on the
clocks and lines in which they have no sample, and the whole pipeline while
no frame is in progress or flushing.

The fields that STATUS and CLIP_COUNT report have no reset pin: the frame
count, the three sticky flags, the running clip count, ``clip_count``,
``clip_frame`` and ``clip_partial``. They clear synchronously while
``pix_clear_n`` is low, a register that copies the synchronized pixel reset on
every ``pix_clk`` edge, and the STATUS holding register copies zero while it
is low. On asynchronous clears the fields would sit on several buffered
reset nets, and a holding register load on the clock at which the reset
asserts could catch some of them cleared and others not. With the copy, every
field clears on the second edge after the reset asserts, and the copy on the
first edge takes them all before any has moved. Their inputs are already in
reset on that first edge, so they may take a mixed value there, which is
never copied.

``pix_clear_n`` rises one clock after the synchronized reset, before any
field can change, because the input port is registered behind that reset and
its first event reaches the counters a clock later. The pipeline clock gate
is open for the whole reset, because its enable takes a flop that the reset
sets, so the clip counter's clock runs while it clears. The ``pix_clear_n``
flop samples the reset's asynchronous assertion. A metastable sample has the
rest of the clock period, less the delay of its fan-out, to resolve before
any register uses it.

Clipped-pixel count
-------------------

Since release 1.1 the engine counts, for exposure control, the output pixels
of each frame that have a colour at 4095, and gives the count of the last
frame in CLIP_COUNT (the interface description, section Registers). Release
1.1 took the pixels from the output registers, which loaded the ports' paths.
In revision 2.0 ``u_clip_counter`` takes the values that enter the output
registers, the reconstruction's clamp results and the next ``out_valid`` and
``out_frame_end``, and registers a pixel's class (clipped, last pixel) on its
own. The two registers take the pipeline clock and the values of the output
registers, so they hold exactly what the ports show, the count is captured
on the same clock as before, and every output register drives its port
alone. The count has 20 bits and holds at 0xFFFFF. When the pixel
with ``out_frame_end`` leaves, the total, that pixel included, and
``frame_count[3:0]`` are captured, and the running count restarts at zero on
the same clock. A status clear empties the captured fields and leaves the
running count alone. A frame's last output pixel leaves six line periods after its last
input line, and the next frame start is taken no earlier than 3808 clocks
(seven line periods) after that line (the interface description, section
Pixel input), so the captured ``frame_count`` is the frame's own number.

The counter takes the pipeline's gated clock. The gate is open from the
clock after a frame start is accepted until 128 clocks after the last flush
column, which covers every output pixel and every ``clear_status`` pulse,
and the counter's registers then hang on the output registers' own leaves of
the tree. The captured fields reach the APB domain in the STATUS copy, whose
holding register and copy grow from 19 to 44 bits with the cut-short flag.
The copy is one register loaded on one clock from one holding register, so a
read never mixes the fields of two frames, and a pixel reset clears them all
on one edge (section Clocks and resets).

Cut-short flag
--------------

Revision 2.0 has ``clip_partial`` at bit 28 of CLIP_COUNT (the interface
description, section Clipped pixels), so that exposure control can tell a
count of a frame that was cut short from one of a whole frame. Release 1.1
has no flag and reads the bit as zero. The metal-only ECO that was to add the
flag to release 1.1's database did not close (section Metal-only ECO). The
flag travels in three registers, none of which has a reset pin:

========================= ========= ==================================================== =====================================================
register                  clock     loaded with                                          reaches zero
========================= ========= ==================================================== =====================================================
``frame_cut_short``       pix_clk   at an accepted frame start, the cut-short events of  not needed: it is loaded at every accepted frame
(frame control)                     that clock; then set by each later event              start, and read only by that frame's last pixel
``clip_partial``          pipe_clk  ``frame_cut_short`` as the last pixel leaves;        on every clock while ``pix_clear_n`` is low, with the
(clip counter)                      zero on ``clear_status`` at any other clock          count, since the pipeline gate is open in reset
``clip_partial_copy``     apb_clk   bit 43 of the STATUS holding register, on each       on every clock until the status handshake is primed
(register file)                     primed status turn                                   after an APB reset, which is before any access ends
========================= ========= ==================================================== =====================================================

A cut-short event is an ``in_frame_end`` taken with a pixel of a line other
than its last while a frame is open or being accepted, or a height error: a
row count at the flush start that is not a multiple of 4 or is under 8, or a
line start in a frame at row 4092. The flag of the frame in progress is set
on the event's clock and cannot be cleared before the frame's flush ends,
because the next frame start is accepted only after it. The holding register
grows to 44 bits and takes ``clip_partial`` with the other fields, so the
flag, the count and the frame number of one copy always belong to one frame.
The flag clears on the same edge as the count.

The four-state check starts the design with every register unknown, applies
each reset with the clocks running and reads CLIP_COUNT, in the RTL and in the
netlist. No bit of it may be unknown.

White-clip mode
---------------

Revision 3.0 has ``clip_all`` at CONTROL[4] (the interface description,
sections Registers and Clipped pixels). With it at 1 a pixel counts only when
its three colours are all at 4095; at 0 the count is revision 2.0's. Release
2.1 was to put the mode into revision 2.0's database on metal alone and did
not close (section Metal-only ECO of release 2.1), so revision 3.0 carries it
in its base layers. The field takes three registers, one in each bank, each
with the reset of its bank:

============================ ============ =================================================== ====================================================
register                     clock        loaded with                                         reset
============================ ============ =================================================== ====================================================
``staged_clip_all``          control gate write data bit 4 at a CONTROL write, zero at the      0 at the restore after an APB reset, as the other
(register file)              (apb_pclk)   restore after an APB reset                          staged fields
``hold_clip_all``            apb_pclk     ``staged_clip_all`` at an accepted commit           none, as every hold bit: no reset may change data
(register file)                                                                               that the pixel domain may be sampling
``clip_all``                 active gate  ``hold_clip_all`` at a take                         0 while ``pix_rst_n`` is low, as the other active
(register file, active bank) (pix_clk)                                                        fields
============================ ============ =================================================== ====================================================

The hold bit is a crossing like the other hold bits: it changes only while
the commit handshake is idle, and the pixel domain samples it only at a take,
after the synchronized request. The clip counter's class register takes
``pixel_valid`` AND (any colour at 4095, or with ``clip_all`` all three), on
the clock and reset of the output registers as before. Since a frame's last
pixel leaves before the next frame start is accepted, the active bit never
changes while a frame's pixels are leaving, and each frame is counted whole
under one setting.

The four-state check reads CONTROL, STATUS, CLIP_COUNT and REVISION after
both resets and after each alone, on the RTL and on the revision 3.0 netlist,
and no bit may be unknown. It also reads the active ``clip_all`` register
after each reset, which no register read shows.

Revision register
-----------------

REVISION reads a major field of 3 and a minor field of 0 (the interface
description, section Revision). The major field is a constant of the read
logic. Each of the eight minor bits comes from a tie cell of its own, the
``sky130_fd_sc_hd__conb_1`` instance ``u_register_file.g_revision_minor[N].u_tie``,
whose LO output drives the bit's read data input and whose HI output is
left open:

#. Synthesis keeps the cells as the RTL instantiates them, with the logic that
   reads them. ``rtl/tie_cell.sv`` gives the simulators the cell's outputs.
#. The floorplan step marks them dont_touch before the flow gives each tie
   load a tie cell of its own, so they keep their names and single loads.
#. After global placement each is moved to the gate that it drives, and the
   detailed placer puts it in the nearest free sites.
#. The HI output is blocked during routing like an open spare output, so it
   keeps an access point.

A metal fix marks itself by moving the read data input of each minor bit
that must read 1 from the LO output of its cell to the HI output, and its RTL
patch sets ``REVISION_MINOR`` to match. After the detailed placement each cell
is put back on its load, legalized and locked. The floorplan check of the
routed layout reads ``REVISION_MINOR`` and fails unless each of the eight
cells stands within 20 um of its load, drives exactly one pin from the output
that the parameter selects, and leaves the other open.

Floorplan
---------

The outline is a 3:2 rectangle with the nine memories in a 3 by 3 grid and
the logic in the channels between them. Data flows west to east: pixels enter
on the west edge at the height of the southern row channel, beside the Bayer
memories, and leave on the east edge at the height of the northern row
channel, beside the delay memories. The APB, clock, reset and scan pins sit
near the middle of the south edge.

========= ================= ================= ================= ===========
row       west column       middle column     east column       orientation
========= ================= ================= ================= ===========
north     ``u_luma_ram``    ``u_pyramid_ram`` ``u_delay_ram3``  MX
middle    ``u_bayer_ram1``  ``u_detail_ram``  ``u_delay_ram2``  R0
south     ``u_bayer_ram0``  ``u_delay_ram0``  ``u_delay_ram1``  R0
========= ================= ================= ================= ===========

The orientations turn every read data pin (``dout1``) towards a row channel.
The edge channels are shared out by the pins that face them: the west edge takes
the address, select and clock pins of port 0 of the west memories, the east
edge the address and select pins of port 1 of the east memories, and the
north and south edges the write data of the outer rows. The memories' tops
lie 0.8 um above a multiple of 6.9 um, which keeps their pins on the routing
grid.

Revision 2.0 keeps release 1.0's outline, grid and orientations, and changes
what the releases measured as weak: the channels' widths, the places of the
port registers, the register file and the units, the power grid, the scan
enable and reset trees, and the spare cells.

Channels
~~~~~~~~

The edge channels keep release 1.0's widths (east 10 um, south and north 30
um), except the west one, which grows from 14 to 22 um. Each memory of the west
column has ten address, select and clock pins on its west side. In 14 um the
rows beside the memories were cut, so no diode or repeater could stand near
those pins, and the met3 and met2 stubs that reached them broke the antenna
rule in every trial (record r27, trials 8 to 14). At 22 um, rows 17 um wide
remain beside the memories; soft placement blockages over them keep the
placer's logic out, which otherwise filled them and overflowed global routing
(trial 15), and let antenna repair put its diodes and repeaters there. The rest of the height and width goes to the inner channels by their
congestion per gcell at the 45% outline (record r15): 3.64 tracks in the
southern row channel against 2.92 in the northern one, and 5.47 in the
eastern column channel against 4.30 in the western one. The memories' tops
then move to the pin grid, so the channels as placed, which the macro step
prints, differ from the shares:

=================================== ============= ============= ==============
channel                             share         release 1.0   revision 2.0
=================================== ============= ============= ==============
southern row channel                52%           80.26 um      87.16 um
northern row channel                48%           87.16 um      80.26 um
western column channel              50%           73.14 um      69.00 um
eastern column channel              50%           73.14 um      69.00 um
=================================== ============= ============= ==============

The rows take 52% rather than the 55% of the congestion ratio, so that the
northern row channel keeps room for the reconstruction and the output
registers. The columns were first split 45% to 55%, by the same ratio; with
the unit regions below, that layout did not route, and the western column
channel was the most congested of it (run record r27, trial 1), so the
columns stay even.

Pins and boundary registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins stay on their edges and at the mouths of the row channels: the 16
``in_*`` pins on the west edge over the southern row channel, the 40
``out_*`` pins on the east edge over the northern row channel, each group
spread evenly in port order, and the south group within 250 um of the middle
of the south edge (the integration notes, section Pins). In release 1.0 the
registers behind the ports stood where the placer left them, the
``out_valid`` register at x = 1459 um, 0.77 mm from its pin, so that every
output's clock-to-output rested on a long wire.

Revision 2.0 places each ``in_*`` port's first register and each ``out_*``
port's register in a region of its own beside its pins: a box 40 um deep
from the core's edge, spanning the pins' stretch of the edge and 10 um
beyond it, inside the row channel. The placer keeps the registers inside it,
and the legalizer keeps other cells out. The registers are found by query,
as the flops whose data input or output is the port's net. The project's
floorplan check fails when any of them lies more than 150 um from its pin,
and reports the farthest.

The specification allows 1.0 ns at the slow corner from an output
register's clock pin to its port, and from an input port to its register.
A ``sdfxtp_1`` alone takes 0.88 to 1.30 ns from its clock to a 20 fF port
over 0 to 150 um of wire, and a ``sdfxtp_4`` 0.89 to 0.99 ns. Every port
keeps the buffer that the flow puts beside it, which sign-off asks for, so
an output register drives only its port's buffer and, in scan shift, the
next flop of its chain. The two nets from each output register to its port
are left alone by repair, which would otherwise buffer them away from the
pin or pad them for hold, but repair may size the register and the buffer.
In the flow's own view each output has a path delay of 1.0 ns from its
register's clock pin, so that repair sizes them for it (the constraints give
the reason; sign-off times the outputs against the merger's budget as
before). Hold at the inputs was first left to repair, which turned the
input port buffers of some ``in_pixel`` bits into delay cells and took their
paths to 1.03 to 1.17 ns (record r27, trials 11 and 17); the input ports'
nets, port buffers and buffer nets are therefore held from repair too, and
the input registers' clock branch keeps a window for their hold (+0.026 ns
at ff on the release layout, record r28). The two reset synchronizers stand
in boxes of their own, 60 um wide and 40 um deep at their pins on the south
edge: left to the placer, the pixel reset's synchronizer stood 550 um from
``pix_rst_n`` and its recovery check from the port missed (trial 16). The
clipped-pixel count
takes its pixels from the values ahead of the output registers (section
Clipped-pixel count). ``make port-paths`` measures
every port path on the routed layout and fails on any over 1.0 ns.


Register file
~~~~~~~~~~~~~

In release 1.1 the register file spread over 700 um of the south edge
channel and up the eastern column channel, half of it under the east column
of memories, away from its pins. Revision 2.0 gives it a region beside the
APB pins: the south edge channel under the middle column of memories, the
foot of the eastern column channel up to the southern row channel, and the
crossing between them. The read data and the STATUS copy registers are in
it, and so is a spare group (section Spare cells).

Unit regions
~~~~~~~~~~~~

Revision 2.0's layouts keep only the register file's region (above). The
regions of every unit that this section plans did not route: global routing
left 11,073 gcell edges short of free tracks, with the pocket beside the
detail memory and the western column channel hottest, and the detailed
placer could not legalize the overlapping regions (run record r27, trial 1).
The plan stays below as tried; a second attempt, without shared segments,
is open.

Each unit has a placement region, chosen by the data flow between the
memories, which keeps the unit's cells in the channels beside the memories
that it reads and writes and the units that it feeds. A region is a union of
channel segments. The grid's column and row edges divide the core into 7 by
7 segments, named by column (0 for the west edge channel to 6 for the east
edge channel) and row (0 for the south edge channel to 6 for the north edge
channel), so that, for example, segment 12 is the southern row channel under
the west column of memories, and segment 33 holds the pockets beside the
256x32 memory. Segments with odd column and row are memories.

======================= =============================== =================================================
unit                    segments                        data flow
======================= =============================== =================================================
``u_line_window``       12, 21, 23, 32, 33              pixels from the west pins into the Bayer
                                                        memories, window to the demosaic
``u_demosaic``          12, 14, 16, 23, 32, 33, 34, 43  window in, RGB to the colour conversion and
                                                        moire detector round the centre
``u_moire_detector``    10, 20, 21, 30, 33              window and gradients in, mask to the delay
``u_color_convert``     32, 41, 43, 52                  RGB in, YCbCr to the pyramid and delay memories
``u_luma_pyramid``      14, 16, 33, 34, 36              luma, pyramid and detail memories
``u_channel_delay``     36, 41, 43, 45, 52, 54, 56      the four delay memories of the east column and
                                                        the middle of the south row
``u_reconstruction``    33, 45, 46, 54, 56              delay and pyramid outputs in, pixels to the
                                                        east pins
``u_frame_control``     02, 12, 32, 33, 50              input registers, line and frame counts, status
``u_register_file``     30, 40, 41                      APB pins, configuration out, status in
======================= =============================== =================================================

The segments of each unit are those that held at least 5% of its cell area
in release 1.1's layout (the unit picture of record r25), joined along the
data flow, except the register file's place under the east column, which
its own region replaces. The floorplan step stops when a region's own cells
would fill more than the placement density of its room, with the memories'
halos and the column channels' density limit taken off. Global placement
keeps a unit's cells inside its region, and other cells may stand there
too, because a guide region that was sized to one unit and kept the others
out lengthened the routes by a third (record r17). The unit regions are
dropped after global placement, because the legalizer keeps every other cell
out of a region and the units share segments, so legalization moves cells
only a short way from where the regions put them. Clock, tree and repair
buffers belong to no unit.


Outline
~~~~~~~

The memories cover 2,467,020 um2. Synthesis gives 224,564 um2 of cells, and
scan flops, taps, the clock tree and repair bring the final cell area to about
320,000 um2. At 45% utilization over the core less the memories, the core
would be about 3.14 mm2, or 2170 by 1447 um. That outline does not route: the
macros take 2049 um of its 2170 um width, which leaves 121 um for two column
channels and two edge channels, and global routing overflowed in each of
three arrangements (run records r02 to r04). The core is therefore the
smallest 3:2 outline that routes, 2219.50 by 1479.68 um (3.284 mm2), in a die
of 2239.74 by 1501.44 um (3.363 mm2, against the 3.254 mm2 that a 45% outline
would take). It gives 36.5% utilization placed and 39.5% on the routed
database (run record r13), against the 45% that the specification asks for,
which stays open. A fourth attempt, after the clock trunk and the band gates
were in place, is described under Routing at the 45% outline below.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps, and met5 horizontal straps of
3.2 um every 27.2 um for each supply, which use less than a quarter of met5
and leave the rest for the chip's routes over the block. The met5 straps
cross the memories to their met4 rings. The supplies, ``VDD`` and ``VSS``,
enter through both ends of every met5 strap at the west and east edges of
the core, and the IR analysis takes those ends as its sources, with each
512x32 memory at 6 mW and the 256x32 at 4 mW.

Release 1.0 used the platform's met4 straps, 1.6 um every 27.14 um, which
cross every row channel with a via stack on every second rail. Revision 2.0
takes the grid that the outline study derived from the IR budget (section
Routing at the 45% outline): one met4 strap of each supply, 1.6 um wide and
3.2 um apart, in the middle of each column channel and against the core's
edge in each edge channel, and none across the row channels. The west column's
memories have ten address, select and clock pins on their west sides, and the
east column's six on their east sides, with no rows beside them for a diode: a
pair in the middle of the 13.8 um west channel sent those pins' met3 stubs 15
um to a met4 track beyond it, over the antenna rule (record r27, trials 8 to
10), so the pairs leave the channels' memory side free. At this outline the longest stretch of rail between two
feeds is about 760 um, fed at both ends, so the rail drops about 8 mV at
twice the mean current, and with the 0.20% of the met4 and met5 grid and the
memories' rings the planned drop is 0.7% per rail against the 3% limit.
Sign-off's IR analysis measured 0.73% on the release layout (record r28, an
estimate, since the memories have a typical-only model).

Scan enable and resets
~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the flow's load and slew repair built the trees of the scan
enable and the two synchronized resets, and the routed layout held 1,823
scan-enable and reset buffers (the unit picture of record r10). Revision 2.0
builds each tree by plan after global placement, before that repair runs
(``flow/signal_trees.tcl``):

#. The sinks are found through any buffers that placement put in, which are
   removed, and taken where legalization will put them.
#. They are split in halves until each cluster spans at most 150 um and
   loads at most 0.194 pF, with 3.7 fF a pin and 0.22 fF/um of wire, the
   mean of met3 and met4 in the kit's slow-corner rules. A leaf buffer, the
   smallest whose output slew stays under 0.6 ns at the slow corner, stands
   at each cluster's centre.
#. The leaf buffers are grouped by channel under trunk buffers of up to
   0.35 pF, and further levels are added until the root at the driver can
   drive the rest.
#. The trees' nets and buffers are dont_touch, so later repair leaves them
   alone, and the router keeps the reset trees on met3 and met4.

Only enable and reset pins hang on a tree. A register that reads a reset as
data, such as ``pix_clear_n``, stays on the root net, because its path runs
from the reset port through the synchronizer's clear and is timed in mode
``func``.

``test_mode`` has two sinks and is left to the flow. The clock gates' test
enables keep their own buffer at the ``scan_en`` pin, because the gates sit
near the clock root and leave the least time. The planned scan enable tree
reaches its farthest flop about 12.3 ns after the clock at the slow corner,
one level deeper than the repaired tree. That is within the 40 ns of mode
``shift``, and mode ``func`` holds ``scan_en`` at 0, so the flow gives the
test inputs, and ``pix_rst_n`` through the synchronizers' test bypass, two
pixel periods in its own view (the constraints give the reason). Sign-off
times no path through the bypass, because both of its modes hold
``test_mode``. On the release layout (record r28) the plan built 391
scan-enable, 46 pixel-reset and 11 APB-reset buffers (448) after global
placement. The trees' trunk and root nets are then freed for the repair after
global routing, which sees their routes: the pixel reset's root net had run
4.06 mm round the crowded south edge for a span of 1.23 mm and left a slew
over the limit while it was held (record r27, trials 12 and 13). The routed
database holds 487 scan-enable and reset buffers, against release 1.0's
1,823.

Routing at the 45% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 45% outline with the released netlist is a core of 535 rows, 2182.70 by
1455.20 um, in a die of 2202.94 by 1476.96 um (3.254 mm2). It leaves 133 um
of the width and 206 um of the height for the channels. You can rebuild each
arrangement that was tried there with ``make study STUDY=NAME``, which takes
the settings in ``flow/study/NAME.mk`` through the clock tree, routes the
tree's database globally, and prints the congestion by channel. A run counts
as routable when no gcell edge is short of free tracks.

None of the arrangements routed. The platform's grid and the released
floorplan left 847 gcell edges short of free tracks (record r15). The grid
below cut that to 5, and the flow's own global-route step then stopped with 6
(r16). Every further change traded overflow between the row and the column
channels without removing it (r17 to r22), and other placement draws of the
two best arrangements left 343 to 3,233 edges short (r23). The outline of
release 1.0 therefore stands.

.. figure:: images/congestion_outline.png
   :alt: congestion map with the row channels and the column channels of the outer rows in red

   Global-route congestion at the 45% outline with the platform's grid
   (record r15), drawn by ``make study``. A gcell edge turns from yellow to
   red as its overflow reaches half its capacity. The memories are outlined
   in grey.

.. figure:: images/congestion_grid.png
   :alt: congestion map with less red in the row channels

   The same with straps only in the column and edge channels (record r16).

The grid for this outline is derived from the IR budget of 3% per rail, or
48 mV at 1.6 V. The logic takes about 76 mW (r13), or 47 mA, over 211,000 um
of rows, which is 0.23 uA for each micrometre of row. A met1 rail of 0.48 um
has 0.26 ohm/um. Fed at both ends of a stretch of length L, a rail drops
i r L^2 / 8, and fed at one end, i r L^2 / 2. The platform's met4 straps,
every 13.6 um for one or the other supply, feed the rails far more often than
this needs. With one strap of each supply in each column and edge channel, no
stretch of rail is longer than 740 um between two feeds.

====================================== ============== =================== ==============
met4 straps                            longest rail   rail drop, mean     planned drop
                                       stretch        and twice mean      per rail
====================================== ============== =================== ==============
platform: 1.6 um every 27.14 um        27 um, both    under 0.01 mV       0.20% (r13)
column and edge channels (``edges``)   740 um, both   4.0 and 8.0 mV      0.7%
column channels only (``channels``)    725 um, one    15 and 31 mV        2.1%
====================================== ============== =================== ==============

The planned drop adds the 0.20% that the met4 and met5 grid and the memories'
rings gave in r13 to the rail drop at twice the mean current, so the first
new grid keeps a margin of 2.3% to the 3% limit, and the second 0.9%. Neither
was measured, because neither outline routed. The straps of 1.6 um stand 3.2
um apart in the middle of each channel. Each row channel so loses none of its
tracks to the grid, where the platform's grid crossed it with 160 straps and
a via stack from met1 to met4 on every second rail under each of them, and
each column channel keeps one pair of straps where it had two. The router's
capacity over the die rose by 11% on met2, 8% on met3 and 13% on met4, and the
VDD grid's vias fell from 12,880 to 2,276 (r16).

The memories are not opaque to every layer, which bears on their orientation.
A 512x32 memory blocks met1 and met2 over its whole area, but leaves met3
free over the 94 um along its south edge, and met4 free over the 116 um along
its west edge and the 84 um along its east edge. Turned to MX, the met3 band
lies along its north edge instead. The pins face the channels as follows:
the write data, mask and four address bits on the south edge, the read data,
the read clock and two address bits on the north edge, the write port's
control on the west edge and the read port's address on the east edge. A
memory in an outer row therefore always faces an edge channel with 32 data
pins, whichever way it is turned.

What the runs showed:

- Nets that join the units across a row of memories cost most. A unit that
  spills into an edge channel sends its internal nets over the memories (133
  of the demosaic's nets crossed the north row in r21).
- A guide region for the demosaic in the middle of the grid, sized from its
  97,800 um2 of cells at the placement density, drew the other units out of
  the middle and lengthened the global routes from 2.76 to 3.74 m (r17, r18,
  and the picture below).
- Turning the outer rows so that every memory's met3 band lies along a row
  channel rather than an edge channel lowered the overflow a little (r20),
  and so did a keep-out of 2 um round the memories in place of 5 um, because
  the placer had raised its own density to 0.66 for want of room (r21).
- Narrow edge channels, or every memory turned so that its read data face
  the logic that reads them, moved the overflow from the column channels into
  the row channels (r22).
- Routing the nets of 300 um or more on met3 and met4 lowered the congestion
  by 3% on the same placement (r19). Giving the scan enable's paths three
  pixel periods in the flow's view, as mode ``shift`` allows, did not shrink
  its tree: repair builds it for load and slew, with 416 buffers on the
  platform's settings and 496 with the longer paths (r16, r18).

.. figure:: images/placement_units_region.png
   :alt: placement by unit with the demosaic filling the middle of the grid

   Placement by unit with the demosaic's region (record r17), drawn by
   ``make study-units STUDY=arrangement``.

Two changes were not tried. Exchanging the 256x32 with ``u_delay_ram3``,
which would put the four delay memories round one crossing, moves the pockets
beside the narrow memory, the only wide room in the grid, out of the middle.
Memories turned by 90 degrees do not fit three rows in the height.

On the released layout, most cells that the flow adds come from timing
repair: 4,434 rebuffering cells (27,700 um2), against 279 hold buffers, 343
slew buffers, 675 clock cells and 219 antenna cells and diodes. At placement,
687 buffers stood in the scan enable's tree.

The limit at the 45% outline is the room between the memories against their
pins and the wire of the units that must cross them, not any one setting.

Clock tree
~~~~~~~~~~

The pixel clock enters at the middle of the south edge. Its trunk is built by
script from the floorplan before the tree builder runs. Two spines climb the
inner column channels, one in each, and each spine has taps where it crosses
the south and north edge channels, the two row channels and the middle of the
centre row. Every register and memory clock pin hangs on its nearest tap.

In revision 2.0 the port registers stand at the ends of the row channels,
about 700 um from the nearest spine. They hang on the tap where the spine
crosses their row channel, like the memories' clock pins at the west and
east edges, and the tree builder's branch to them stays within the targets
of 3.5 ns of insertion delay and 0.6 ns of skew at the slow corner.

The trunk has two levels of clkbuf_16. A root for each spine stands beside the
port and drives two segment drivers on its spine, one for the taps up to the
middle of the die and one for those above. At each tap stands a copy of every
clock gate whose registers lie near it, at the strongest size, and a clkbuf_8
for the ungated registers. A branch gets one copy for every 300 sinks, split
by position. The registers that capture an SRAM's read data hang on the tap of
its read clock, so that the half-period read path runs between two branches of
one segment. The tree builder builds only the branches below these drivers,
with its skew held to 0.15 ns in each. Delay cells ahead of the early branches
then bring each branch's earliest sink to within 0.3 ns of the latest sink,
where that branch's own skew leaves room.

No register sits behind two clock gates in a row. The pyramid's and the
reconstruction's band gates take the free-running clock and fold the
pipeline's enable into their own, so that the pipeline gate and a band gate
are never in series. A gate behind another stops the trunk script.

The buffer spacing and size follow from the clock wire per unit length. The
kit's slow-corner extraction rules give met3 and met4 at twice the least
spacing 0.198 fF/um, and 0.232 ohm/um at the least width. Over the longest
trunk net, about 1350 um from the port to the upper segment driver, the wire
alone delays the far end by 0.4 x r x c x L^2, about 0.03 ns, against about
0.3 ns for a buffer stage at the slow corner. A repeater would only add a
stage, so each trunk net runs unbuffered, and the number of stages is set by
the load. The root nets (1100 and 1350 um, 0.27 to 0.33 pF with the next
inputs) are the heaviest a clkbuf_16 drives here, with about 0.4 ns of slew at
the slow corner. A whole spine of 1450 um on one driver, with the gates of its
five taps, gave 0.5 ns of slew at the taps, which is why each spine has two
segments, of 500 and 840 um. The tree step estimates wires from the same
extraction rules.

The targets are 3.5 ns of insertion delay and 0.6 ns of skew at the slow
corner, over every sink. The APB clock has its own tree near the south edge,
whose root is delayed until its registers are clocked with the register
file's pixel-domain registers, because mode ``shift`` times the two clocks
together.

Margins
~~~~~~~

========================================= =========================================================
budget                                    derivation at the slow corner
========================================= =========================================================
input to first register                   12.121 - 5.5 - 0.36 ns, less setup
last register to output                   12.121 - 6.1 - 0.36 ns, less clock to output
APB in and out                            20 - 8 - 0.36 ns
SRAM read to the capture flop             6.06 - 0.36 ns, less the macro's derated clock to output,
                                          setup and the skew between two branches of one segment
register to register                      12.121 - 0.36 ns, less clock to output, setup, derates
                                          and up to 0.5 ns of skew: about 9.7 ns, or eight cells
========================================= =========================================================

Figures that rest on the memories' timing are estimates, because the kit
gives them a typical view only.

The kit update raises routing-layer capacitance by 8%, and its ECO may change
at most 4% of the placed instances beyond the swaps of banned cells, so the
frozen layout keeps setup slack in hand for it. The margin was chosen by
timing the routed layout twice, once with the kit's extraction rules and once
with every wire capacitance 1.08 times larger (``make kit-whatif``). On the
first routed layout the larger rules took 0.132 ns from the setup slack at
the slow corner, and on the frozen layout 0.231 ns. The frozen layout closes
with setup slack at ss of at least that loss, so that the ECO starts from a
layout that meets timing on the new wires before any repair. Hold, slew and
load kept their margins in the what-if, and the insertion delay grew by
0.11 ns.

Kit-update ECO
~~~~~~~~~~~~~~

The ECO starts from the frozen routed database, which make rebuilds from the
frozen RTL and scripts, and changes it in stages: the banned cells are swapped
for allowed cells of the same function placed beside them, timing is repaired
at every corner on wires extracted with the updated rules, with every
unchanged cell locked in place, and the changed nets are routed again. A
2111 cell becomes a 211 cell and a two-input gate. A dlygate4sd cell becomes
an allowed delay cell of at least its delay at the fast corner.

The change count compares the ECO's DEF with the frozen DEF. Added, removed,
resized and moved instances count, except the banned cells and the cells that
replace them. Fill and decap cells count neither in the changes nor in the
base, because every filler is taken out before the edits and laid again after
routing, so that each would count as changed though none holds logic. Tap
cells are left out of the count too, and are checked to stand unchanged.
Macros stay in the base and must keep their place and orientation. The limit
is 4% of the frozen database's placed instances.

Clipped-pixel ECO
~~~~~~~~~~~~~~~~~

The clipped-pixel count goes into the kit-update database by ECO, so that
every cell of release 1.0 keeps its place. The frozen RTL and bench stay as
they are. The change is a patch to the RTL and one to the bench, which make
applies to a copy, and the copy's synthesis with the updated kit is both the
equivalence reference and the source of the new logic. The stages are:

#. Start: the kit-update database of release 1.0, as make rebuilds it. The
   stage stops unless its DEF has the SHA-256 of release 1.0's.
#. Insertion: the fan-in cones of the new registers are copied from the
   synthesis, down to registers and ports of the start, with their own cell
   and net names. Each read data bit of CLIP_COUNT takes an AND-OR in front of
   its register, because the start's read data is zero at 0x018, and the
   error flag an AND that clears it for a read of 0x018. A new register of a
   word that the start holds stands with that word, and the counter's with
   the output registers. Each gate stands with what it feeds. The new cells
   are legalized with every start cell locked. Each new register's clock,
   reset and scan enable come from the net of its nearest start register with
   the same clock or reset in the synthesis, so it joins an existing leaf of
   the tree. The registers are spliced into the four chains, which end level,
   each in runs beside a start flop of its own clock, with a buffer on any hop
   longer than 100 um. The spare groups go in during the same session.
#. Routing of the new nets, repair on their extraction with every start cell
   and every net that joins start cells alone held, routing, a second repair
   on the extraction of the routed repairs, and routing again. A repaired wire
   runs at most 250 um, because the nets from the output registers to the
   register file run about 1 mm.
#. Fill: each filler and decap cell of the start stands again under its own
   name where no new cell took its sites, and the gaps left are filled.

Sign-off's frozen check compares the result with the start and holds ports,
pins, pin order, outline and placement. The change count of the kit-update
ECO is taken against the start as well, with the same 4% limit.

Spare cells
~~~~~~~~~~~

Revision 2.0 places spare cells with the logic, so that a later fix can be
made in metal alone. Its plan answers the two findings of the metal-only ECO
(record r26), which are described with release 1.1's plan below.

The spares stand in groups of two kinds. Channel groups are spread over the
channels by their cell count, as in release 1.1. Cluster groups stand beside
the registers that a fix is most likely to touch, by clock domain:

======================= ================================================== ==========
cluster group           beside                                             domain
======================= ================================================== ==========
read data               the register file's read data registers and STATUS apb_pclk
                        copy: as many groups as it takes to bring every
                        one of them within 100 um of a spare flop and a
                        gate of drive 2
output registers        the ``out_*`` registers                            pix_clk
input registers         the ``in_*`` registers                             pix_clk
======================= ================================================== ==========

========================== ============================================================
group                      cells
========================== ============================================================
channel                    ``nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``, ``xor2_1``,
                           ``inv_1``, ``inv_2``, ``inv_4``, ``buf_8``, ``mux2_1``,
                           ``sdfxtp_1``, ``sdlclkp_1``, ``conb_1``
cluster                    the same, and ``a21oi_2``, ``o21ai_2``, ``mux2_2`` and
                           ``sdfxtp_2``
========================== ============================================================

The repeaters are sized for a hop of 0.5 mm. At the slow corner such a hop
on met2 or met3 is about 0.1 pF of wire, against the 0.093 pF that a
``nand2_1`` and the 0.115 pF that an ``inv_1`` may drive. An ``inv_4`` may
drive 0.36 pF, and a ``buf_8`` is bound by the slew limit alone. In release
1.1 the longest hop of the metal-only trial read 0.5 pF and 4 ns on a
``nand2_2``.

Every spare flop is placed 5 um beside the register of its group's clock
domain that has the most registers of that domain within 50 um, so that the
tree builder puts a leaf near it. After the clock tree, the flow stops if a
spare flop lies more than 150 um from a leaf of its domain's tree, or if a
read data or STATUS copy register has no spare flop and gate of drive 2
within 100 um.

Every input of a group is tied to its ``conb_1`` LO output, so the flops'
and the clock gate's clocks rest low. Outputs are left open. Spares are
added after the scan chains are stitched, so none is on a chain. Instances
are named ``spare_gNN_CELL`` and the tie nets ``spare_gNN_lo``. Every spare
but the flops is dont_touch, so repair neither uses nor removes them; the
flops are left free because the tree builder stops on a dont_touch flop. The
spares add up to 1% of the final instances, fill, tap and decap cells aside.
They are placed after global placement, when the clock tree, repair and
antenna cells are still to come, which added about a third in releases 1.0
and 1.1, so the budget is 1% of 1.33 times the instances then.

Before global routing, each open spare output gets routing blockages on met1
and met2 over its pin shapes, inside the cell and clear of its rails, so that
the router leaves every output an access point. They are removed after the
last detailed route, because the GDS merge would write them as blockage
shapes. A metal fix that routes again puts them back over the outputs that
it leaves open, since its routing session reads the same global-route
settings.

``make access-probe`` checks the routed database as a fix would use it: for
each group it joins the open outputs on one net, routes that net alone with
every other net held, and fails on any output without an access point. On
release 1.1's routed database it finds the 24 outputs of record r26. The
release run's record gives its result on revision 2.0, the groups and their
cells, and the spares picture shows each group, its kind and its clock.

On revision 2.0's release database (record r28) the plan gave 21 groups: 11
channel groups and 10 cluster groups, of which 8 stand beside the register
file's read data and STATUS copy, one beside the output registers and one
beside the input registers; 313 cells, 1.36% of the instances at placement
and 1.2% of the 26,086 cells that sign-off's placement group counts. After
the clock tree every spare flop stood within 150 um of a leaf of its domain
and every read data and STATUS copy register within 100 um of a read data
group's flop and gate of drive 2; legalization moved the farthest gate
181.7 um from its group's point. ``make access-probe`` found 0 outputs
without an access point in the 21 groups. Padding the spare cells by one or
two free sites, to give the router more room round the blockages, crowded
the register file's region and was left out (record r27, trials 11 and 13).

.. image:: images/spares_2_0.png
   :alt: the nine SRAMs with the 21 spare groups of revision 2.0 framed, the read data groups along the south edge


Release 1.1's spares
^^^^^^^^^^^^^^^^^^^^

Release 1.1 adds spare cells to the kit-update database, so that a later
fix can be made in metal alone. The spares stand in groups, each with the
gates that a fix usually needs and one tie cell:

=================== ============== ===========================================
cell                drives         inputs
=================== ============== ===========================================
``nand2``           1 and 2        A, B
``nor2``            1 and 2        A, B
``xor2``            1              A, B
``inv``             1 and 2        A
``mux2``            1              A0, A1, S
``sdfxtp``          1              D, SCD, SCE, CLK
``sdlclkp``         1              GATE, SCE, CLK
``conb``            1              none, LO drives the group's tie net
=================== ============== ===========================================

Every input of a group is tied to its ``conb_1`` LO output, so the flop's
and the clock gate's clocks rest low and the clock gate's output stays low.
Outputs are left open. Instances are named ``spare_gNN_CELL`` and the tie
nets ``spare_gNN_lo``, and all of them are marked dont_touch, so repair
neither uses nor removes them. To use a spare, you cut the inputs that the
fix needs from the tie net and route them, with the spare's output, to the
logic. No cell of the kit update's banned list is among them.

The spares add up to about 1% of the placed instances, fill, tap and decap
cells aside. The channels are found from the SRAMs' and the core's boxes:
four column channels and four row channels, the outer ones along the core's
edges, and the logic beside the smaller detail memory. Each channel gets
one group, and the rest are shared out by the channel's number of cells. A
channel's groups are spaced evenly along it, each at the logic cell nearest
its point. The spares are legalized with every existing instance locked,
the SRAMs' keep-outs blocked and a site of padding beside each ``conb_1``.
The stage stops if an existing instance moved, a spare lies in a keep-out or
the placement check fails. It runs inside the insertion's session, after the
new logic is placed, so that its tie nets are routed with the new nets.

================================================ =============================
figure                                           release 1.1 (record r25)
================================================ =============================
placed instances, fill, tap and decap aside      25,536 with the new logic
groups, cells                                    23, 253
area of the spares                               2,216 um2
final utilization without and with the spares    40.4% and 40.7%
farthest spare from its group's point            54.7 um
existing instances moved                         0
================================================ =============================

.. image:: images/spares.png
   :alt: the nine SRAMs with the 23 spare groups framed in the channels

The west and east edge channels have their groups where they meet a row
channel, because they hold logic only there. The floorplan and scan shift
checks set the spare flops apart: they stand off the chains, and the scan
shift check requires each one's clock to be tied.

The metal-only ECO of record r26 found two limits of this plan. First, an
idle spare's output is open, so the router of release 1.1 ran wires over the
output pins of many spares. With every other net held, 24 outputs in 11 of
the 23 groups have no access point, among them the flop output and six gate
outputs of ``spare_g07``, the only group beside the APB registers:

============ ===========================================================
group        outputs without access
============ ===========================================================
spare_g00    ``inv_1``, ``nand2_2``
spare_g05    ``nand2_1``, ``nor2_2``, ``sdfxtp_1``
spare_g07    ``inv_1``, ``inv_2``, ``mux2_1``, ``nand2_1``, ``nor2_1``,
             ``nor2_2``, ``sdfxtp_1``
spare_g08    ``nand2_1``, ``xor2_1``
spare_g09    ``nor2_1``
spare_g10    ``inv_1``, ``nand2_1``
spare_g12    ``conb_1`` HI
spare_g13    ``inv_1``, ``nor2_1``
spare_g15    ``conb_1`` HI
spare_g19    ``nand2_1``
spare_g21    ``inv_1``, ``sdlclkp_1``
============ ===========================================================

Second, the groups are spread by channel, not by clock domain, so only
``spare_g07`` and ``spare_g03`` are within 450 um of an APB clock leaf, and
no group is within 500 um of the read data registers. The flag of release 1.2
needs a flop on the APB clock and a gate of drive 2 beside
``u_register_file.apb_prdata[28]`` at (1173, 16) um, and neither is within
reach. A later spare plan needs a group beside the register file's read data
and status copy, and each spare output must keep an access point, for example
with a short stub of wire or a routing blockage over it during routing.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 is to take the base layers of the clipped-pixel database as
made, so its changes go in on metal and via layers alone. Logic comes from
the spare cells: no cell is added, removed, moved, resized or swapped, and
fill, taps and decaps stay. ``eco/metal/spare_map.tsv`` says which spare
takes which function, pin by pin, and ``make eco-metal`` reads it:

#. Start: the clipped-pixel database as ``make eco-clip`` rebuilds it. The
   stage stops unless its DEF has the SHA-256 of release 1.1's (record r25).
#. Rewiring, from the checked DEF: each pin in the map leaves its group's
   tie net, or its old net, for the named one. Each used spare flop takes
   the leaf of its register's clock tree, among leaves driven by a cell of
   drive 6 or more, that has a register nearest to it, and goes into a scan
   chain ahead of the nearest chain flop of its clock port, with that flop's
   scan enable. The chains are chosen so that they end within two flops of
   each other. Every start net keeps its wires. The stage lists every net
   that it cut, joined or created, and the spares used and left in each
   group.
#. Routing of the listed nets alone, in a session in which every other net
   is a special net whose wires the router cannot move. The nets in
   ``eco/metal/low_nets.txt`` are routed first on met1 and met2, because
   read data bit 28 runs about 530 um to one flop input and its side area
   on met4 is twice what the antenna rule allows. An antenna is mended by
   a jump to another layer, never by a diode. Only the listed nets are
   written back, and the stage stops if any other net differs, then checks
   the whole layout for router, antenna and wiring faults.
#. Final database, GDS, and the checks: timing at each corner, which stops
   on a negative slack or a missed limit, the change count against the
   start, and a comparison of the start's and the final DEF that fails on
   any rerouted net outside the list and names each layer that changed.

The flag needs four flops, one a group, and each flop goes to the group
nearest both its logic and a leaf of its clock: the frame's mark to
``spare_g22`` beside the frame control, the captured flag to ``spare_g16``
beside the clip counter, holding register bit 43 to ``spare_g10`` behind that
group's clock gate, and the APB copy to ``spare_g03``, 342 um from the
nearest APB leaf. ``spare_g11``, ``spare_g15``, ``spare_g07`` and ``spare_g21``
give repeaters and the read gate's last stage.

Outcome
^^^^^^^

The trial of record r26 does not close, so release 1.2 is not made. The
routing method works: the 83 listed nets are the only ones that differ from
the start, sign-off's frozen check holds ports, pins, pin order, outline,
base layers, via4 and met5, and equivalence with the changed RTL passes. But
the spare cells cannot carry the flag to the APB read data. The APB
registers lie in the channel between the SRAMs' south row and the die's
edge, and the one spare group there, ``spare_g07``, has its flop's output
and six of its nine gate outputs shut in by the wiring above them. The
copy therefore sits in ``spare_g03`` north of the SRAMs, and its inputs,
with every other net held, route 1.6 to 2.1 mm around the held wires: seven
spare outputs miss their load limit (up to 0.51 pF on a ``nand2_2``, slew up
to 4.2 ns at ss), the status copy's load enable misses its slew limit on its
24 start registers, and one path of the flag misses setup by 0.142 ns. This
is a finding for the spare plan, section Spare cells.

The output loads were tried in three ways. Taking the first delay stage of
27 port paths as the counter's tap, with ``spare_g05`` for the bits that have
none, did not route (48 to 63 router violations among the counter's gates).
Moving only the counter's two clock leaves to a branch without output
registers and the taps of ``out_valid``, ``out_frame_end``, ``out_red[2]``
and ``out_red[5]`` to stronger nets of the same value routed clean and takes
``out_valid`` from 5.496 to 5.091 ns at ss (4.911 ns in release 1.0), but
every pixel bit still reads its register's Q through a wire of 100 um or
more, and 39 ports stay over the bound (record r26).

Metal-only ECO of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is to put the white-clip mode into revision 2.0's database on
metal and via layers alone, with spare plan 2's cells, under the rules of
release 1.2's trial: no cell is added, removed, moved, resized or swapped,
and only the nets that the change cuts, joins or creates are routed again.
``make eco-metal`` runs the stages:

#. Start: revision 2.0's routed DEF as ``make gds`` rebuilds it at the pinned
   thread count, which must match the SHA-256 of record r28.
#. Rewiring by ``eco/metal/spare_map.tsv``, as for release 1.2. Each spare
   flop takes the nearest leaf of its register's clock tree and goes into
   the chain whose scan input net, with the spare added, spans least. The
   stage writes the rewired netlist for the logic checks, the touched nets,
   the spares used and left, and the shapes of the pins that each net lost.
#. Trimming: ``eco/metal/prune.py`` takes the wire elements over lost pins
   off, and the stubs that then lead nowhere. A net that only lost pins keeps
   its trimmed wires, unless its remaining pins no longer lie on one piece of
   wire, in which case it is routed again. A spare group's tie net is routed
   afresh, because what is left of it shuts in the inputs that it lost.
#. Routing of the joined and created nets alone, every other net held, with
   the blockages over the spare outputs that stay open. The stage stops on
   any router or antenna violation that involves a touched net.
#. Final database, GDS, timing at each corner and the net comparison, as for
   release 1.2.

The spare map places the active and hold bits in ``spare_g18`` in the
register file's east column, with the hold bit on the commit copy and the
active bit on the take copy that pass the group, the repeaters towards the
output group in ``spare_g18`` and ``spare_g06``, and the pixel class in
``spare_g19`` ahead of the ``inv_8`` that drives the wire into the class
register. The staged bit must take the CONTROL gate's clock leaf, which
serves the staged CONTROL registers along the die's south edge, so it sits
in ``spare_g14``, and CONTROL[4]'s read term is joined to the other words'
bit 4 ahead of the buffer that drives the read data register.

Outcome
^^^^^^^

The ECO does not route, so release 2.1 is not made (record r29). The logic
closes: the bench, coverage and mutants pass on the patched RTL, the
four-state check passes on it and on the rewired netlist (which cannot show
the active bit, design review case W5), and the rewired netlist is proven
equal to the patched RTL. The part of the change in the east column and
towards the output group routes clean when it is routed on its own. Every
wire of the CONTROL part must run in the register file's strip between the
die's south edge and the SRAMs' south row, 40 um high, where revision 2.0
uses about 55% of the met1 and 77% of the met3 tracks. With every other net
held, each placement of that part tried left router violations on the
touched nets, and the spare flop of ``spare_g14`` has no access point for
its D, CLK and SCE pins once its tie wires are cut.

This is a finding for spare plan 2. Its blockages and its access probe keep
the spare outputs reachable, but a spare's inputs are reached only through
the tie net's own wires, and in the register file's strip nothing else can
reach them. A plan that serves a metal fix there must keep tracks free over
the read data groups' inputs as well as their outputs, probe both, and leave
the strip's routing room for a few new nets.

Revision 3.0
------------

Revision 3.0 makes the block again from its RTL with the updated kit, with
the white-clip mode and the revision register in its base layers. It keeps
revision 2.0's outline, memory grid, orientations and pin edges, and changes
the places that two metal-only ECOs (records r26 and r29) and the trials of
record r27 found too tight for a later fix.

Register file
~~~~~~~~~~~~~

Revision 2.0's register file stood in the strip between the die's south edge
and the south row of memories, 28.8 um high, and in the foot of the eastern
column channel. In the strip its nets became long horizontal wires on met1
and met3, and about half of the strip's area held cells: every 20 um bin
between x 1040 and 1460 um used over 50% of its met1 and over 70% of its met3
track length, and a metal fix found no room there (section Metal-only ECO of
release 2.1). The strip also carries the pixel clock's root from its pin to
the eastern spine, the south row's write data and the nets that pass along
the south edge.

Revision 3.0 moves the register file out of the strip into the eastern
column channel, beside the south and the middle row of memories (segments 41
and 43), and leaves the strip to the nets that pass through it:

- In a column channel the register file's long nets run vertically, on met2
  and met4. In revision 2.0 that channel held cells at 27% of its area and
  used at most 13% of its met1 and 20% of its met3 track length.
- The crossing with the southern row channel (segment 42) stays out of the
  region, because the row channel's traffic runs on met1 and met3.
- The register file has 863 cells of 13,020 um2 at the floorplan. The column
  channels hold cells to 40% of their area, which would leave the two
  segments 19,600 um2 of room, so inside the register file's region the limit
  is 50% (``REGION_CHANNEL_DENSITY``), and the register file fills about half
  of its 25,600 um2 of room. Other units' cells stood in the same segments in
  revision 2.0 (about 7,500 um2 in segment 43), and the region lets them stay
  (``REGISTER_FILE_REGION_TYPE`` INCLUSIVE). A region that kept them out
  during global placement gave the same routing room (record r30).
- The APB pins stand under the channel's mouth, 200 um wide and centred on
  the channel, so that the register file's nets climb the channel and stay
  off the strip. The clock, reset, scan and test pins stay within 250 um of
  the middle of the south edge. The integration notes give the new pin
  order.
- The eastern spine still climbs the channel, on met4, which carries no
  register file net across it. The pixel clock's root runs along the strip
  from its pin to the spine's foot, below the region.

Routing room is measured on the routed DEF, over the 20 by 20 um bins of a
grid from the die's origin that the register file's region or a read data
spare group's box covers by half or more, or whose bin holds the box's
centre. A bin that the region only grazes, such as the strip's row below
segment 41, belongs to its neighbour. In each such bin the signal wires may
use at most 40% of the met1 and 50% of the met3 track length, power rails
left out. The floorplan check of the routed layout fails over either limit.
On revision 2.0's release layout it fails, on its own region (met1 73.7% and
met3 96.0% in the strip, 57 and 72 of 160 bins over) and on 3.0's (met1
62.7% and met3 85.1% at 2.0's read data groups in the strip).

Spare plan 3
~~~~~~~~~~~~

Spare plan 3 keeps plan 2's groups, cells and places (section Spare cells),
and keeps every spare pin reachable, inputs as well as outputs, so that no
tie wire is the only way into a spare:

- Each open output, and the HI output of each revision tie cell, gets a met1
  and a met2 blockage over a via landing on the pin during every detailed
  route. A landing is a box of 0.56 by 0.40 um, which holds a via pad with
  room round it, centred where a met2 track crosses a met1 track over the
  pin, at the crossing farthest from the cell's other pins, so that a via
  there lies wholly inside it (a pin that no crossing reaches takes its
  farthest point). The box is shifted to lie between the rails and cut back
  to keep a spacing from the other pins, and a point that leaves less than
  0.36 by 0.34 um gives way to the next.
- Each input gets a met2 landing of the same size. The tie net reaches the
  input on met1, and a fix that cuts the tie wire rises to met2 at that
  landing.
- Each spare cell keeps one free site on each side (``SPARE_PAD_SITES``), so
  that no neighbour's pin lies against a blockage. In revision 2.0 the
  blockages covered whole output pins between the rails, and the router
  ended with 7 to 18 violations where a neighbour's pin or the group's own
  tie net met them (record r27).
- The router must end its detailed route with no violation, the blockages in.
  They are removed afterwards, because the GDS merge would write them.

``make access-probe`` checks the routed layout as a fix would use it: for each
group it takes the inputs off the tie net, removes the tie net's wires, and
routes the inputs and open outputs with every other net held, and it probes
the revision tie cells' HI outputs. It fails on any pin without an access
point. On revision 2.0's release layout it finds every input reachable,
although the ECO of record r29 lost the access to three inputs of
``spare_g14``'s ``sdfxtp_1`` after its own trimming and routing, which the
probe does not redo, so the probe may read a crowded input as free. It was
seen failing on outputs (``spare_g16`` on an early build of revision 3.0) and
on a layout with seven of the eight revision tie cells, but on no input.

On the release layout of revision 3.0 (record r31) the router ended with no
violation, no spare input lacks an access point, and one open output,
``spare_g01_inv_1/Y`` in a channel group of the south strip, has none; an
``inv_1`` output was the one miss of the run before it too. The read data
groups stand in the register file's channel:

.. image:: images/spares_3_0.png
   :alt: the nine SRAMs with revision 3.0's 21 spare groups framed, the read data groups in the eastern column channel

Hold and port paths
~~~~~~~~~~~~~~~~~~~

Revision 3.0 keeps at least 0.05 ns of hold slack in every mode and corner.
Revision 2.0 reached +0.026 ns at ff on the ``in_pixel`` paths, whose port
nets and buffers are held from repair. Its input port paths took 0.140 ns at
ss and its output paths up to 0.992 ns (``make port-paths``, record r28), so
the input side has room for padding. Any padding stands on the register side
of the port path, beside the register, and the path with its padding must
still be within 1.0 ns at ss and its register within 150 um of its pin.

Each input port's path therefore has a ``clkdlybuf4s25_1`` beside its
register, held from repair with the port buffer and both nets. It adds about
0.15 ns at ff and 0.5 ns at ss, so hold at ff covers an input register on a
late branch of the tree, and the path stays near 0.75 ns at ss. A
``dlymetal6s4s_1`` left +0.035 ns on a draw whose clock balance delayed the
input registers' branch, and the ``clkdlybuf4s25_1`` gave that draw about
0.04 ns more at ff with a shorter path at ss (record r30). With the pads in
place, the clock balance treats the input registers' branch like the others:
revision 2.0 kept it up to 0.55 ns early for their hold, which set the skew
at 0.62 to 0.64 ns at ss on revision 3.0's first trials. Revision 4.0
delays that branch only up to the mean arrival (section Flow fixes).

``make port-paths`` reads the extracted wires back before timing. Without
them, revision 2.0's input paths all read 0.140 ns and its outputs at most
0.992 ns; with them, three of its outputs took 1.033 to 1.036 ns. The four
flag outputs (``out_valid``, ``out_frame_start``, ``out_line_end`` and
``out_frame_end``) come from registers with an asynchronous reset, because the
pixel reset clears them at once, and the fastest such scan flop of the
library, ``sdfrtp_1``, takes about 0.77 ns from its clock to its output at
ss, to which the port buffer adds 0.26 ns. Those four paths take 1.04 to
1.06 ns on revision 3.0 and miss the 1.0 ns rule. A larger register
(``sdfrtp_2`` 1.098 ns, ``sdfrtp_4`` 1.261 ns), another port buffer (``buf_2``
to ``buf_12`` and ``clkbuf_8``, 1.085 ns at best against ``buf_6``'s 1.062 ns),
and a lighter register output with a sharper clock (the scan branch moved off
the register, 1.037 ns; a leaf buffer of its own for the four registers,
1.018 to 1.039 ns) were tried on a trial layout, and none closes it. A register
without a reset would, but the flags would then fall on a clock edge of a
pixel reset rather than at once, which the interface did not allow. The
miss stayed open on revisions 3.0 and 3.1. The pixel outputs, from
registers without a reset, take at most 0.96 ns. Revision 4.0 changes the
interface and the flags' registers (section Output flags).

SRAM clock pins
~~~~~~~~~~~~~~~

The memories' pins are on met4. In record r27 (trials 12 and 14) the router's
own antenna check passed a met4 hop into a memory's ``clk1``, because it
counts the driving inverter's diffusion at met4, and sign-off's check, which
does not, failed it at a side-area ratio of 691.6 against 400. Each of the 18
memory clock pins therefore gets a ``diode_2`` on its net
(``flow/sram_clock_pins.tcl``), placed before global routing straight out
from the memory's edge beyond its halo, then legalized into the nearest free
site, within 25 um of its pin (7.7 to 10.1 um on a trial), and kept from
repair. Its 0.43 um2 of diffusion raises the side-area limit of a met3 or met4
hop into the pin from 400 to about 2,770 without counting on the driver. On
that trial the router read met4 ratios of 1,114 to 1,954 at five clock pins,
and sign-off's antenna check passed. Whether a layout without the diodes
would fail sign-off on the same draw was not tried.

Draws
~~~~~

The release layout is one draw of the flow. Two other draws, each a different
global placement seed at the release's settings, run through the same stages,
the closing stage on the routed database included, and through the whole
sign-off. Each must reach SIGNOFF OPEN on the die area alone with every own
check passing. A draw that misses is a fault of the flow: its cause is fixed
and all three are run again.

Outcome: the release layout and the draw of seed 2 reached SIGNOFF OPEN on
the die area alone, and the draw of seed 3 failed sign-off's DRC on 30
mcons longer than 0.17 um. Each draw missed at least one own check: the four
flag outputs' port paths on all three, the routing room in the row at the
foot of segment 43 on seeds 2 and 3 (met3 52.9% and 60.6%), the scan check
on seed 2, whose chain 2 ended on a per-frame count, and one spare output's
access on the release layout. The flow was not changed and run again for
them (record r31), so the flow does not yet close from more than one draw.

The 30 markers of seed 3 are 15 mcons of 0.295 to 0.300 by 0.17 um, each
marked on its two long edges (ct.1_b, an mcon at most 0.17 um long). Each is
the router's single-cut ``L1M1_PR`` via on the first li1 port of the
``SET_B`` pin of a set flop (14 ``sdfstp_1``, one ``sdfstp_2``), on the pixel
reset's leaf nets, for example at (1837.745, 515.270) um on
``u_channel_delay.line_clock[7]$_DFFE_PP1P_``. The cell's layout has an mcon
at (6.640, 1.445) to (6.810, 1.615) um inside that port, but the merged
cell LEF gives the port as li1 alone, so the router cannot see the cell's
contact and places its own 0.125 to 0.13 um beside it, and the two merge
into one long mcon. The same pin's met1 port covers that spot, so the via
was not needed. The router keeps clear of every mcon that the LEF shows: no
routed contact lies within 0.19 um of one in any of the three draws. The
cell LEF leaves out 18 such contacts under signal pins' li1, on ``SET_B`` of
the set flops, ``RESET_B`` of the reset flops and ``CLK`` of
``dlclkp_2``. The metal fix's router reads the same LEF, so a touched net
that reaches one of these pins could draw the same fault. ``make
pin-cut-vias`` lists the hidden contacts from the cell layouts and fails on
a routed contact on or beside one: it finds 15 on seed 3, none on release
3.0 and none on the fixed layout of release 3.1. The flow change, the
hidden contacts added to those ports in the kit update's copy of the cell
LEF and ``make pin-cut-vias`` run after detailed routing, waits for the next
base-layer revision with the draws of seeds 2 and 3, so that release 3.0
still rebuilds to the same DEF.

Rehearsal of a metal fix
~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the routed revision 3.0 database, ``make eco-metal`` runs a fix
of the kind that stopped release 2.1, which is never released: CONTROL[5], a
read-write bit with its staged, hold and active registers and its read-back,
built from the read data groups' spares, and REVISION's minor field set to 1
through its tie cells. Its start is checked against the release DEF's
SHA-256, every other net is held, and it must end with no router or antenna
violation on the touched nets, a clean whole-layout check, the rewired
netlist equivalent to the rehearsal's RTL patch, and only the touched nets
rerouted.

Outcome
^^^^^^^

The fix routed at the first attempt (record r32). Seven spares of the read
data groups ``spare_g17`` and ``spare_g11``, beside the registers that it
touches, and the bit 0 tie cell's HI output carry it. Its 24 touched
nets ended with no router or antenna violation, the whole layout checked
clean, only those nets were rerouted, and every corner met timing. Spare
plan 3 therefore serves a metal fix in the register file. The rewired
netlist was not shown equal to the rehearsal's RTL: the check gave no answer
within its budget, as it did for revision 3.0's own routed netlist.

Release 3.1
-----------

Release 3.1 is revision 3.0's first metal fix. It carries the fix that the
rehearsal routed (section Rehearsal of a metal fix): the clip pause at
CONTROL[5], and REVISION's minor field at 1, so that REVISION reads 0x0301
(the interface description, sections Registers and Clipped pixels). It is
made on revision 3.0's spare cells and the bit 0 revision tie cell, and every
base layer is revision 3.0's. The RTL in ``rtl/`` stays revision 3.0's, and
the 3.1 RTL is that RTL with ``eco/metal/rtl.patch`` applied, which ``make
metal-src`` writes to ``build/eco_metal/src`` together with the patched
model, cases and testbench.

Clip pause
~~~~~~~~~~

While the active ``clip_pause`` is 1, the clip counter's class register
takes ``pixel_valid`` AND NOT ``clip_pause`` AND the class of revision 3.0,
so no pixel of the frame counts. The running count stays at zero, and the
capture at the frame's last pixel loads ``clip_count`` 0 with the frame's
number and cut-short flag, as for any frame. The output pixels, STATUS and
the copy to the APB domain are unchanged. Since the active bit changes only
at a take, which comes after the last frame's last pixel has left, a frame
is paused whole or not at all.

The field takes three registers. None has a reset pin, because the spare
flops of the read data groups have none, so each reaches its reset value
through its load path:

========================= ============ ============================================ ===============================================
register                  clock        loaded with                                  reaches its reset value
========================= ============ ============================================ ===============================================
``staged_clip_pause``     control gate write data bit 5 at a CONTROL write, and     at the restore after an APB reset, which comes
(register file)           (apb_pclk)   0 at the restore                             before ``apb_pready`` rises, as the other
                                                                                    staged fields
``hold_clip_pause``       apb_pclk     ``staged_clip_pause`` at an accepted commit  only at the first commit after power-up. Until
(register file)                                                                     then its value is unknown, and no reset changes
                                                                                    it, as for every hold bit. Only a take reads
                                                                                    it, and a take follows a commit
``clip_pause``            active gate  ``take`` AND ``hold_clip_pause``, on every   at every gated clock while ``take`` is low,
(register file, active    (pix_clk)    clock of the gate                            so on every pixel clock while ``pix_rst_n`` is
bank)                                                                               low and on the first after its release
========================= ============ ============================================ ===============================================

The active gate passes the pixel clock at a take and, through
``active_reset_clock``, on every clock while ``pix_rst_n`` is low and on the
first clock after its release. In reset ``take`` is low, because the commit
request's synchronizer is held at zero, so the active bit loads zero. The
other active fields clear at once when the reset asserts. ``clip_pause``
clears on the first pixel clock edge in reset, or on the first after the
release when the reset is too short to hold one. No pixel counts in between,
because the class register resets with the output registers, and no frame
start is taken before the fourth edge after the release. The APB reset
leaves the active bit, so a paused pipeline stays paused until a commit
carries 0.

CONTROL[5] reads the staged bit. REVISION's minor bit 0 takes its tie cell's
HI output, and the other seven bits stay on LO.

Verification
~~~~~~~~~~~~

The reference model, its cases and the testbench are patched in
``eco/metal`` like the RTL. The model takes ``clip_pause`` and counts a
paused frame as zero, and ``model/make_metal_cases.py`` writes a schedule of
twelve ``white_mix`` frames under all four settings of ``clip_all`` and
``clip_pause`` with the model's counts, after checking that the model still
gives the case's outputs and counts. The locked cases are not written. The
testbench's run ``clip_modes`` holds the white-clip run of revision 3.0 and
the clip pause, so sign-off keeps twelve runs. The testbench description
lists its checks and the hand mutants of the new logic.

=========================================== ================================ ================================
check                                       revision 3.0 (``make             release 3.1 (``make
                                            bench-check``)                   metal-bench-check``)
=========================================== ================================ ================================
RTL lines covered                           874 of 874                       880 of 880
RTL branches covered                        254 of 255                       255 of 256
sign-off mutants, all modules (bar 26)      29 of 30                         29 of 30
sign-off mutants, control logic (bar 14)    19 of 20                         19 of 20
simulation of the twelve runs               24.3 s                           24.7 s
hand mutants of the new logic               35 of 35 (``make hand-mutants``) 36 of 36 (``make
                                                                             metal-hand-mutants``)
=========================================== ================================ ================================

Sign-off's draw on 3.1 placed no mutant in the clip pause or REVISION, so the
hand mutants are the only mutant test of the new logic.

The fix on metal
~~~~~~~~~~~~~~~~

The fix starts from revision 3.0's routed DEF, whose SHA-256 must match
``eco/metal/start.sha256``, and takes the rehearsal's spare map read again
against that layout, with one change: the staged bit moved from
``spare_g17`` to ``spare_g18``, because on the CONTROL gate's ``inv_1`` leaf
beside ``spare_g17`` its clock pin took 166 ps of slew at tt, over
sign-off's 150 ps (record r33).

======================== ============================ ==============================================
function                 spare                        nets of revision 3.0
======================== ============================ ==============================================
staged bit               ``spare_g18_sdfxtp_1``       D on ``_01062_`` (write data bit 5 AND
                                                      ``restored``), clock ``clknet_leaf_1__00580_``
                                                      (CONTROL gate, ``clkinvlp_4``)
hold bit                 ``spare_g17_mux2_1``,        select ``net2873`` (commit), clock the APB
                         ``spare_g17_sdfxtp_2``       leaf of ``hold_clip_all``
active bit               ``spare_g17_mux2_2``,        select ``net531`` (take), A0 on the group's
                         ``spare_g11_sdfxtp_1``       tie, clock the active gate copy's leaf
read data bit 5          ``spare_g11_mux2_1``         select ``net7327`` (low on a sampled CONTROL
                                                      read alone), A1 on the old term ``_00956_``,
                                                      into ``apb_prdata[5]``'s D
class gate               ``spare_g11_inv_1``,         the class value ``net7009`` inverted, NOR the
                         ``spare_g11_nor2_2``         active bit, into ``clipped``'s D
REVISION minor bit 0     tie cell ``g_revision_``     ``_00900_`` moves from LO to HI, LO open
                         ``minor[0].u_tie``
======================== ============================ ==============================================

The rewiring splices the three spare flops into chains 0 and 3, trims the
wire stubs left on cut pins, and routes the 28 touched nets alone with every
other net held and the open spares' landings blocked. Sign-off's frozen
group holds every base layer, via4, met5, the ports, the pins, their order
and the outline against revision 3.0, and counts no cell added, removed,
resized or moved and 28 nets rerouted. The wires changed are on met1 to
met4, with their contacts and vias from mcon to via3, each mcon with its li1
pad on a cell pin.

What spare plan 3 gave
~~~~~~~~~~~~~~~~~~~~~~

The fix of the kind that stopped release 2.1 took eight spares of three read
data groups beside the registers that it touches, and routed at the first
attempt with 0 router and 0 antenna violations on its nets. Over the
register file the worst 20 um bin uses 22.2% of met1 and 42.2% of met3 after
the fix, against 22.2% and 38.9% before, so the room stays under 40% and
50%. Every unused spare input and every unused output but
``spare_g01_inv_1/Y`` (as in 3.0) keeps an access point on the fixed layout,
and so does the LO output of revision bit 0's tie cell, so a second fix can
follow. The one change that the plan did not foresee was the clock: the
leaves of the CONTROL gate are small inverters that drive one or two flops,
so a spare flop on that gate must stand beside the leaf that it takes.

Equivalence of routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No routed netlist of revision 3.0 was proven equal to its RTL before 3.1,
while the placed netlist proved in seconds. The cause is the clock trunk's
copies of the clock gates. ``flow/clock_trunk.tcl`` puts a copy of a gate at
each tap that serves its registers and names it after the gate with
``_tap_N`` (26 copies: 21 of the pipeline gate, and copies of the half,
output, even-line and active gates). The placed netlist has none. With
registers free, as the check compares a netlist that synthesis has merged
and copied, the equivalence checker pairs no copy of a clock gate, so it
finds no relation for the registers behind them and ends without an answer
(1,083 s in the release run of 3.0). The checker's own hint, a setting for
registers that the reset leaves unset, does not help: with it the check also
ended without an answer after 1,077 s.

Three runs on revision 3.0's routed netlist isolate the cause:

=============================================================== ==========================
netlist against the RTL, both resets held for four clocks       result
=============================================================== ==========================
routed netlist as it is                                         no answer after 1,077 s
routed netlist with each copy merged into its original          EQUIVALENT in 7 s
routed netlist with each copy's enable, test enable and clock    no answer after 378 s (its
on the original's nets                                           budget of 400 s)
=============================================================== ==========================

The check now proves a routed netlist in two steps, and passes only when
both pass:

1. The netlist with every ``_tap_N`` copy merged into its original (the
   copy removed and its gated clock joined to the original's) is proven
   against the RTL with registers free, from both resets held for four
   clocks, as before.
2. The routed netlist is proven against the merged one register by
   register. There the checker takes the copies of a clock gate, on the
   assumption that a copy powers up as its original.

The two steps compose: every register of the routed netlist has its partner
in the merged one, and the merged one acts as the RTL after the resets. The
assumption of step 2 is checked as well. A copy's latch can power up apart
from the original's, but it is open while the clock is low and takes the
same enable, so the reset rounds set it. The check lists the registers that
the reset sets in the routed netlist and fails unless every copy is set to
its original's value. Merging is only a guide, since step 2 fails on a
merge that changes the logic.

Note that the check finds a difference only where a short run shows it. A
copy of the fixed netlist whose class gate took the hold bit in place of the
active bit, a fault that needs a commit, a frame and a status copy before a
port shows it, gave no answer in 926 s.

====================================== ============================================
check                                  result
====================================== ============================================
``make equivalence-final``             EQUIVALENT in 18 s, and the reset sets the
                                       26 copies as their originals
``make metal-equivalence-final``       EQUIVALENT, the fixed netlist against the
                                       3.1 RTL
``make metal-equivalence-bad``         NOT EQUIVALENT in 11 s on a copy of the
                                       fixed netlist whose CONTROL[5] read-back
                                       takes the hold bit
====================================== ============================================

Revision 4.0
------------

Revision 4.0 makes the block again from its RTL with the updated kit. It
holds release 3.1's clip pause in its base layers, reads REVISION 0x0400,
and clears the four flag outputs on the clock, so that their port paths meet
the 1.0 ns rule. The interface, the pipeline and the floorplan are those of
revision 3.0.

Clip pause in base layers
~~~~~~~~~~~~~~~~~~~~~~~~~

The pause acts as in release 3.1 (section Clip pause). Its three registers
now take the register file's usual resets:

========================= ============ ============================================ ============================================
register                  clock        loaded with                                  reset
========================= ============ ============================================ ============================================
``staged_clip_pause``     control gate write data bit 5 at a CONTROL write, and     0 at the restore after an APB reset; the
                          (apb_pclk)   0 at the restore                             pixel reset leaves it
``hold_clip_pause``       apb_pclk     ``staged_clip_pause`` at an accepted commit  none, as every hold bit; neither reset
                                                                                    changes it
``clip_pause``            active gate  ``hold_clip_pause`` at a take                0 at once when the pixel reset asserts; the
(active bank)             (pix_clk)                                                 APB reset leaves it
========================= ============ ============================================ ============================================

The active bit thus clears with ``clip_all`` and the other active fields,
not on the first gated clock in reset as in release 3.1. At the ports the
two behave alike, since no pixel counts and no frame start is taken while
the pixel reset is asserted or in the four clocks after it. REVISION's major
field is 4 and its minor field 0, with each minor bit on its own tie cell's
LO output as in revision 3.0.

Output flags
~~~~~~~~~~~~

The four flag outputs (``out_valid``, ``out_frame_start``, ``out_line_end``
and ``out_frame_end``) missed the 1.0 ns port rule on every layout since
2.0, because each came from a scan flop with an asynchronous reset
(section Hold and port paths). Revision 4.0 gives them registers without a
reset, like the pixel outputs:

* The port path is the register's clock to output and the port buffer, as
  for ``out_red``, which took at most 0.98 ns at ss on revision 3.0.
* No path from the reset reaches a port. A clear gate at the port, driven by
  a local copy of the reset, would put that copy's clock-to-output (an
  asynchronous-reset flop again) and a gate in front of the port buffer.
* Each flag's term comes from ``line_clock``, ``line_number`` and
  ``bottom_line``, which reset asynchronously to the idle clock, row 0 and
  0, and every term is zero at those values. The pipeline clock runs while
  the pixel reset is asserted, because ``pipe_reset_clock`` holds the
  pipeline gate open, so every edge in the reset loads the flags with zero.
  ``make flag-proofs`` proves this on the RTL, and fails on a copy whose
  pipeline resets to a frame's first output pixel.

A synchronous clear from ``pix_clear_n`` was tried first and removed before
the first placement: the terms are already zero by then, so a flag with or
without the clear behaves the same in every run, and the clear could not be
tested (review case R4-3).

The reset reaches the terms asynchronously, so a flag loads an unspecified
value on the first rising edge of ``pix_clk`` after ``pix_rst_n`` falls, and
zero on the second and every later edge of the reset. After the reset the
flags stay low until the first output row of the next frame. At power-up
they are unknown until the second edge with the reset asserted, and a
``pix_clk`` that stops during the reset holds them. The interface gives
these rules (section Output flags in a pixel reset).

Flow fixes
~~~~~~~~~~

Each miss of record r31's draws has its cause fixed in the flow before the
first placement of revision 4.0.

Router contacts beside hidden cell contacts (seed 3, ct.1_b)
  The kit's cell LEF leaves out 23 of the 11,865 mcons of the cell layouts,
  18 of them under the li1 of a signal pin (``SET_B`` of ``sdfsbp`` and
  ``sdfstp``, ``RESET_B`` of the reset flops, ``CLK`` of ``dlclkp_2``) and
  five under internal li1 (``dlclkp_4``, ``fah_1``, ``mux4_1``,
  ``xor2_2``). The kit update now reads every mcon from the cell GDS at run
  time (``scripts/cell_contacts.py``) and adds each missing one to its kit
  copy of the cell LEF: under a signal pin as an mcon shape of that pin's
  port, as the kit already draws the second port of ``SET_B``, and otherwise
  as an mcon obstruction. ``make check-kit`` checks every added shape
  against the GDS, and ``make check-kit-bad`` shows it failing on a copy
  without the ``SET_B`` contact. On seed 3 at revision 3.0's RTL, ``make
  pin-cut-vias`` found 15 contacts before and none after.

Tie cells added by the routed repair (npc.2)
  The same seed 3 layout then failed npc.2 once, where a ``conb_1`` that the
  repair after detailed routing added stood against an ``o21ai_0`` and left
  a notch 0.255 um wide in the npc layer. That repair now pads ``conb_1`` by
  a site on each side, as every earlier stage does.

Routing room at the foot of segment 43 (seeds 2 and 3)
  The register file's cells crowded the 40 um above the southern row
  channel's crossing (29.6 to 54.1% of the column channel's area on seeds 2
  and 3), where the crossing's horizontal traffic overflowed in global
  routing. The register file's region now stops 20 um short of each row
  channel (``REGISTER_FILE_ROW_KEEP``). The bands keep the channel's 40%
  density limit, and the register file fills 54.8% of its region in place
  of 50.8%. The register file's cells then leave the bands, but the
  crossings' passing traffic still uses them: on the first draws of
  revision 4.0 (record r36) the bin from 540 to 560 um read met3 53.9 to
  60.5%, and met1 42.0% on seed 2, carried by pipeline nets between the
  middle and east columns. A cut of met1 and met3 capacity in the bands
  for the global route moved that traffic one bin up, into the region
  (met3 51.2 and 53.1% at 560 to 600 um), and gave the release draw a
  4 mm detour that failed sign-off's slew limit, so it was taken out again.
  The check measures the bins over the region, as the section Register file
  defines them, so it follows the region's pull-back. It had taken the
  whole segments, which equalled the region until 4.0. The bands beside the
  crossings are measured too and shown without a limit. A metal fix of the
  register file works in the region, whose room is the check's, while the
  bands hold only the crossings' traffic and channel logic.

Scan chain ends (seed 2)
  The stitcher ended each chain on a low bit of any pipeline register, and
  on seed 2 took ``u_luma_pyramid.frame_rows[0]``, which never toggles in
  the scan check's 8,000 functional clocks. A chain now ends only on one of
  54 listed pixel data registers (2,092 flops), each loaded on every clock
  of a line with no enable, count, setting or reset in its path. Every bit
  of each toggled at least 1,500 times in an RTL run of the check's own
  stimulus. The stitcher moves the nearest listed flop of the chain's clock
  domain, never a synchronizer's first stage, to the chain's end, and stops
  if a listed register is missing or a chain holds none. On the three draws
  at revision 3.0's RTL the chain ends toggled 1,692 to 2,746 times. A
  netlist copy whose chain 2 ends on ``frame_rows[0]`` fails the check.

Spare output access along the south edge (``spare_g01_inv_1/Y``)
  The via landings are cut before global routing, and do not follow their
  cells. Legalization after global routing then moved 12 to 16 spare cells
  a draw, and ``spare_g01_inv_1`` by 2.3 um, so its landing lay beside the
  cell and wires took its output. The cause was not the south edge. Each
  spare cell is now locked when its landings are cut, and no landing lies
  off its cell on any draw. The access probe found every output reachable
  on the three draws at revision 3.0's RTL.

Hold at the input registers (seeds 2 and 3)
  The pixel clock's balance treated the input registers' branch like the
  others, and on the first draws of seeds 2 and 3 a 0.9 ns delay cell
  (``clkdlybuf4s50_2``) took it to 0.16 ns after the tree's mean arrival at
  ff, which the input delays take as their reference. The
  ``clkdlybuf4s25_1`` pads then left +0.030 and +0.036 ns of hold, under the
  0.05 ns rule, while sign-off, whose limit is 0, passed. An early window of
  0.45 ns for that branch still let the same cell in. The balance now gives
  a branch with input registers only the room below the mean arrival, so
  that it ends no later than the mean. ``make hold-margin`` holds sign-off's
  worst hold slack over every mode and corner to 0.05 ns, and fails on seed
  2's first draw.

Slew after the routed repair (release draw)
  Twice, a net that the routed repair's last buffers or its antenna buffers
  left was routed round the crowded channels (3 to 4 mm for a span of 0.4
  to 0.9 mm) and read 1.517 and 1.574 ns of slew in sign-off, over 1.5 ns.
  The router's own extraction read the second net at 1.363 ns, about 15%
  under sign-off's, and the repair's 30% slew margin acts only on a net
  that breaks the limit, so it never saw it. A second measurement after the
  repair's rounds found nothing either. The routed repair now works to a
  slew limit of 1.25 ns, set in its session alone.

Draws of revision 4.0
~~~~~~~~~~~~~~~~~~~~~

The release layout and seeds 2 and 3 ran through the whole ``make signoff``
in five rounds (record r36). In the last, all three reached SIGNOFF OPEN on
the die area alone, and the release layout and seed 2 passed every own
check. Seed 3 missed the routing room at 54.8% of met3 in the bin from 560
to 580 um, over the register file's upper segment next to the band beside
the southern crossing. The crossing's passing traffic is the cause, which
neither the region's pull-back nor a cut of routing capacity in the band
removed, so the flow closes from two of three draws.

Revision 5.0
------------

Revision 5.0 makes the block again from its RTL with the updated kit. It
keeps a pending commit through a pixel reset, reads REVISION 0x0500, times
``scan_en`` in mode ``shift``, and holds every SRAM signal input to 0.5 ns
of slew in the flow and at sign-off. The interface, the pipeline and the
floorplan are those of revision 4.0.

Commit through a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel reset clears the active bank and ``commit_ack``, while the hold bank
keeps the committed set, because a second commit is refused while
``pending`` is set. The register file carries the reset across to the APB
domain, which then raises the commit request again:

=========================== ============ ============================================== =====================================
register                    clock        loaded with                                    reset
=========================== ============ ============================================== =====================================
``pixel_reset_mark``        pix_clk      0 once ``pixel_reset_echo`` is high            1 at once when the pixel reset
                                                                                        asserts
``pixel_reset_seen``        apb_pclk     ``pixel_reset_mark``, through the two-stage    0 in the APB reset
(``u_reset_mark_sync``)                  ``sync_cell``
``pixel_reset_echo``        pix_clk      ``pixel_reset_seen``, through the two-stage    0 in the pixel reset
(``u_reset_echo_sync``)                  ``sync_cell``
``pixel_reset_late[1:0]``   apb_pclk     ``pixel_reset_seen`` delayed by one and two    0 in the APB reset
                                         clocks
``commit_ack_late``         apb_pclk     ``commit_ack_seen`` delayed by one clock       0 in the APB reset
=========================== ============ ============================================== =====================================

``pending`` is ``commit_request``, ``commit_ack_seen`` or
``commit_ack_late``. The mark holds from the reset's assertion until the
echo returns, so the APB domain sees a reset shorter than one of its clocks
too. An echo of the last reset can clear a new mark before it is seen, but
only while that reset's mark is still seen, and the hold after it then
covers the new reset. ``pixel_reset_held`` is ``pixel_reset_seen`` or either bit of
``pixel_reset_late``. The request rises at an accepted commit, and again on
every clock at which ``pixel_reset_held`` and ``pending`` are both high
after the restore. It falls at ``commit_ack_seen`` only while
``pixel_reset_held`` is low. The pixel domain takes the hold bank at the
first frame start that sees the request, as for any commit.

The two clocks after the mark are needed because a reset can fall while the
last reset's mark is still seen and about to fall. The mark then reads low
again before an acknowledge from before the reset has left the APB domain,
and that acknowledge would end the handshake. ``commit_ack_late`` keeps
``pending`` one clock beyond the acknowledge, so that the pixel domain no
longer sees an old request when the next commit rewrites the hold bank.

An acknowledge from a take just before the reset can still reach the APB
domain ahead of the mark. The request then falls for a few clocks and rises
again. If the pixel domain took the set from the old request after the
reset, it takes it a second time from the new one. Both takes load the same
set, and the interface description allows it. The bounds of the interface
description follow:

- The mark is seen by the third APB edge after the reset asserts, and the
  request is up by the fourth. With the 3 APB clocks plus 4 pixel clocks that
  a commit needs ahead of a frame start, the set takes effect at the first
  frame start at least 7 APB clocks plus 4 pixel clocks after the reset
  asserts.
- If ``pending`` clears by the third APB edge after the reset asserts, the
  pixel domain had lowered ``commit_ack`` before the reset, and the set can
  be lost with the active bank. A reset 2 to 3 APB clocks before the clear
  can still be seen in time, and the set is then taken again.
- The request stays up until the mark has been seen low for two clocks: 3
  pixel clocks for the echo after the synchronized release, 1 for the mark,
  3 APB clocks for its fall and 2 more. The handshake then ends in 1 APB, 4
  pixel and 4 APB clocks, so ``pending`` clears at most 13 APB clocks plus 10
  pixel clocks after ``pix_rst_n`` rises. A commit written while the request
  is held this way waits as long.
- The proof takes each synchronizer to catch a change at most one clock
  late. A long wire to a first stage would add a clock to a metastable one,
  so the four handshake bits' first stages have a maximum delay of 3 ns in
  the constraints, a quarter of the pixel period.

``make handshake-proofs`` proves the register file alone on two free clocks
(``formal/commit_reset.sv``), with every synchronizer free to take a change
one clock late, as a first stage that settles to the old value would, and
at least one pixel edge in each APB period, as the interface's rates give.
It proves that ``pending`` clears more than 3 APB edges after a pixel reset
only once a take has followed the reset, that it clears only once a take has
answered the last commit, and that no commit is accepted while the pixel
domain sees a request that it has not answered. It also shows each property
failing on a register file without ``commit_ack_late``, without the two
clocks after the mark or with one of them, and with the acknowledge ahead of
the request's rise. The bench's handshake sweep (``tb/README.rst``) checks
the bounds at three APB clock rates.

The mark and the echo are crossings of the synchronizer scheme, as the
handshakes' other bits are.

SRAM input slew
~~~~~~~~~~~~~~~

The SRAM Liberty characterizes every input only up to 0.04 ns of slew. It
sets 0.04 ns as the limit of the address and mask pins, which no cell meets
at the slow corner, and gives the other inputs none, so that the timer holds
them to the design's 1.5 ns. The flow and sign-off therefore read a run-time
copy of the Liberty (``flow/sram_views.sh``) in which every signal input,
``din0``, ``addr0``, ``addr1``, ``wmask0``, ``csb0``, ``csb1`` and ``web0``,
takes the macro's default limit of 0.5 ns. The SDC cannot do this, because
``set_max_transition`` takes no pins. Arcs at slews above 0.04 ns are read
from the tables' edge, so the SRAM timing stays an estimate.

Output port paths
~~~~~~~~~~~~~~~~~

An output register's clock-to-output is most of its 1.0 ns port path and
grows by about 7 ps for each fF on its net at ss, while the port buffer
grows by under 2 ps a fF. Two placement steps keep the register's net
short:

#. The scan buffer that takes the chain's next scan input hangs on the
   port's net beside the port buffer, not on the register's net.
#. After global placement the port buffer is set beside its register on the
   pin's side and the scan buffer beyond it, for the legalizer to settle.

On the three draws of revision 5.0 the pixel outputs take at most 0.951 to
0.974 ns and the flags 0.931 to 0.957 ns at ss (record r37).

Spare cells
~~~~~~~~~~~

A read data group covers the registers within 70 um of its point. The
group's flop stands up to 20 um from the point and 5 um beyond its
register, so 70 um keeps every read data and STATUS copy register within the
100 um reach of a spare flop and a gate of drive 2, with 5 um left for
legalization.

Draws of revision 5.0
~~~~~~~~~~~~~~~~~~~~~

The release layout and seeds 2 and 3 of commit ``0f08ed7`` ran through the
whole ``make signoff`` side by side (record r37). All three reached SIGNOFF
OPEN on the die area alone, and all three passed every own check, the
routing room over the register file among them (met3 at most 45.4, 47.4 and
41.8%). The flow thus closes from all three draws.

RTL freeze
----------

The RTL was first frozen at commit ``f935be0``, with 18,764 cells at eight
edge directions against the 37,000 that were first planned, so the planned
size is corrected to about 18,800 cells. The clock report gave the reason for
one later change: the band clock gates hung behind the pipeline gate and set
the insertion delay (run records r06 and r08). The RTL is now frozen at
commit ``c257d68``, where those gates take the free-running clock, and
synthesis gives 18,645 cells. The outline is frozen at a die of 2239.74 by
1501.44 um and a core of 2219.50 by 1479.68 um (3.284 mm2). A later change to
the RTL needs a reason from a report, a review or a failing test.

Revision 2.0's RTL is frozen at commit ``366fced``. It holds the only
changes that revision 2.0 makes to the RTL, each with its reason in its
commit: release 1.1's clipped-pixel count and the cut-short flag folded in,
the count taken from the values ahead of the output registers, and the
STATUS fields cleared on one clock edge at a pixel reset (review case C2).
Synthesis with the updated kit gives 19,221 cells, and the bench measures
544 clocks a line and a latency of 3311 clocks.

Revision 3.0's RTL is frozen at commit ``71d982f``. It holds two changes,
each with its reason in its commit: the white-clip mode, whose active bit
takes the active bank's reset, and the REVISION register with its eight tie
cells. The flag outputs' port paths (section Hold and port paths) would call
for a third, registers without a reset, which the interface does not allow,
so none was made. Synthesis with the updated kit gives 19,142 cells, and the
bench measures 544 clocks a line and a latency of 3311 clocks.

Revision 4.0's RTL is frozen at commit ``946ce39``. It holds the changes
that revision 4.0 makes, each with its reason in its commit: the clip pause
folded in with the register file's usual resets, REVISION 0x0400, and the
flag outputs from registers without a reset (review case R4-3 removed their
first, synchronous clear). Only a comment on the pipeline gate changed
after it. Synthesis gives 19,137 cells, and the bench measures 544 clocks a
line and a latency of 3311 clocks.

Revision 5.0's RTL is frozen at commit ``0f08ed7``. It holds the commit
handshake through a pixel reset and REVISION 0x0500, each with its reason in
its commit, and the review's cases R5-1 to R5-7. Synthesis gives 19,256
cells, and the bench measures 544 clocks a line and a latency of 3311
clocks.
