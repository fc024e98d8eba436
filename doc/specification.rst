.. ----------------------------------------------------------------------------
.. specification.rst
.. Taupo-DTM functional and implementation specification
.. ----------------------------------------------------------------------------

==========================================
Taupo-DTM Dynamic Tone Mapping Block
==========================================

1. Design
=========

Taupo-DTM applies SMPTE ST 2094-40 dynamic tone mapping in the display pipe
of a TV processor, between the EOTF stage and panel processing. It accepts two
pixels of 16-bit linear RGB per cycle on AXI4-Stream and returns two
tone-mapped pixels per cycle in the same format. The block is one flat ASAP7
hard macro named ``taupo_dtm``, clocked by ``core_clk`` at 1.125 GHz
(889 ps). At ``NUM_WINDOWS = 2`` it holds about 83,000 standard cells and
five SRAM macros (section 13.1).

Input codes are linear light with code 65535 at 10,000 cd/m2. Output codes
are linear light relative to the panel peak, so that code 65535 is the
panel's own maximum. Each window's tone curve maps maxRGB of the input to an
output level, and one gain derived from that level is applied to all three
channels, so hue is kept. A saturation weight scales the gain applied to each
channel's distance below maxRGB.

The number of windows blended per pixel is the parameter ``NUM_WINDOWS``
(2 or 3). Window 0 always covers the whole frame. Windows 1 and up are
elliptical. Throughput is two pixels every cycle whatever the parameter.

The Python model ``model/dtm_model.py`` is the bit-exact reference for every
number in sections 4 to 7. Where this document and the model disagree, both
are wrong and are corrected together.

2. Interfaces
=============

2.1 Ports
---------

All ports are synchronous to ``core_clk``. Every output is driven by a
flip-flop placed at its pin. Five inputs are used in the cycle they arrive,
ahead of any flip-flop. ``s_axis_tvalid``, ``s_axis_tuser[1]`` and ``s_axis_tlast`` set the next
value of ``s_axis_tready``, ``m_axis_tready`` selects the output register's
next beat, and ``core_rst_n`` clears the two handshake flip-flops (section
9). Every other input is used only after a flip-flop at its pin has
captured it. The port list is given in the table below.

=================================  ====  =====  =====  ===========================================================
Port                               Dir   Width  Edge   Use
=================================  ====  =====  =====  ===========================================================
``core_clk``                       in    1      south  the only clock
``core_rst_n``                     in    1      south  synchronous reset, active low
``scan_en``                        in    1      south  scan shift enable, also the clock gates' test enable
``scan_in``                        in    8      south  scan chain inputs
``scan_out``                       out   8      south  scan chain outputs
``s_axis_tvalid``                  in    1      west   input handshake
``s_axis_tready``                  out   1      west   input handshake
``s_axis_tdata``                   in    96     west   pixel 0 in bits 47:0, pixel 1 in 95:48, R, G, B from the low bits
``s_axis_tuser``                   in    2      west   bit 0 start of frame, bit 1 configuration beat
``s_axis_tlast``                   in    1      west   end of line, or end of configuration packet
``m_axis_tvalid``                  out   1      east   output handshake
``m_axis_tready``                  in    1      east   output handshake
``m_axis_tdata``                   out   96     east   as ``s_axis_tdata``
``m_axis_tuser``                   out   1      east   start of frame
``m_axis_tlast``                   out   1      east   end of line
=================================  ====  =====  =====  ===========================================================

The cycle-level behaviour at the ports, including every case where two
requests meet on one resource, is specified in the interface description
(``doc/interface.rst``).

2.2 Pixel beats
---------------

A pixel beat carries pixel 0 (even x) in bits 47:0 and pixel 1 (odd x) in
bits 95:48. Each pixel holds R in its low 16 bits, then G, then B.
``s_axis_tuser[0]`` marks the first beat of a frame and ``s_axis_tlast``
the last beat of a line. The output beat carries the same flags.

2.3 Configuration packets
-------------------------

A configuration packet is a run of beats with ``s_axis_tuser[1]`` set,
closed by ``s_axis_tlast``. Beat k carries metadata word k in
``tdata[63:0]`` and the word address k in ``tdata[69:64]``. Bits 95:70 are
ignored, and so is ``s_axis_tuser[0]`` on a configuration beat.
Configuration beats are consumed and never appear on ``m_axis``.
Packets are sent during vertical blanking, ahead of the frame they apply to.

