Wavefront curvature corrector
=============================

The wavefront curvature corrector (``wcc``) removes the residual defocus that
wavefront curvature leaves away from scene center after polar-format image
formation. It takes overlapped 32x32 subpatch tiles on an AXI4-Stream input,
filters each tile in the two-dimensional frequency domain with exp(j*phi), and
blends the filtered tiles back into a continuous image stripe on an AXI4-Stream
output. Four identical filter engines (``wcc_engine``) take consecutive tiles in
rotation. The top dispatches tiles, computes each tile's phase coefficients,
blends the overlap bands and streams the finished pixels out.

This document is the functional specification. Ports and registers are listed
in the Interface document, the tile buses in the Bus plan, and the floorplan and
clocking in the Floorplan and clocking document.

Data formats
------------

A pixel is a complex number with 16-bit two's complement I and Q. On every
32-bit data field (stream data, bus data) I is in bits 15:0 and Q in bits 31:16.
In a 64-bit SRAM word the first pixel of the pair is in bits 31:0 and the second
in bits 63:32.

``sat16(v)`` limits v to [-32768, 32767]. ``satW(v)`` limits v to
[-2^(W-1), 2^(W-1)-1] with W = ``FFT_WIDTH``. ``>>`` is an arithmetic shift
right (floor division by a power of two). ``G`` is ``FFT_WIDTH - 16``, the
number of guard bits below the 16-bit scale inside the FFT.

``round_even(v, n)`` is v / 2^n rounded to the nearest integer, with a value
exactly halfway between two integers going to the even one, and
round_even(v, 0) = v. It equals (v + 2^(n-1)) >> n with bit 0 cleared when the
n bits that the shift drops are exactly 2^(n-1).

``FFT_WIDTH`` is a parameter of ``wcc_engine`` (16 to 20). wcc builds its
engines with ``FFT_WIDTH`` 16.

Tiles and the stripe
--------------------

A tile is 32x32 pixels. Tiles are placed at a pitch of 24 pixels, so neighbours
overlap by 8 rows or 8 columns. Tile (tc, tr) covers stripe columns 24*tc to
24*tc+31 and rows 24*tr to 24*tr+31. The stripe is WIDTH tiles wide (register
``WIDTH``, 1 to 40), so at most 960 columns.

Input framing
~~~~~~~~~~~~~

An input packet is a run of beats on ``s_axis_`` ending with TLAST. Its first
beat carries TUSER, with the tile column tc in bits 5:0 and the tile row tr in
bits 15:6. TUSER of later beats is ignored. Pixel (y, x) of the tile is beat
32*y + x (raster order).

====================================  ==========================================
Packet                                Handling
====================================  ==========================================
1024 beats, TLAST on beat 1023        normal tile
tc >= WIDTH                           whole packet accepted and discarded, no
                                      word sent to an engine, ``RANGE_DROPS``
                                      counts it
TLAST before beat 1023 (short)        tile completed with zero pixels,
                                      ``SHORT_TILES`` counts it
no TLAST on beat 1023 (long)          tile ends at beat 1023, the beats up to
                                      and including the next TLAST are
                                      accepted and dropped, ``LONG_TILES``
                                      counts it
====================================  ==========================================

A packet's first beat counts in the cycle in which the dispatcher takes it from
the input register, which is later than its handshake at the port while the
dispatcher waits for a buffer credit. While a short tile is padded, the input
register takes at most two beats and ``s_axis_tready`` is then low. The range
check uses the value of ``WIDTH`` at the packet's first beat.

The first beat taken after a core reset starts a packet, whatever the source
meant it to be. The rest of a packet that a core reset cuts is therefore a
packet of its own, with the TUSER of its first remaining beat, and normally
ends as a short tile (for example, a reset after beat 499 leaves 524 beats,
padded with 500 zero pixels). Every later packet keeps its own framing.

Rotation
~~~~~~~~

Dispatched tiles (those not discarded) are numbered from 0 after a core reset.
Tile n goes to engine n mod 4, and finished tiles leave in the same order.

Filter
------

Frequency indices
~~~~~~~~~~~~~~~~~

The FFT bin f (0 to 31) has the signed frequency index k(f) = f for f < 16 and
f - 32 for f >= 16. The column bin gives kx, the row bin ky.

Phase coefficients
~~~~~~~~~~~~~~~~~~

The phase of a tile is

  phi(kx, ky) = A*kx^2 + B*ky^2 + C*kx*ky + D*kx + E*ky   (mod 2^32)

an unsigned 32-bit fraction of one turn. The five coefficients A to E (index
i = 0 to 4) are computed by the top from the tile's center u = 24*tc + 16,
v = 24*tr + 16 and the 30 quadratic registers ``QUAD_i_j`` of the shadow copy:

  P_i = q_i0 + q_i1*u + q_i2*v + q_i3*u*u + q_i4*u*v + q_i5*v*v   (mod 2^32)