A packet holds two global words and sixteen words for each window it
carries. Window w starts at word 16 x (w + 1). The global words are given in
the table below.

====  ======  ==========================================================
Word  Bits    Field
====  ======  ==========================================================
0     7:0     packet type, 0x40
0     15:8    word count, 16 x (windows + 1)
0     17:16   windows carried, 1 to 3
1     15:0    panel peak P, in input codes (65535 = 10,000 cd/m2)
1     28:16   frame height in lines
1     32      tone mapping enable
1     33      blend mode (0 weighted, 1 layered)
1     34      saturation mapping enable
1     40:35   saturation weight, unsigned with 3 fraction bits
====  ======  ==========================================================

The words of one window are given in the table below, with offsets from the
window's first word. Words 2 to 15 of the packet and offsets 10 to 15 of a
window are reserved and ignored. Geometry words of window 0 are ignored,
and so are the bits of a used word that the tables do not list.

======  ======  ==========================================================
Offset  Bits    Field
======  ======  ==========================================================
0       47:0    maxscl R, G, B, 16 bits each
0       63:48   average maxRGB (carried, not used)
1       63:0    maxRGB percentiles 1, 5, 10 and 25%, 16 bits each
2       63:0    maxRGB percentiles 50, 75, 90 and 95%
3       31:0    maxRGB percentiles 98 and 99.98%
3       35:32   Bezier anchor count n, 0 to 15
4       59:0    anchors 1 to 6, 10 bits each
5       59:0    anchors 7 to 12
6       29:0    anchors 13 to 15
7       12:0    ellipse centre x, pixels
7       28:16   ellipse centre y, lines
7       47:32   cos of the rotation angle, signed, 14 fraction bits
7       63:48   sin of the rotation angle, signed, 14 fraction bits
8       12:0    internal semi-major axis a, pixels
8       28:16   internal semi-minor axis b, pixels
8       44:32   external semi-major axis e, pixels
9       12:0    window box x0
9       28:16   window box y0
9       44:32   window box x1
9       60:48   window box y1
======  ======  ==========================================================

The rotation is carried as its cosine and sine, which the host computes from
the metadata's ``rotation_angle``, the clockwise angle of the ellipse from the
positive x axis in SMPTE ST 2094-40. Lines are counted downward, so the host
writes c = cos and s = sin of that angle, each times 2^14 and rounded, and
the semi-major axis then lies along (c, s) in (pixel, line) coordinates
(section 5.1). The standard carries ``bezier_curve_anchors`` in units of
1/1023, and the packet in units of 1/1024. The host writes each anchor as the
metadata's value times 1024/1023, rounded and limited to 1023, so an anchor
of 1.0 is carried 1/1024 low. The percentiles are maxRGB values in input
codes.

2.4 Packet checks
-----------------

A packet is well formed when all of the checks below hold. A packet that
fails any of them is malformed. It is consumed and dropped, and it never
starts a table rebuild.

#. The first beat has address 0, its type is 0x40 and it carries 1 to 3
   windows.
#. The word count equals 16 x (windows + 1).
#. Beat k has address k for every beat.
#. ``s_axis_tlast`` is set on the beat with address count - 1 and on no
   earlier beat.
#. No pixel beat arrives before the packet's last beat. A pixel beat that
   does arrive cuts the packet short and is processed as a pixel.
#. The panel peak is at least 256.
#. For each elliptical window carried (1 to windows - 1), a and b are at
   least 16, a < e <= 8a, and the cosine and sine lie in -16384 to 16384.

A packet whose first beat arrives while a frame is in progress (section 8)
is also consumed and dropped, unwritten. If it is well formed, its frame
height still takes effect at the next start of frame (section 8.2).

3. Arithmetic conventions
=========================