All arithmetic is unsigned modulo 2^32, so every product keeps its low 32 bits.

The live ``QUAD`` registers are copied into the shadow copy at the first beat of
a packet when a commit is pending (``CTRL.COMMIT``). The copy takes the values
that the registers hold at the start of that cycle, and the commit is then no
longer pending. A write in that same cycle goes to the live register only. The
shadow copy is zero after a core reset, so every coefficient is then zero.

Cos and sin table
~~~~~~~~~~~~~~~~~

Each engine has a 256-entry table. Entry n holds a 16-bit cosine in bits 15:0
and a 16-bit sine in bits 31:16, both Q1.15. The host writes it (``TABLE_n``);
the intended content is c = round(32767*cos(2*pi*n/256)),
s = round(32767*sin(2*pi*n/256)). A core reset does not clear the table.

The filter value for a phase phi is interpolated from one entry:

==================  ==========================================================
Step                Value
==================  ==========================================================
entry               (c, s) = table[phi[31:24]]
fraction            t = phi[23:16], 0 to 255
slope               m = t * 201
cos correction      dc = (s*m + 2^20) >> 21
sin correction      ds = (c*m + 2^20) >> 21
filter value        fc = sat16(c - dc), fs = sat16(s + ds)
==================  ==========================================================

201 is 2*pi/65536 in units of 2^-21, the angle of one fraction step in radians.

Spectrum multiply
~~~~~~~~~~~~~~~~~

A sample x = (xr, xi) read in the inverse column pass is multiplied by the
filter value of its bin (kx, ky):

  pr = xr*fc - xi*fs,  pi = xr*fs + xi*fc

and enters the FFT as (satW((pr + 2^(14-G)) >> (15-G)), satW((pi + 2^(14-G)) >>
(15-G))).

FFT
---

Every pass computes 32-point transforms by radix-2 decimation in frequency, in
five stages. A sample inside the FFT has ``FFT_WIDTH`` bits. A 16-bit sample
enters as x * 2^G (except in the filtered pass) and leaves as
sat16(round_even(v, G)).

Twiddle factors are 16-bit with 1.0 = 16384. C[k] = round(16384*cos(2*pi*k/32))
and S[k] = round(16384*sin(2*pi*k/32)), with these values for k = 0 to 8 and the
usual symmetries for the rest:

===  =====  =====  =====  =====  =====  =====  =====  =====  =====
k    0      1      2      3      4      5      6      7      8
===  =====  =====  =====  =====  =====  =====  =====  =====  =====
C    16384  16069  15137  13623  11585  9102   6270   3196   0
===  =====  =====  =====  =====  =====  =====  =====  =====  =====

S[k] = C[8-k] for k = 0 to 8. The forward twiddle W^k is (C[k], -S[k]), the
inverse one (C[k], S[k]).

Stage s (1 to 5) works on blocks of 2*h samples with h = 16 >> (s-1). For
n = 0 to h-1 it pairs a = x[n] and b = x[n+h] of each block and gives

  x'[n]   = round_s((a + b) * 16384)
  x'[n+h] = round_s((a - b) * W^(n * 2^(s-1)))

where the complex product (dr, di) * (tr, ti) is (dr*tr - di*ti, dr*ti + di*tr)
and round_s(p) = satW(round_even(p, 14+q)) on each component. q is 1 in the
forward passes, so each stage halves, and 0 in the inverse passes. After stage 5,
the value at position j is bin bitrev5(j) of the transform.

Ties go to even in every stage and at the exit, because the forward stages
halve a + b, which is odd half of the time, and the inverse passes add all
1,024 bins into pixel (0, 0) and 32 bins into each pixel of column 0. A tie
rule that favours one side would raise pixel (0, 0) by about 512 LSB at
``FFT_WIDTH`` 16. The spectrum multiply, the interpolation and the blend round
half up, since their ties are rare (about one product in 2^(15-G) in the
multiply, none with the intended table in the interpolation) and move the mean
of no pixel by more than 0.05 LSB.

Passes
~~~~~~

A tile is processed in place in one tile SRAM (512 words of 64 bits), in four
passes. Words hold two pixels or two bins:

======  ======================================  ================================
Pass    Transform                               Result stored as
======  ======================================  ================================
1       forward, along each row                 row y, bins f and f+16 at word
                                                16*y + f (f = 0 to 15)
2       forward, along each column              row bin ky, column bins f and
                                                f+16 at word 16*ky + f
3       filter, then inverse along each column  row y, column bins f and f+16 at
                                                word 16*y + f
4       inverse, along each row                 pixels (y, 2m) and (y, 2m+1) at
                                                word 16*y + m