All arithmetic is integer. Rounding is round half up, written
rnd(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift, so negative values
round toward plus infinity at a half. clip(v, lo, hi) limits v to the range.
Widths below are the largest values reached, and the RTL is sized so that no
intermediate value wraps.

The fixed-point quantities of the pixel path are listed in the table below.

===================  ======  =================================================
Quantity             Bits    Meaning
===================  ======  =================================================
input channel        16      linear code, 65535 = 10,000 cd/m2
level y              20      panel-relative, 2^20 = panel peak
table base           20      y at a breakpoint, clipped to 2^20 - 1
table slope          14      rise over the segment in units of 4 codes of y
fraction             11      position inside a segment, 2048 = one segment
window weight        12      0 to 2048, 2048 = 1.0
saturation weight    6       8 = 1.0
reciprocal           17      1/(1 + u), 65536 = 1.0
output channel       16      linear code, 65535 = panel peak
===================  ======  =================================================

4. Tone curve
=============

4.1 Breakpoints
---------------

Each curve table has 256 entries, one for each segment of the input range.
Segments are spaced by leading-one position, in the manner of the
non-uniform segmentation of the numeric function generators (Numeric
Function Generators Using Decision Diagrams for Discrete Functions,
sections 2.1 and 2.2). A maxRGB value m with leading one at bit p is
normalised to the mantissa mn = (m << 15) >> p, a 16-bit value with bit 15
set. The table index is {p, mn[14:11]} and the fraction inside the segment
is mn[10:0]. Each octave therefore holds 16 segments whose width is a power
of two, so the slope needs no divider. For p < 4 the fraction is zero and
only the entries that m can reach are used.

Breakpoint i (0 to 255) with p = i >> 4 and f = i & 15 lies at
x_i = ((16 + f) << p) >> 4. Breakpoint 256 lies at x = 65536. The curve is
evaluated at all 257 breakpoints.

4.2 Knee
--------

The knee is derived for each window from its maxRGB percentiles and the
panel peak. Let M be the largest of the window's three maxscl values and P
the panel peak. The terms below are computed once for each window.

========================  ===========================================================
Term                      Value
========================  ===========================================================
linear slope S            floor(2^36 / P)
knee K                    P when M <= P, else min(75th percentile, P >> 1)
inverse span              floor(2^32 / (M - K)) when M > P, else 0
knee level Ky             min(rnd(K x S, 16), 2^20)
========================  ===========================================================

Below the knee the block keeps the absolute luminance of the content. When
the content fits the panel (M <= P) the curve is linear up to the panel peak
and clipped above it.

4.3 Bezier segment
------------------

Above the knee the curve follows the window's Bezier segment of degree
N = n + 1, with anchors A_0 = 0, A_1 to A_n from the packet (10 bits, 1024
= 1.0) and A_N = 1024. The coefficients are c_k = C(N, k) x A_k, where
C(N, k) is the binomial coefficient. For a breakpoint x the curve level
y(x) is defined as follows.

#. If x <= K, y = min(rnd(x x S, 16), 2^20).
#. Else if x >= M, y = 2^20.
#. Otherwise t = min(rnd((x - K) x inverse span, 16), 65536) and
   s = 65536 - t. With total = 0 and power = t, for k = 1 to N in turn:
   total = rnd(total x s, 16) + rnd(c_k x power, 10), then
   power = rnd(power x t, 16). The Bernstein sum is B = min(total, 65536),
   and y = min(Ky + rnd((2^20 - Ky) x B, 16), 2^20).

The loop evaluates the Bernstein form sum of c_k t^k s^(N-k) with every term
positive, so no cancellation occurs and the partial sums stay below 2^32.
Both products of a step use the values of the step before, so they run in
parallel.

4.4 Table entries
-----------------

Entry i holds base_i = min(y(x_i), 2^20 - 1) and
slope_i = min(rnd(max(y(x_(i+1)) - y(x_i), 0), 2), 16383). A curve with
falling anchors is held flat over the falling segment. The 34-bit word is
{slope, base} with base in bits 19:0. Both lanes' tables of a window hold
the same words.

5. Window weighting
===================

5.1 Quadratic form
------------------

For an elliptical window the builder derives the quadratic form
Q(dx, dy) = A dx^2 + B dx dy + C dy^2 in units of 2^-32, where dx and dy are
the pixel's offsets from the ellipse centre. With c and s the packet's
cosine and sine, the terms are given in the table below.

=====================  ==========================================================
Term                   Value
=====================  ==========================================================
inverse major          floor(2^32 / (a x a))
inverse minor          floor(2^32 / (b x b))
A                      rnd(c^2 x inverse major + s^2 x inverse minor, 28)
C                      rnd(s^2 x inverse major + c^2 x inverse minor, 28)
B                      rnd(2 c s x (inverse major - inverse minor), 28)
outer                  (e^2 x inverse major) >> 16
ramp width W           max(outer - 2^16, 1)
shift                  max(0, bit length of W - 12)
ramp                   floor(2^23 / (W >> shift))
=====================  ==========================================================

Q equals 2^32 on the internal ellipse. The external ellipse is the internal
one scaled by e / a, on which Q >> 16 equals outer.

5.2 Forward differencing
------------------------

Lane L computes pixel x = 2j + L of beat j in each line. Q is tracked in
each lane by forward differences, with no multiplier in the pixel path. Along
a line x steps by 2, so the first difference is A(4 dx + 4) + 2B dy and the
second difference is 8A. From one line to the next the row start value
changes by B dx0 + C(2 dy + 1), which itself changes by 2C, and the first
difference along the row changes by 2B. The builder supplies the start
values at x = L, y = 0 for both lanes and the three steps. The accumulators
are 56 bits wide, which holds every value for coordinates 0 to 8191. Lines
longer than 8192 pixels and frames taller than 8192 lines are outside the
supported range.

5.3 Weight
----------

A pixel outside the window box (x0 <= x <= x1, y0 <= y <= y1) has weight 0.
Inside the box, with level = Q >> 16, the weight is 2048 when
level <= 2^16, 0 when outer - level <= 0, and otherwise
min(2048, rnd(((outer - level) >> shift) x ramp, 12)). The weight therefore
ramps linearly in Q from the internal to the external ellipse. Windows at or
beyond the active count have weight 0.

6. Pixel lane
=============

6.1 Curve reads and interpolation
---------------------------------

Each lane computes m = max(R, G, B), the index and the fraction of section
4.1, and reads the tables of every active window. The level of window w is
y_w = base_w + rnd(slope_w x fraction, 9).

6.2 Blending
------------

Window 0's level y_0 is blended with the elliptical windows' levels by their
weights w_1 and w_2 (w_2 = 0 when only two windows are active). The
products are p_i = rnd(w_i x (y_i - y_0), 11). The two blend modes share
one multiplier and need no per-pixel divider.

Weighted mode averages the levels, y = (y_0 + w_1 y_1 + w_2 y_2) /
(1 + w_1 + w_2), written as y = y_0 + (p_1 + p_2) x R(w_1 + w_2). R is a
piecewise-linear reciprocal of 1 + u/2048 over u = 0 to 4096 in 16 segments
of 256: with j = u >> 8 and o = u & 255,
R = BLEND_BASE[j] - rnd(BLEND_STEP[j] x o, 8), and
y = y_0 + rnd((p_1 + p_2) x R, 12).

Layered mode places window 2 over window 1 over window 0. It is written as
y = y_0 + p_1 + p_2 - rnd(w_2 x p_1, 11), which equals
a_1 + w_2 (y_2 - a_1) with a_1 = y_0 + p_1.

The result is clipped to 0 to 2^20 - 1. The table of BLEND_BASE is given
below, with BLEND_BASE[j] = round(2^23 / (2048 + 256 j)) and
BLEND_STEP[j] = BLEND_BASE[j] - BLEND_BASE[j + 1] (BLEND_STEP[16] = 0).

====  ==========  ====  ==========  ====  ==========
j     BLEND_BASE  j     BLEND_BASE  j     BLEND_BASE
====  ==========  ====  ==========  ====  ==========
0     4096        6     2341        12    1638
1     3641        7     2185        13    1560
2     3277        8     2048        14    1489
3     2979        9     1928        15    1425
4     2731        10    1820        16    1365
5     2521        11    1725
====  ==========  ====  ==========  ====  ==========

6.3 Reciprocal of maxRGB
------------------------

The gain needs the level divided by m. The reciprocal of m uses the same
index and fraction as the table read, following the leading-one
normalisation of the logarithmic converter (A Low-Power Unified Arithmetic
Unit for Programmable Handheld 3-D Graphics Systems, section II.A) and the
offset-input interpolation of the numerical function generators (Numerical
Function Generators Using Bilinear Interpolation, sections 2 and 3). The
mantissa reciprocal is r = RECIP_BASE[f] - rnd(RECIP_STEP[f] x fraction, 11)
with f = mn[14:11], so that 1/m = r x 2^-(16 + p). The constants are held in
logic and listed below, with RECIP_BASE[f] = round(2^20 / (16 + f)) and
RECIP_STEP[f] = RECIP_BASE[f] - RECIP_BASE[f + 1].

====  ==========  ====  ==========  ====  ==========
f     RECIP_BASE  f     RECIP_BASE  f     RECIP_BASE
====  ==========  ====  ==========  ====  ==========
0     65536       6     47663       12    37449
1     61681       7     45590       13    36158
2     58254       8     43691       14    34953
3     55188       9     41943       15    33825
4     52429       10    40330       16    32768
5     49932       11    38836
====  ==========  ====  ==========  ====  ==========

6.4 Gain and output
-------------------

The gain and the output channels are computed as listed below, where sw is
the saturation weight (8 when saturation mapping is disabled).

#. gain = rnd(y x r, 16), the level over m in units of 2^-p.
#. weighted gain g = rnd(gain x sw, 3).
#. For each channel c, drop = rnd(g x (m - c), p) (no rounding when p = 0).
#. value = clip(y - drop, 0, 2^20 - 1), and the output code is
   min(rnd(value, 4), 65535).

A channel equal to maxRGB leaves at the level itself. With sw = 8 every
channel keeps its ratio to maxRGB. A larger weight pushes the other channels
further below maxRGB and a smaller one pulls them toward it.

6.5 Black and bypass
--------------------

A pixel with m = 0 leaves as 0 in every channel and every mode. A pixel of a
frame in bypass leaves unchanged, with the normal latency.

7. Curve builder
================

7.1 Sequence
------------

When a well-formed packet has been written, the builder reads the global
words and, for each window w below min(windows carried, ``NUM_WINDOWS``),
derives the knee terms, the Bezier coefficients and the 257 curve levels,
and writes the 256 table entries. For each elliptical window it then derives
the quadratic form, the forward-difference start values and steps and the
ramp. At the end it waits until the pixel pipe is empty and then replaces
the whole pending parameter set at once (section 8.3).

7.2 Cycle count
---------------

The builder evaluates the Bernstein sum on a datapath of three two-stage
multipliers (30 x 17, 24 x 17 and 17 x 17 bits), with the products of one
step registered before the add. A step therefore takes three cycles from
issue to result, and three breakpoints take turns so that one step issues
every cycle. The 257 breakpoints run in 86 rounds of three, each round taking
one set-up slot and N steps. Every breakpoint runs all N steps whatever its
region, with t = 0 and s = 65536 where the curve is linear or clipped, so the
count does not depend on the data. The divisions are sequential, one quotient
bit a cycle, and the ellipse terms use a sequential Booth multiplier.

The cycle count from the start of the build to its end, with the table
writes never held, is given below for c windows of degrees N_w.

==================================  ====================================
Part                                Cycles
==================================  ====================================
global words and 2^36 / P           35
each window: set-up and division    32
each window: Bernstein rounds       258 (N_w + 1)
each window: last results, write    6
each elliptical window              342
commit, after an empty pipe         2
total                               638 c - 305 + 258 x sum of N_w
==================================  ====================================

The worst case is three windows with 15 anchors each (N_w = 16), which
takes 638 x 3 - 305 + 258 x 48 = 13,993 cycles. The bound of 20,000 cycles
from the packet's last beat leaves 6,007 cycles for the decoder's closing
cycles, the drain of the pipeline before the first table write and the wait
for an empty pipeline before the commit. With no pixel beat in flight at the
packet's last beat, accepted at edge L, the builder starts at edge L + 3,
ends B cycles later, and the next beat can be accepted at edge L + 5 + B,
where B is the count above. With ``NUM_WINDOWS = 2`` the worst case is two
windows with 15 anchors each, B = 638 x 2 - 305 + 258 x 32 = 9,227 cycles,
and the start of frame is accepted 9,232 cycles after the packet's last
beat. With beats in flight, the drain and the wait add a few tens of cycles
when the output is not back-pressured.

8. Operation
============

8.1 Frames
----------

A frame is in progress from its start-of-frame beat until the last line of
the frame height latched at that start, counted by ``s_axis_tlast``, or
until the next start of frame. A frame height of 0 never puts a frame in
progress, and the height is 0 after reset.

8.2 Packets and banks
---------------------

The metadata SRAM holds two banks of 64 words, current and pending. The
packet decoder writes the pending bank while the builder is idle. When a
well-formed packet ends outside a frame, the builder reads the pending bank,
rebuilds the tables of every window the packet carries and derives the
parameter set. At the next start of frame the banks swap, so the next packet
is written into the other bank.

A packet whose first beat arrives while a frame is in progress is consumed
and dropped without being written. A malformed packet is consumed and
dropped at any time. Neither can hang the block or rewrite a table in use.
Every well-formed packet, built or dropped, sets the frame height that is
latched at the next start of frame. A source change that cuts a frame short
is therefore followed by a correct height within one frame.

Configuration beats are held off while the builder is busy, so two complete
packets in one blanking interval are built in turn and the last one applies
to the next frame.

8.3 Parameter set and tables
----------------------------

The builder derives the whole per-pixel parameter set into pending
registers: the forward-difference start values and steps, the ramp terms and
box of each elliptical window, the active window count, the blend mode, the
saturation weight and the enables. Decoded settings act only through this
set. Each pipeline stage takes its own copy of the parameters it uses as the
start-of-frame beat passes it, so beats of the previous frame still in the
pipeline keep their own parameters, and the pixel path never reads the
metadata SRAM. The builder also replaces the pending set only while the
pipeline is empty, so a start-of-frame beat held behind a stalled output
can never copy a set that belongs to a later packet.

The curve tables are single-buffered, because each 256x34 SRAM holds exactly
one curve. The builder writes a table only while no beat is at or ahead of
the SRAM output stage, so a write during an output stall cannot change the
words held at the SRAM output for the last beats of a frame. Every pixel
beat, the start of frame included, is held off while a rebuild is pending or
running. The rebuild ends within 20,000 cycles of the packet's last beat
when the output is not back-pressured, so in normal video it ends during
vertical blanking and nothing is held off.

8.4 Bypass
----------

After reset the block is in bypass, passing pixels unchanged with the normal
latency, until the first well-formed packet has been built and a frame has
started with tone mapping enabled. A frame that starts with tone mapping
disabled is also passed unchanged.

9. Reset
========

``core_rst_n`` is registered at the pin and distributed by a pipelined reset
tree with one registered leaf for each unit. Only control state is reset.
Because a synchronous reset acts only on a clock edge, each reset leaf is
ORed into the enable of every clock gate it serves, and the lane advance
resets to 1. ``s_axis_tready`` and ``m_axis_tvalid`` are low while any stage
behind the port is in reset.

The reset tree has a pin register, a trunk register and one leaf register
for each unit (stream control, packet decoder, curve builder and pixel
pipe), so a unit enters reset three edges after ``core_rst_n`` is first
sampled low and leaves it three edges after it is first sampled high. The
``s_axis_tready`` and ``m_axis_tvalid`` flip-flops are cleared by the pin
itself, by the pin register, by the trunk and by the stream control leaf.
Both handshakes are therefore low from the first edge at which
``core_rst_n`` is sampled low until every leaf has left reset, and no beat
is accepted while any unit behind the port is in reset. A pulse of one cycle
resets every unit, and there is no minimum pulse width. ``core_rst_n``
reaches these two flip-flops, placed at the west and east pins, before it is
registered, so the path from the south pin to them is timed with the input
delay of the south inputs. The port behaviour during and after reset is
given in section 4 of the Taupo-DTM Interface Description.

A reset clears the valid bits of the pipeline, the output skid buffer, the frame
and line counters, the bank select, the packet decoder, the builder's
sequencer and its parameter-valid flag, and the start-of-frame and last flags
of the output register. The block therefore returns to bypass, the curve
tables are treated as empty, the frame height is 0, and no control output is
unknown after reset. Table contents and data registers are not reset.

10. Pipeline and latency
========================

The pixel pipe is 15 stages deep (``PIPE_DEPTH``). Every multiplier takes
two stages, the first ending in a carry-save register and the second doing
the final add. The stages of a lane and of the window weighting are given
below, counted from the beat's entry into the pipe.

=======  ======================================================  ==============================================
Stage    Lane                                                    Window weighting
=======  ======================================================  ==============================================
1        maxRGB, leading-one position, index and fraction         frame flags copied at start of frame
2        table address to the SRAMs, SRAM read                    Q accumulators step as the beat enters
3        read data registered at once                             level, inner and outer test, box test
4        interpolation products, first half                       ramp product, first half
5        interpolation add, differences to window 0               weight
6        blend products, first half, normaliser table             (weights enter the blend)
7        blend products rounded, operands chosen by mode
8        shared blend multiplier and reciprocal, first half
9        blend add and clip give the level, reciprocal add
10, 11   gain
12, 13   saturation weight, channel distances, bypass and black
14, 15   drop per channel, subtract, round and saturate
=======  ======================================================  ==============================================

The bypass, blend mode, saturation weight and window count are copied in
stage 1 as the start-of-frame beat enters and then travel with each beat.
The window steps, box and ramp terms are copied in stages 2 and 3 as the
start-of-frame beat passes, when the accumulators load their start values.
Bypass and black pass through the same datapath with level 16 m and gain
2^(p + 4), which returns every channel exactly, so the input pixel travels
only to stage 12.

The latency from acceptance at ``s_axis`` to the output beat is
``PIPE_DEPTH`` + 2 = 17 cycles when the output is not back-pressured. The
two further cycles are the input register and the output register, so the
pipe leaves seven cycles of the 24-cycle bound unused.

11. Memories
============

The SRAMs are the kit's fakeram macros. Their Liberty has only a typical
view, so timing derates their delay arcs by 10% and raises their setup
and hold requirements by 10%. The instances are listed below.

=====================  ================  =====  ==========  ==================================
Group                  Macro             Count  Words x b   Use
=====================  ================  =====  ==========  ==================================
metadata               fakeram7_128x64   1      128 x 64    two banks of packet words
curve tables           fakeram7_256x34   2 N    256 x 34    20-bit base, 14-bit slope
=====================  ================  =====  ==========  ==================================

Each SRAM is single-ported. The decoder writes the metadata SRAM only while
the builder is idle, and the builder writes the curve SRAMs only while no
beat is at or ahead of their output stage. A curve SRAM's output is itself a
pipeline stage, so the curve SRAMs have their own clock gate, enabled by the
lane advance, a builder write or reset, with ``ce_in`` tied high. A stall
then holds the word in flight, and the macro never sees an edge with
``ce_in`` low, after which its model drives unknown data. The kit ships no
model of fakeram7_128x64 and its model of fakeram7_256x34 ORs a written word
into the old one, so the project supplies both models in ``rtl/models``.

12. Clocking and test
=====================

``core_clk`` is the only clock. The block has two modes, ``func`` at 889 ps
with ``scan_en`` low and ``shift`` at 5 ns. The tester holds ``scan_en``
high while it shifts, and ``shift`` times ``scan_en`` itself at the tester
budgets, for its switch between shift and capture. Clock gates stop the lanes
during a stall and while the pipeline is empty, the builder when idle and
the decoder between packets. Each gate is an integrated clock gate behind
the wrapper ``dtm_clock_gate`` with its test enable on ``scan_en``. Every
flip-flop is replaced by a scan flip-flop in the flow and stitched into
eight chains of near-equal length, ordered by placement. The physical plan
(floorplan, pin channels, clock tree, power grid and the chip strap pitch
assumed for static IR drop) is given in ``doc/physical.rst``.

13. Budgets
===========

The targets of the block are given below.

=========================  ===============================================================
Budget                     Value
=========================  ===============================================================
Clock                      889 ps at SS, 0.63 V, 100 C; hold also at FF; 5% OCV
Uncertainty                setup 27 ps, hold 8 ps, in both modes
Port delays, func          input 400 ps, output 355 ps
Port delays, shift         input 45%, output 40% of the 5 ns period
Latency                    24 cycles at most, pixel in to pixel out, output not back-pressured
Throughput                 two pixels every cycle within a frame
Table rebuild              20,000 cycles at most from the packet's last beat
Static IR drop             2% of the supply on each rail
Threshold voltage mix      SLVT at most 28% of cells, RVT at least 30%
Outline                    rectangle near 1.6:1, long side west to east, 56% starting utilization
=========================  ===============================================================

13.1 Size
---------

The block was first planned at about 50,000 standard cells and seven SRAMs,
from an estimate of 6,000 um2 of logic and three windows. The first
synthesis (run 01) gave the counts below, with no function cut or added.

=============  ===========  ===========  ==========  ======================
NUM_WINDOWS    All cells    Flip-flops   SRAMs       Logic area (um2)
=============  ===========  ===========  ==========  ======================
3              107,554      11,078       7           13,919
2              82,583       8,316        5           10,692
=============  ===========  ===========  ==========  ======================

Most of the logic is in the carry-save trees of the multipliers and in the
window accumulators. Each lane holds eight two-stage multipliers of 6 x 3 to
23 x 16 bits (interpolation, blend, gain, saturation and three channel
products), and the window weighting holds 56-bit forward-difference
accumulators for each elliptical window and lane. The curve builder adds
three Bernstein multipliers and the ellipse solver. ``NUM_WINDOWS`` is
therefore 2, which keeps the throughput.

The planned size stays at about 50,000 standard cells, and sign-off
accepts at most 1.5 times that (75,000), counting every cell but buffers
and ties. The two-window block synthesizes to 82,980 cells and five SRAMs,
of which 77,617 count (run 20), 1.55 times the plan, so its size is a miss
and is listed as open. Meeting the bar would need about 2,600 fewer cells,
from a smaller pixel pipe with fewer or narrower multipliers and
accumulators in each lane, or from another synthesis of the same RTL.
Neither is built. The outline follows from the synthesized area at 56%
starting utilization (section 14).

14. RTL freeze
==============

The RTL is frozen at commit afecf6b with ``NUM_WINDOWS = 2``. From the
freeze on, the outline below is a fixed target, and an RTL change needs a
reason from a report, a review finding or a failing test. The figures of the
frozen RTL are given below.

Changes after the freeze:

- Commit 25f2e55. The ellipse solver's request to the divider held its step count (25 or 24)
  in a five-bit register whose upper four bits only ever load the same
  value. Synthesis removes the two constant-one bits, and the sign-off RTL
  check (run 06) found them without a partner in the netlist, with six
  registers (the divider's ``remaining[4:3]`` and the solver's
  ``iterations_left``) unproved behind them. Only the lowest bit is now a
  register and the upper four are constant. The bench runs and coverage
  passed unchanged on the new RTL. Synthesis then gave 83,196 cells and
  10,624.7 um2 of cells; the outline stays the frozen one (56.08% starting
  utilization), held by the flow setting ``CORE_SIZE``.
- The ellipse solver's step count for the multiplier is a register loaded
  beside the program word, from the same program entry. Synthesis had built
  that register at the program ROM's output (``y_iterations``) where the
  RTL had only logic, and the sign-off RTL check of runs 07 and 08 left
  ``iterations_left[3:0]`` unproved behind it. The RTL now holds the same
  registers as the netlist. Function is unchanged.
- Reset. A beat offered in the first cycle after a reset pulse of 1 or 2
  cycles was accepted and then discarded (review finding P1). The pin's
  value now drops ``s_axis_tready`` and ``m_axis_tvalid`` at the first edge
  at which it is sampled low, whatever the width of the pulse, and the
  shortest pulse of 4 cycles is no longer a rule (section 9).
- The start-of-frame and last flags of the output register are reset, so
  that ``m_axis_tuser`` and ``m_axis_tlast`` are known from reset on
  (review finding P2). The data bits are not reset.

==============================  ============================================
Figure                          Value
==============================  ============================================
Synthesized cells               82,981 standard cells and 5 SRAMs
Synthesized cell area           10,602.4 um2, and 1,861.4 um2 of SRAMs
Scan growth allowed             614.3 um2
Die                             198.936 x 125.280 um
Core                            194.616 x 120.960 um, aspect ratio 1.61
Starting utilization            56.0% of the core (cells, scan growth,
                                taps and SRAMs)
==============================  ============================================