======  ======================================  ================================

Before pass 1 the tile is stored as pixels (y, 2m) and (y, 2m+1) at word
16*y + m. The output of the tile is the result of pass 4, which equals

  out = IDFT2(F * DFT2(in)) * (1024 / 1024)

up to the rounding above (the forward passes scale by 1/32 each and the inverse
passes by 1). With the identity filter (all phase coefficients zero and the
intended table) the error of each pixel is noise of about 16 LSB rms at
``FFT_WIDTH`` 16, on I and on Q, and its mean over random tiles is well below
that rms at every pixel, pixel (0, 0) and column 0 included.

Address map
~~~~~~~~~~~

Each pass reads 512 words and writes 512 words. The SRAM is single-port, so a
pass alternates a read slot and a write slot, and the FFT takes one sample a
cycle. The table gives the k-th word read and written (k = 0 to 511).

======  =================================  =================================  ==============================
Pass    k-th read                          k-th write                         FFT use
======  =================================  =================================  ==============================
1       16*(k/16) + k%16                   16*(k/16) + bitrev4(k%16)          32-point, natural order in
2, 3    16*(k%32) + k/32                   16*bitrev5(k%32) + k/32            two 32-point, interleaved
4       16*(k/16) + k%16                   16*(k/16) + bitrev4(k%16)          stage 1 on the word, then two
                                                                              16-point, interleaved
======  =================================  =================================  ==============================

In pass 1 a row's 16 words give samples 0 to 31 in order, and the bit-reversed
output pairs (j = 2k, 2k+1) are bins bitrev4(k) and bitrev4(k)+16, one word.

In passes 2 and 3 each read word gives one sample of column f (bits 31:0) and
one of column f+16 (bits 63:32) in consecutive cycles. The FFT runs two 32-point
transforms interleaved, with every delay doubled, and each output pair is one
word.

In pass 4 the word (f, f+16) feeds stage 1 directly, which gives a[f] and b[f]
in consecutive cycles. Stages 2 to 5 then run two interleaved 16-point
transforms (the even and the odd bins of the result) with the same doubled
delays as passes 2 and 3, and each output pair is pixels (2m, 2m+1) with
m = bitrev4(k%16).

Schedule
~~~~~~~~

A pass starts reading when the words it needs have been written, and never
shares a read slot with the previous pass. The engine's tile period, from the
first read of pass 1 to the last write of pass 4, is at most 4,300 cycles.
The reference model replays the address map with the RTL's pass start times and
latencies and checks that no word is read before it is written.

Blend
-----

The blend unit takes finished tiles in rotation order, 1024 pixels each in
raster order, and writes 576 pixels of each tile to ``m_axis_``.

Weights
~~~~~~~

The crossfade weight of band position i (0 to 7), with 1.0 = 32768, is
w[i] = round(32768*(0.5 - 0.5*cos(pi*(i + 0.5)/8))):

===  ===  ====  ====  =====  =====  =====  =====  =====
i    0    1     2     3      4      5      6      7
===  ===  ====  ====  =====  =====  =====  =====  =====
w    315  2761  7282  13188  19580  25486  30007  32453
===  ===  ====  ====  =====  =====  =====  =====  =====

mix(new, old, i) = old + ((w[i]*(new - old) + 2^14) >> 15), on I and Q
separately.

Bands
~~~~~

The column band holds the raw pixels of local columns 24 to 31 of the last
finished tile (32 rows of 8 columns) and that tile's (tc, tr). The row band
holds, for each stripe column X (0 to 959), the horizontally blended pixels of
local rows 24 to 31 of the last tile finished at that tile column, with that
tile's row tr for each tile column. All tags are invalid after a core reset.

For tile (tc, tr) and its pixel p(y, x):

- h(y, x) = mix(p(y, x), cb(y, x), x) for x < 8 when the column band holds tile
  (tc-1, tr), else p(y, x).
- o(y, x) = mix(h(y, x), rb(y, 24*tc + x), y) for y < 8 when the row band at
  tile column tc holds tile row tr-1, else h(y, x).
- The pixels o(y, x) for y and x below 24 leave in raster order, 576 beats,
  with the tile's TUSER on every beat and TLAST on the last.
- The column band then holds p(y, x) for x >= 24 and the tag (tc, tr); the row
  band holds h(y, x) for y >= 24 and x < 24 at X = 24*tc + x, tagged tr.

The local columns 24 to 31 of a stripe's last tile and the rows 24 to 31 of its
last tile row are stored and never output.

Sustained rate
--------------

With input beats offered every cycle and the output always ready, four tiles
take at most 4,400 cycles in steady state (about 61 Mpixel/s of finished
pixels at 117.5 MHz). The testbench measures it as ``four_tile_cycles``, the
cycles between the last output beats of tile n and tile n+4.
