###########################
Seabreeze-TMO Specification
###########################

Seabreeze-TMO is the adaptive tone-mapping block of an endoscopy video
processor. It receives demosaiced 12-bit RGB from the ISP front end on a 72-bit
AXI4-Stream, two pixels per beat, and sends 10-bit RGB to the video encoder on
a 64-bit AXI4-Stream with backpressure. Configuration arrives in the input
stream as short packets in vertical blanking and takes effect at the next
frame. The ports, their timing and the register fields are specified in the
Seabreeze-TMO Interface.

========
1 Design
========

1.1 Function
------------

Every pixel is scaled by a Naka-Rushton photoreceptor response. The response
is the luminance raised to a programmable exponent, divided by the same power
of the luminance plus the power of a semisaturation constant. The constant
follows the local adaptation luminance La, which is the bilinear expansion of
two coarse grids at 1/32 and 1/64 of full resolution. Each grid cell tracks the
mean luminance of its area with separate rates for brightening and darkening.
A frame is mapped with the grid state left by earlier frames, and its own
luminance then updates that state for the frames after it.

1.2 Data flow
-------------

Input beats cross from the stream clock to the core clock in the input FIFO.
The packet decoder takes configuration packets out of the stream and numbers
the pixel beats by line and column. The luminance unit computes the luminance
of both pixels of a beat, which then feeds two paths.

The pixel path carries each beat through two lanes, one for each pixel, to the
output stage. The grid path bins the luminance 2x2 and reduces it through five
Gaussian stages to the 1/32 and 1/64 grids. Rows of those grids update the
adaptation state. The expand reads the state one grid column ahead of the
pixels and passes each lane the interpolated columns it needs.

Two lanes carry two pixels per core cycle, or 212 Mpixel/s, against the
148.5 Mpixel/s of 1080p60 with blanking. A single lane cannot carry 1080p60,
so the RTL builds exactly two lanes (``LANES`` = 2 in the architecture plan,
section 1). A one-lane build, which would take each beat over two cycles, is
not implemented.

1.3 Implementation and revisions
--------------------------------

The block is one hard macro on sky130hd (sky130A), implemented flat as the
single level ``seabreeze_tmo``. The RTL keeps one module for each unit.

Two revisions are delivered. Rev A is the base outline. Rev B is the same
netlist in an outline whose east edge moves west by 2.5% of the die width, to
give the encoder a full-height strip. Only sizing and buffering by repair may
change the rev B netlist, and its SRAMs may move. Its north, south and west
pins stay where they are in rev A, in position, layer and size, and its east
pins keep their order and spacing along the new edge.

Release 1.2 adds the ``FULL_RANGE`` field (section 8.3), because the encoder
now carries the output over a serial video link that reserves the codes 0 to
3 and 1020 to 1023 for timing references, and a hold of the internal core
reset (section 10.4). It is made as an ECO of release 1.1 in all layers in
both revisions (section 14.4): every release 1.1 cell keeps its place, and
the ports, pins, outline, latency and throughput stay as they were.

Release 1.3 sends each beat's ``FULL_RANGE`` setting in bit 60 of the output
beat (section 8.3), so that the encoder can flag each frame's code range
without following the configuration packets. It is made in the metal and
via layers alone, on release 1.2's spare cells (section 14.5), so every
base layer of release 1.2 stays as it was.

====================
2 Units and pipeline
====================

2.1 Units
---------

The units are listed below with their size at two lanes, planned and as
counted at the first synthesis (run 1 of the run records). The planned total
was 90,000 cells. The first synthesis gave 46,229, mainly because each lane
needs 9,500 cells rather than 31,000, so the planned size is corrected to the
synthesized one and the function is kept.

================ ====================================== ======= ====== ==============================================
Unit             Module                                 Planned  Cells Function
================ ====================================== ======= ====== ==============================================
Input FIFO       ``tmo_input_fifo``                       3,000  2,289 crossing from the stream to the core clock
Packet decoder   ``tmo_packet_decoder``                   2,000    742 packets, shadow and active registers, counters
Luminance        ``tmo_luma``                             2,000  1,122 luminance of both pixels
Pyramid          ``tmo_pyramid``, ``tmo_reduce`` x 5     15,000 17,620 2x2 binning, five reduce stages, line buffers
Adaptation       ``tmo_adapt``                            2,500  1,471 state recursion on levels 4 and 5
Expand           ``tmo_expand``                           2,000  3,662 grid prefetch and vertical interpolation
Lane             ``tmo_lane`` x 2                        31,000  9,498 horizontal interpolation, log2, exp2, divide
Output           ``tmo_output``                           1,000    290 skid entry, packing, port register
Infrastructure   reset control, top                         500     56 reset synchronizers and handshake
================ ====================================== ======= ====== ==============================================

The lane counts are for each lane (``u_lane1`` has 9,479). The pyramid and
adaptation counts include their SRAM macros. The design holds 12,042 flops.

2.2 Pipeline and latency
------------------------

The latency from the FIFO read to the output port register, without
backpressure, must not exceed 26 core cycles. The budget is given below.

====================================================== ======
Step                                                   Cycles
====================================================== ======
FIFO read and unpack into the decoder output register       1
Luminance                                                   2
Lane input register (transit to the lanes)                  1
Lane, output register included                             20
Output port register                                        1
Total                                                      25
====================================================== ======

The lane computes the horizontal interpolation and La, then the arithmetic of
section 4, inside its 20 stages. The expand works beside this path from the
pixel position, which is known ahead, so it adds no latency. One cycle is
left in reserve.

2.3 Backpressure
----------------

The only backpressure is ``m_axis_tready``, which arrives late in the core
cycle (its budget is in the Seabreeze-TMO Interface, section 2). It drives
only the output port register's load enable and the state flop of a one-entry
skid buffer. Every earlier stage
moves on the registered signal ``advance``, which is high while the skid entry
is empty. When ``m_axis_tready`` is low while ``m_axis_tvalid`` is high, the
beat that leaves the lanes in that cycle goes into the skid entry and
``advance`` falls at the same clock edge. The pipeline then holds until the
skid entry has been emptied into the port register.

``advance`` enables the clock gates and stage enables of the lanes and the
front end. The SRAM read data registers are the one exception. Each is loaded
in the cycle after its read is issued whatever ``advance`` is, through a
separate clock gate enabled by a registered read-issued flag. It then holds
the word until the consuming stage takes it, and a new read is issued only
when the register is free. A stall therefore loses no word in flight.

================
3 Number formats
================

In the table below, Uq.f is an unsigned value with q integer and f fraction
bits, and Sq.f a two's complement value with a sign bit, q integer bits and f
fraction bits.

===================================== ======= ======================================
Quantity                              Format  Range
===================================== ======= ======================================
Input colour channel R, G, B          U12.0   0 to 4095
Luminance Y                           U12.0   1 to 4095
Pyramid sample, state cell, La        U12.4   0 to 4095.9375
Exponent n (``EXPONENT``)             U2.6    0 to 3.984375
Sigma offset c (``SIGMA_OFFSET``)     S3.12   -8 to 7.999756
Logarithm ``LOG2(v)``                 U5.12   0 to below 16
Exponent argument d                   S4.12   -12 to 11.999756
Mantissa pm of 2^d                    U1.15   1 to 2
Power P = 2^d                         U12.12  2^-12 to below 2^12
A = 1 + 2^d                           U13.12  below 2^13
D = Y A                               U25.12  37 bits
Reciprocal mantissa qm                U1.16   0.5 to 1
Output colour channel                 U10.0   4 to 1019 (0 to 1023 in full range)
Rate codes ``RATE_UP``, ``RATE_DOWN`` U8.0    0 to 255
===================================== ======= ======================================

=================
4 Lane arithmetic
=================

The reference model and the RTL implement the operations of this section
bit for bit. Every shift of a signed value is arithmetic, so it rounds towards
minus infinity. ``clamp(v, a, b)`` is ``min(max(v, a), b)``. Intermediate
values are wide enough that nothing overflows.

4.1 Luminance
-------------

The luminance of each pixel is::

    Y = (54 R + 183 G + 19 B + 128) >> 8
    Y = max(Y, 1)

4.2 Tables
----------

Three tables of 65 entries (k = 0 to 64) are computed in exact real arithmetic
and rounded to the nearest integer, ties away from zero. No ties occur.

::

    LT[k] = round(4096  * log2(1 + k/64))      LT[0] = 0,      LT[64] = 4096
    ET[k] = round(32768 * 2^(k/64))            ET[0] = 32768,  ET[64] = 65536
    RT[k] = round(65536 * 64 / (64 + k))       RT[0] = 65536,  RT[64] = 32768

4.3 Logarithm
-------------

``LOG2(v)`` is defined for unsigned v with 1 <= v < 2^16::

    e    = position of the leading one of v          (0 to 15)
    m    = (v << (15 - e)) & 0x7FFF                  (15-bit fraction)
    i    = m >> 9                                    (0 to 63)
    f    = m & 0x1FF
    frac = LT[i] + (((LT[i+1] - LT[i]) * f + 256) >> 9)
    LOG2(v) = e * 4096 + frac

4.4 Lane
--------

Each lane takes R, G and B (12 bits each), Y, La and the active ``EXPONENT``
(n) and ``SIGMA_OFFSET`` (c), and computes the following. The last step
limits each channel to the output range that the frame's ``FULL_RANGE``
selects (section 8.3)::

    La1  = max(La, 1)
    lY   = LOG2(Y)
    lLa  = LOG2(La1) - 4 * 4096                      (signed, La is U12.4)
    ls   = lLa + c
    diff = ls - lY
    d0   = (n * diff) >>> 6
    d    = clamp(d0, -12 * 4096, 12 * 4096 - 1)

    di   = d >>> 12                                  (-12 to 11)
    df   = d & 0xFFF
    i    = df >> 6
    f    = df & 0x3F
    pm   = ET[i] + (((ET[i+1] - ET[i]) * f + 32) >> 6)
    P    = (di >= 3) ? (pm << (di - 3)) : (pm >> (3 - di))
    A    = 4096 + P
    D    = Y * A

    p    = position of the leading one of D          (12 to 36)
    Dm   = (p >= 15) ? (D >> (p - 15)) : (D << (15 - p))
    i    = (Dm >> 9) & 63
    f    = Dm & 0x1FF
    qm   = RT[i] - (((RT[i] - RT[i+1]) * f + 256) >> 9)
    Rr   = (1023 * qm + 1024) >> 11
    s    = p - 7                                     (5 to 29)

    v_C   = min(1023, (C * Rr + (1 << (s - 1))) >> s)      for C in R, G, B
    out_C = max(4, min(1019, v_C))                          FULL_RANGE = 0
    out_C = v_C                                             FULL_RANGE = 1

D / Y equals (Y^n + sigma^n) / Y^n with log2 sigma = log2 La + c, so each
output channel is 1023 C times the response over Y. The one divide per pixel,
the reciprocal of D, serves all three channels. The range limit is applied in
the output stage (``tmo_output``), after the lanes.

========================
5 Pyramid and adaptation
========================

All pyramid samples are U12.4. For a frame of W x H pixels, level k has w_k
columns and h_k rows.

5.1 Binning
-----------

Level 0 is the 2x2 mean. For input rows 2i and 2i + 1 and beat b, with Y0 and
Y1 the luminance of the two pixels of the beat::

    L0[i][b] = ((Y0 + Y1 of row 2i) + (Y0 + Y1 of row 2i+1)) << 2

Level 0 has w0 = W/2 columns and h0 = H/2 rows, and the result is exact.

5.2 Reduce
----------

Level k (1 to 5) is made from level k - 1 of w x h samples, with
w_k = ceil(w/2) and h_k = ceil(h/2). Indices are clamped to the level, so
X(i) = x[clamp(i, 0, w - 1)], and rows the same way within [0, h - 1]. Each
stage filters a row horizontally before it is stored, then filters the stored
rows vertically::

    Hs[r][j] = (X(2j-2) + 4 X(2j-1) + 6 X(2j) + 4 X(2j+1) + X(2j+2) + 8) >> 4
    Lk[j][c] = (Hs(2j-2) + 4 Hs(2j-1) + 6 Hs(2j) + 4 Hs(2j+1) + Hs(2j+2) + 8) >> 4

The level sizes at the largest frame are given below.

===================== ===== ===== ===== ===== ===== =====
Level                     0     1     2     3     4     5
===================== ===== ===== ===== ===== ===== =====
Columns w_k             960   480   240   120    60    30
Rows h_k                540   270   135    68    34    17
===================== ===== ===== ===== ===== ===== =====

5.3 Grid sample centres
-----------------------

Because the filters are centred on even rows and columns after the 2x2 bin,
sample (r, c) of level k is centred on the input pixel position::

    x = 2^(k+1) c + 0.5        y = 2^(k+1) r + 0.5

Level 4 samples therefore sit at 32r + 0.5 and level 5 samples at 64r + 0.5,
in rows and in columns alike. The expand of section 6 is built on these
centres.

5.4 Row production
------------------

Rows are produced in the order below, which also defines what a frame cut
short leaves behind.

* Row i of level 0 is produced when input row 2i + 1 is complete.
* Row j of level k is produced when row 2j + 2 of level k - 1 is produced.
* When all H lines of a frame have been received, the rows not yet produced
  at all levels are produced in vertical blanking, level by level (the
  flush).
* When a start of frame cuts a frame short, there is no flush. Rows whose
  trigger was never produced are not produced.

In a complete frame, row r of level 4 is therefore produced after input row
32r + 61, and row r of level 5 after input row 64r + 125. Rows whose trigger
lies beyond the last line come from the flush.

At the largest frame the flush produces level 1 row 269, level 2 row 134,
level 3 rows 66 and 67, level 4 rows 32 and 33 and level 5 rows 15 and 16.
Stage 1 makes its row from 240 reads at one read every two cycles, and the
first cell of level 4 row 32 reaches the adaptation state 599 core cycles
after the frame's last beat is read. From then on the recursion of section
5.5 sets the pace. It takes eight cycles for a cell of a written row and two
for a cell of an unwritten row, so the 180 cells of the four grid rows take
at least 1,440 cycles once every row has been written by an earlier frame.
The state writes then end 2,069 cycles after the last beat is read, and the
next start of frame is read 16 cycles later, when the expand holds its first
columns, 2,085 cycles in all (run record 27). After a first frame, whose
rows are all unwritten, the start of frame is read after 1,279 cycles.
Cycles in which ``m_axis_tready`` stalls the output stop the flush and are
not counted.

5.5 Adaptation recursion
------------------------

The state grids hold R4 x C4 cells at level 4 and R5 x C5 at level 5, with
R = h_k and C = w_k of the current frame. Each grid row r has a written flag
wf[r] (wf4[0..33] and wf5[0..16]). When row r of level 4 or 5 is produced with
samples M[c], every cell c < C of that row is updated::

    if wf[r] == 0:
        S[r][c] = M[c]
    else:
        diff = M[c] - S[r][c]                                   (signed)
        k    = (M[c] > S[r][c]) ? RATE_UP : RATE_DOWN
        step = (|diff| * (k + 1) + 128) >> 8
        S[r][c] = (M[c] > S[r][c]) ? S[r][c] + step : S[r][c] - step

    wf[r] = 1

The rates are those of the active configuration. The written flags are
cleared by a core reset and by a size change, before the frame uses them. A
row whose flag is clear reads as ``LA_DEFAULT`` and is written without
blending, so a first frame cut short leaves no unwritten cell in use.

5.6 Write-after-read margins
----------------------------

The state is updated in place, and all reads of a row in a frame must come
before that row is rewritten. The expand reads row r of level 4 for the last
time at input row 32r + 32, and the row is rewritten after input row
32r + 61, a margin of 29 lines. At level 5 the last read is at input row
64r + 64 and the rewrite after 64r + 125, a margin of 61 lines. The last rows
of both grids are rewritten by the flush after the final line.

=================================
6 Expand and adaptation luminance
=================================

The expand reads each grid cell as::

    G(r, c) = wf[r] ? S[r][c] : LA_DEFAULT

with the state as it stood at the start of the frame. Row indices are clamped
to [0, R - 1] and column indices to [0, C - 1] of the current frame, so that
r0 = -1, for example, reads row 0. For the pixel at column x of line y::

    qy = 2y - 1                 qx = 2x - 1                      (signed)

    Level 4:  r0 = qy >>> 6     fy = (qy & 63) << 1
              c0 = qx >>> 6     fx = (qx & 63) << 1
    Level 5:  r0 = qy >>> 7     fy = qy & 127
              c0 = qx >>> 7     fx = qx & 127

    V(c) = (G(r0, c) * (128 - fy) + G(r0 + 1, c) * fy + 64) >> 7
    H    = (V(c0) * (128 - fx) + V(c0 + 1) * fx + 64) >> 7

    La   = (H4 + H5 + 1) >> 1

The fractions fx and fy are 7 bits in units of 1/128. At level 4 the column
c0 changes between pixels 32m and 32m + 1, which are the two pixels of one
beat, and at level 5 the same holds for multiples of 64. The expand therefore
sends both lanes three vertically interpolated columns for each level and
beat, c0(x), c0(x) + 1 and c0(x) + 2 with clamped indices. Pixel x always uses
the first two. Pixel x + 1 uses the last two when its select bit is set.

==========
7 Memories
==========

7.1 Instances
-------------

The eleven SRAMs are kit macros behind the wrappers ``tmo_sram_512x32`` and
``tmo_sram_256x32``. The instances and their contents are listed below.

======================= ======================================= ==================================================
Instances               Macro                                   Contents
======================= ======================================= ==================================================
``u_lb0`` to ``u_lb3``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   group A, the four stored rows of reduce stage 1
                                                                and the binning row, interleaved by word
``u_lb4`` to ``u_lb7``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   group B, one stored row of each of reduce stages
                                                                2 to 5
``u_st0``, ``u_st1``    ``sky130_sram_2kbyte_1rw1r_32x512_8``   level 4 state, even and odd grid rows
``u_st2``               ``sky130_sram_1kbyte_1rw1r_32x256_8``   level 5 state
======================= ======================================= ==================================================

Samples and state cells are 16 bits, two to a word. Each reduce stage reads
its four stored rows, one from each macro of its group, in the same cycle
into one vertical adder tree. The line buffers are inside ``tmo_pyramid`` and
the state memories inside ``tmo_adapt``.

7.2 Occupancy
-------------

The words used in each macro at the largest frame are derived below from the
level sizes of section 5.2.

======================= ============================================== ===== ========
Macros                  Use                                            Words Capacity
======================= ============================================== ===== ========
``u_lb0`` to ``u_lb3``  one reduce 1 row (240) and a quarter of the      360      512
                        binning row (120)
``u_lb4`` to ``u_lb7``  one row each of reduce 2 to 5                    225      512
                        (120 + 60 + 30 + 15)
``u_st0``               17 even level 4 rows of 30 words                 510      512
``u_st1``               17 odd level 4 rows of 30 words                  510      512
``u_st2``               17 level 5 rows of 15 words                      255      256
======================= ============================================== ===== ========

7.3 State map
-------------

Cell c of a row is in the low half (bits 15:0) of its word when c is even and
in the high half (bits 31:16) when c is odd. The word addresses are::

    Level 4, row r even:  u_st0, word (r >> 1) * 30 + (c >> 1)
    Level 4, row r odd:   u_st1, word (r >> 1) * 30 + (c >> 1)
    Level 5:              u_st2, word r * 15 + (c >> 1)

The row stride stays at 30 and 15 words for all frame widths.

7.4 Port use and read timing
----------------------------

Only port 0 of each macro is used, and reads and writes share it. Port 1 is
tied off with ``csb1`` high and ``clk1`` and ``addr1`` low. No macro reads and
writes one address in the same cycle.

The macros give read data after the falling clock edge, so ``dout0`` goes
straight into a register beside the macro with no logic between. The kit has
a typical timing view only. That path is planned to close with twice the
view's clock-to-output, and figures that rest on it are estimates.

==================================
8 Configuration and frame geometry
==================================

8.1 Configuration
-----------------

A configuration packet of two beats sets all fields at once. The decoder
collects a packet in a staging area, checks it at its last beat, and copies it
into the shadow registers if it is whole and legal. The shadow registers
become active at the next frame announce, when a start of frame beat is at the
head of the FIFO and the previous frame's pyramid flush and state writes are
done. ``FULL_RANGE`` follows when the beat is read (section 8.3). The fields
are listed below, and their bits, reset values, legal ranges and the
acceptance rules are given in the Seabreeze-TMO Interface, section 4.

================ ===================================================
Field            Use
================ ===================================================
``WIDTH``        frame width W in pixels
``HEIGHT``       frame height H in lines
``LA_DEFAULT``   grid value of an unwritten row (section 6)
``EXPONENT``     exponent n of the response (section 4.4)
``SIGMA_OFFSET`` offset c of log2 sigma (section 4.4)
``RATE_UP``      brightening rate code (section 5.5)
``RATE_DOWN``    darkening rate code (section 5.5)
``FULL_RANGE``   output range of each channel (sections 4.4 and 8.3)
================ ===================================================

A size change is a frame announce at which the active ``WIDTH`` or ``HEIGHT``
changes. It clears the written flags before the frame uses the grid.

8.2 Frame geometry
------------------

A line is W/2 beats, and beat b carries pixels 2b and 2b + 1. The start of
frame flag marks the first beat of line 0. A new start of frame may arrive
before H lines have been received, and the earlier frame is then cut short at
that line boundary. Lines received after the H-th line of a frame are dropped,
as are pixel beats that arrive after a reset before any start of frame. The
stream rules that the design relies on are given in the Seabreeze-TMO
Interface, section 3.3, and the legal ranges of W and H in section 4.1.

8.3 Output range
----------------

``FULL_RANGE`` is 0 after a core reset, and every output channel then lies
between 4 and 1019. With ``FULL_RANGE`` at 1 the output is the full 0 to
1023, bit for bit as in release 1.1. The field enters the shadow registers
with the rest of an accepted packet. Its active copy is loaded when the
decoder reads the start of frame beat from the FIFO, a few cycles after the
other fields become active at the frame announce. No configuration beat can
be read between the two, so every frame sees one set of values.

At the output the setting follows the frame. The luma stage registers the
active copy beside the start and end flags of every beat, and the lanes
carry it as a third tag bit, so each beat reaches the output stage with the
setting that was active when it was read. The active copy changes only
when a start of frame beat is read, at the same edge, so every beat of a
frame carries that frame's setting, and the output stage limits each beat
by its own bit. The beats of the earlier frame that are still in the
pipeline keep the earlier setting, however short the blanking and whatever
is read behind them. The skid entry also loads while no beat is offered,
and that value is never used.

From release 1.3 on, the same bit is also sent as bit 60 of the output beat
(Seabreeze-TMO Interface, section 5.1). The top level places lane 0's tag
bit in bit 60 of the output stage's data, so it passes the skid entry and
the port register with the pixels of its beat and is never limited. Bits
63:61 stay zero. Because the bit is the beat's own tag and not the
decoder's active setting, it is right for the beats of a cut frame and for
those still in the pipeline when the next frame's setting becomes active.

This also holds after a stream reset. Its flush discards the unread beats of
the frame that it cuts, and a configuration packet and the next start of
frame can then be read while the cut frame's first beat is still in the
lanes, for example after a stall of ``m_axis_tready`` during which the flush
ran on. The cut frame's beats keep their own setting. The other fields that
become active at the frame announce reach such beats in the lanes as in
release 1.1.

After a complete frame the next start of frame also waits for the grid flush
(Seabreeze-TMO Interface, section 7.5). The beats of two frames therefore
meet in the pipeline when the earlier frame is cut short, because such a
frame has no flush (section 5.4).

==================
9 Clocks and modes
==================

9.1 Clocks
----------

The two clocks are listed below. Each SDC clock takes the name of its port in
both modes.

=============== ===================== ================ ========================
Clock           Functional period     Shift period     Relation
=============== ===================== ================ ========================
``core_clk``    9.434 ns (106 MHz)    40 ns (25 MHz)   core domain
``s_axis_aclk`` 13.468 ns (74.25 MHz) 40 ns (25 MHz)   asynchronous to core
=============== ===================== ================ ========================

In this document T_c is the functional ``core_clk`` period and T_s the
functional ``s_axis_aclk`` period. Either clock may also run slower, in any
ratio. The figures given in T_s and T_c then hold for the actual periods, and
``core_rst_n`` needs 5 T_s + 4 T_c in every order unless T_c + d stays below
T_s (section 10.4). Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns
in both modes, with 5% OCV derates on top. Setup and hold are signed off at
ss_100C_1v60, hold also at ff_n40C_1v95, and power and IR drop at
tt_025C_1v80.

9.2 Modes
---------

The functional mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case
analysis. The scan shift mode ``shift`` holds both at 1, and the tester drives
both clock ports at the shift period. Each mode has a separate SDC.

9.3 Clock domain crossing
-------------------------

The only crossings in the functional mode are in the input FIFO. It holds 16
words of 75 bits (``tlast``, ``tuser`` and ``tdata``). Words are written on
``s_axis_aclk`` through a clock gate for each word and read on ``core_clk``
under the synchronized write pointer. The 5-bit Gray pointers cross in both
directions through two-flop synchronizers (``tmo_sync``). Each crossing path
is bounded by a maximum delay of one core period with clock latency ignored,
and its hold check is cut. The reset and flush signals of section 10 cross in
the same way.

9.4 Synchronizers
-----------------

Every control signal that crosses between the clocks, and the release of
every internal reset, passes through a synchronizer of two flops on the
receiving clock. The FIFO words are the only data that cross, and they are
read under a synchronized pointer (section 9.3). The depth is a metastability
requirement. The first flop can go metastable when its input changes near an
edge, and the second gives it one full period of its clock to settle before
any logic reads it. No synchronizer may have fewer than two flops, and the
handshakes and reset lengths of section 10 count exactly two.

In RTL simulation a change at the input of a synchronizer appears at its
output at the second rising edge of its clock after the change, never earlier
or later. In silicon a change close to an edge can be taken one edge later. A
reset synchronizer asserts its output as soon as its input falls, and delays
only the release. The synchronizers are listed below. Each is an instance of
``tmo_sync`` or ``tmo_reset_sync``, whose two flops are named
``sync_stage1_q`` and ``sync_stage2_q`` for each bit.

========================================= ================== ==== ===== =========== =================== =====================================
Instance                                  Wrapper            Bits Flops Clock       Flops reset by      Carries
========================================= ================== ==== ===== =========== =================== =====================================
``u_reset_ctrl.u_stream_reset_sync``      ``tmo_reset_sync``    1     2 s_axis_aclk ``s_axis_aresetn``  release of the stream reset
                                                                                                        (``stream_reset_n``)
``u_reset_ctrl.u_stream_active_sync``     ``tmo_sync``          1     2 s_axis_aclk none                ``s_axis_aresetn`` as data, which
                                                                                                        gates FIFO writes (``stream_active``)
``u_reset_ctrl.u_core_active_sync``       ``tmo_sync``          1     2 s_axis_aclk none                ``core_rst_n`` into the stream domain
``u_reset_ctrl.u_quiet_sync``             ``tmo_sync``          1     2 core_clk    none                quiet flag to the core
``u_reset_ctrl.u_quiet_echo_sync``        ``tmo_sync``          1     2 s_axis_aclk none                quiet flag back to the stream side
``u_reset_ctrl.u_core_reset_sync``        ``tmo_reset_sync``    1     2 core_clk    core reset request  release of the internal core reset
                                                                                                        (``core_reset_n``)
``u_reset_ctrl.u_core_reset_stream_sync`` ``tmo_reset_sync``    1     2 s_axis_aclk internal core reset stream copy of the internal core
                                                                                                        reset (``core_reset_stream_n``)
``u_input_fifo.u_read_pointer_sync``      ``tmo_sync``          5    10 s_axis_aclk stream copy of the  read pointer, Gray code
                                                                                    core reset
``u_input_fifo.u_flush_ack_sync``         ``tmo_sync``          1     2 s_axis_aclk stream copy of the  flush acknowledge
                                                                                    core reset
``u_input_fifo.u_write_pointer_sync``     ``tmo_sync``          5    10 core_clk    internal core reset write pointer, Gray code
``u_input_fifo.u_flush_request_sync``     ``tmo_sync``          1     2 core_clk    internal core reset flush request
========================================= ================== ==== ===== =========== =================== =====================================

The synchronizers hold 38 flops in all. The two staging registers of the
accept flag (section 10.1) also give a flag that a stream reset leaves
metastable one stream period to settle, but they are not a synchronizer,
because their input comes from their own clock domain.

=========
10 Resets
=========

10.1 Reset structure
--------------------

Each domain has an active-low reset port, ``s_axis_aresetn`` for the
stream domain and ``core_rst_n`` for the core. Each internal reset asserts
asynchronously and is released through a two-flop reset synchronizer
(``tmo_reset_sync``) in that domain. Both clocks must run throughout a
reset of either domain and until ``s_axis_tready`` rises again after it.
Outside these times either clock may pause, and the block resumes where it
stopped.

The FIFO is not emptied by clearing a pointer across the crossing, because
a Gray pointer that jumps by more than one code is misread on the other side.
A stream reset alone empties it by a four-phase flush handshake, and a core
reset restarts both pointers at zero together.

On the stream side, the accept flag (``s_axis_tvalid`` and ``s_axis_tready``)
and the beat pass through two staging registers that no reset clears. The
FIFO word and the write pointer are written from the second stage only while
a synchronized copy of ``s_axis_aresetn``, taken by two flops without reset,
shows the reset inactive. ``s_axis_tready`` is a register. It is set only
while the FIFO, with the words in it, the accepts still in the staging
registers and a possible accept at the current edge, has room for one more
beat, and no flush or core reset holds it low.

10.2 Stream reset alone
-----------------------

A stream reset clears ``s_axis_tready`` at once. Writes stop once the
synchronized copy shows the reset, and the write pointer keeps its value. The
flush then runs in four phases:

1. The stream side sets a flush request on ``s_axis_aclk`` after writes have
   stopped. The request reaches the core through ``tmo_sync``.
2. While the synchronized request is high, the core steps its read pointer
   one word a cycle up to the synchronized write pointer, which discards all
   unread words. The read pointer steps rather than jumps because it is a
   Gray pointer as well. After at least three such cycles, and once the
   pointers are equal, the core raises a flush acknowledge, which returns
   through ``tmo_sync``.
3. Once the stream reset has been released and the acknowledge is seen, the
   stream side drops the request.
4. The core drops the acknowledge when the request falls. When the stream
   side sees the acknowledge fall, ``s_axis_tready`` may rise.

The decoder discards any partial packet and drops pixel beats until the next
start of frame, so the interrupted frame is cut short as in section 5.4.
Configuration packets are accepted in the meantime. The active and shadow
registers, the adaptation state and the written flags keep their values. A
grid flush that has begun runs to its end. A start of frame discarded after
its frame announce leaves its configuration active, and a size change at that
announce has already cleared the written flags.

10.3 Core reset alone
---------------------

A core reset is taken into the stream domain before it acts, so that
``s_axis_tready`` changes only on ``s_axis_aclk`` edges:

1. ``core_rst_n`` is synchronized into ``s_axis_aclk`` by two flops without
   reset.
2. When the synchronized copy is low, ``s_axis_tready`` is cleared at the
   next ``s_axis_aclk`` edge.
3. After two more stream cycles, in which the staging registers drain, the
   stream side raises a quiet flag.
4. The quiet flag reaches ``core_clk`` through ``tmo_sync``. Only then is the
   internal core reset asserted, by a ``tmo_reset_sync`` fed with the port
   reset gated by the synchronized quiet flag.

Until step 4 the core runs on and can still deliver output beats. The
internal core reset clears the configuration to its reset values, the
pipeline, the skid entry, the decoder and the written flags, and holds
``m_axis_tvalid`` low. Taken into the stream domain by a second
``tmo_reset_sync``, it also clears the write pointer and the flush controller
and holds ``s_axis_tready`` low until it is released. Both pointers therefore
restart at zero. The quiet handshake flops have no reset, so a core reset
completes whatever the state of the stream reset. After the release the
stream side keeps ``s_axis_tready`` low until the core has seen the quiet flag
fall again, so that a second core reset needs no gap after the first.

After the release the decoder drops pixel beats until the next start of
frame, and the first frame uses ``LA_DEFAULT`` wherever its grid rows are
unwritten.

10.4 Both resets together
-------------------------

When both resets are asserted, ``s_axis_tready`` falls at once through the
stream reset. The core reset request is also held low by the synchronized
stream reset, so the internal core reset asserts at once and does not wait
for the quiet flag. The internal core reset clears the flush controller on
both sides, so a flush that has started is abandoned and both pointers restart
at zero. The two resets may be released in either order.

In release 1.2 the internal core reset also holds its own request. A
``core_clk`` flop without reset (``u_reset_ctrl.core_reset_hold_q``) samples
the internal core reset at every edge, and once it has seen the reset
asserted it keeps the request low for as long as ``core_rst_n`` is low. The
release of the synchronized stream reset therefore cannot remove the request,
and the internal core reset stays asserted until two ``core_clk`` edges after
``core_rst_n`` rises, whichever port is released first. The hold clears at
the third edge. It has no effect while ``core_rst_n`` is high or
``scan_mode`` is 1, so a reset of one domain alone and scan mode are as in
release 1.1. The one difference is that a core reset that starts before the
hold has cleared asserts the internal core reset at once, while
``s_axis_tready`` is still low from the reset before.

The internal core reset asserts asynchronously to ``core_clk``, so the first
sample of the hold can fall inside the setup window of its flop. The
synchronized stream reset still holds the request at that time, and a lost
first sample means that the assertion came just before that edge, so the
next edge follows within T_c. The hold is therefore set at most T_c + d after
the request falls, where d is the delay from the port through the request
and the clear of the synchronizer to the hold flop, plus the flop's own
clock-to-output delay. The request falls with ``core_rst_n`` where the stream
reset is asserted first or together with it. Where the core reset leads, it
falls with ``s_axis_aresetn`` or with the quiet flag, whichever comes first.
The synchronized stream reset must stay low until the hold is set. Its
shortest time low after the request falls, and the margin that this leaves,
are listed below for the orders of the reset release test.

=============================================== ================= ==================
Order                                           Stream reset low  Margin of the hold
=============================================== ================= ==================
Both asserted together, stream reset released   3 T_s (40.4 ns)   3 T_s - T_c - d
at its 2 T_s minimum                                              (31.0 ns - d)
Stream reset asserted up to 2 T_s before the    T_s (13.5 ns)     T_s - T_c - d
core reset and released at 2 T_s                                  (4.0 ns - d)
Core reset asserted first, stream reset         3 T_s (40.4 ns)   3 T_s - T_c - d
asserted inside it and released at 2 T_s                          (31.0 ns - d)
=============================================== ================= ==================

The delay d is a few cells long. It has not yet been read from the timing of
a release 1.2 layout.

Where ``s_axis_aresetn`` rises before ``core_rst_n`` falls, the resets are
not asserted together, but the synchronized stream reset can still be low when
``core_rst_n`` falls and rise before the hold is set. The internal core reset
can then assert briefly and be released again before the quiet flag asserts
it, as in release 1.1. With ``core_rst_n`` held for the minimum of a core reset
alone, the core at its release is as after a core reset alone. The reset
release test does not run this order.

Release 1.1 has no hold. Once the synchronized stream reset is released, the
request is held only by the quiet flag of section 10.3. If the stream reset is
released before the quiet flag reaches the core, the request is removed until
the flag arrives, and the internal core reset can be released within that
time. When the flag arrives the internal core reset asserts again at once. It
is then released two ``core_clk`` edges after ``core_rst_n`` rises, as in
section 10.3.

The longest removal of the request in release 1.1 for each order is listed
below. Both clocks are at their nominal periods and each reset is held for at
least its release 1.1 minimum of section 10.5. The 0.5 ns is the largest
difference between the paths of the quiet flag and the request in the
ss_100C_1v60 and ff_n40C_1v95 timing of the release 1.1 layout, which also
gives the pulse widths. In release 1.2 the request is not removed in any of
these orders.

=========================================== ============================= ======================================
Order                                       Request removed for at most   Internal core reset in the removal
=========================================== ============================= ======================================
Both asserted together, stream reset        2 T_c + 0.5 ns (19.4 ns)      Pulse of 1.3 ns (0.4 ns at
released first, each synchronizer taking                                  ff_n40C_1v95) after the ``core_clk``
its input at the first edge after it                                      edge that brings the quiet flag
As above, with ``core_rst_n`` taken one     T_s + 3 T_c + 0.5 ns          Released for one to three ``core_clk``
stream edge late by                         (42.3 ns)                     edges
``u_core_active_sync``
Stream reset asserted up to 2 T_s before    2 T_s + 2 T_c + 0.5 ns        Released for up to three ``core_clk``
the core reset and released at 2 T_s        (46.3 ns)                     edges
Both held for at least 5 T_s + 4 T_c        not removed                   Stays asserted
=========================================== ============================= ======================================

In the first order the request spans two ``core_clk`` edges, and the second
of them also brings the quiet flag. Both flags leave their stream registers
at the same stream edge. The request reaches the core reset synchronizer at
least 1.06 ns after the quiet flag reaches its own synchronizer (0.38 ns at
ff_n40C_1v95), so the request is taken no earlier than the quiet flag, with a
margin of about 0.1 ns at both corners after the setup and recovery windows
of the two flops. The second stage then rises only at the edge that removes
the request again, and the pulse ends before the next ``core_clk`` edge. The
margin is smaller than the on-chip variation of the two paths, so a release
for one ``core_clk`` edge cannot be excluded in this order either.

Where the internal core reset of release 1.1 is released inside a removal,
the core starts from its reset state with ``s_axis_tready`` low and the FIFO
empty, so no input reaches it. In the second and third orders of the table,
registers with a reset can be clocked out of reset for up to three
``core_clk`` edges while the core is idle, but they stay at their reset values
and no SRAM is written. The stream copy of the core reset can be released
inside a removal as well, and the stream registers that it clears also stay at
their reset values. At the end of a removal every register with a reset is
cleared again, so no state is kept and the core at the release of
``core_rst_n`` is as after a core reset alone. Registers without a reset can
change, but they hold no defined value after a reset in any case.

The reset release test (``tests/reset_release_tb.sv``) runs the orders of the
tables on a netlist and observes the reset pin and output of every
``core_clk`` register with a reset. Every flop and latch is given a delay of
1 ns and every other cell none, so a pulse that no ``core_clk`` edge meets
shows as 1 ns wide, and the buffers and clock tree of a layout do not change
the timing. The hold flop has no reset, so the test reads it as a control
signal and does not count it among the registers. Each reset is held for its
release 1.2 minimum of section 10.5, and a random part of a stream period is
added to the core reset. The orders are listed below.

=========================================================== ======
Order                                                       Orders
=========================================================== ======
Power-up from an unknown state, both held to 5 T_s + 3 T_c       1
Both together, stream release swept from 2 T_s by 0.5 ns       138
Both together, stream released at 2 T_s                         24
Both together, synchronized stream reset released at the        24
last stream edge before the quiet flag
Stream reset first by up to 2 T_s - 2 ns, released at 2 T_s     32
Core reset first, stream reset asserted inside it               40
Stream reset first by up to 2 T_s - 0.2 ns, released just       96
before a stream edge
=========================================================== ======

In the core-first order ``core_rst_n`` is held for 5 T_s + 4 T_c. The stream
reset is asserted at 32 points spread over the core reset, and in 8 orders
within the last nanosecond before ``core_rst_n`` rises, where the failing case
of section 10.5 lies. In the last order the stream reset is released 0.1 ns
before a stream edge, so that its synchronizer releases one stream period
later, the earliest it can. Its lead is swept in 32 orders up to the last
core period before the release. Within that period 64 orders step the core
reset through the phases of ``core_clk``, each ending 0.2 ns before the
stream release. For these the stream clock is phased by lengthening one low
phase between orders, while both domains are idle.

The test fails on any early release, in which a listed reset pin or the
stream copy of the core reset rises before ``core_rst_n``. It also fails if
the hold is not set when ``core_rst_n`` is released or not clear four edges
later, if the synchronized stream reset rises before the hold is set, if the
last order's stream synchronizer does not release at the first stream edge,
if an SRAM is written during the reset, or if a register that has left reset,
or a stream register cleared by the stream copy, holds a value other than its
reset value when ``core_rst_n`` is released.

The results are listed below. Release 1.1 was run on its routed netlist with
an earlier version of the test, which held the core reset for 5 T_s + 4 T_c
(238 orders) and did not fail on an early release alone. Release 1.2 was run
with the present test on the synthesized netlist of its patched RTL and on
rev A's routed netlist after the ECO stage (run record 24). The four
registers with a reset that release 1.2 adds for ``FULL_RANGE``, the
decoder's two and the luma stage's two, are on the internal core reset and
are among those observed; the lane tags that carry the setting have no
reset. The two netlists gave the same figures.

================================================ =========== ============ ============
Result                                           Release 1.1 Release 1.2  Release 1.2
                                                 routed      synthesized  routed
================================================ =========== ============ ============
Orders                                           238         355          355
``core_clk`` registers observed                  848         852          852
Orders with an early release                     77          0            0
Longest early release, in unit delays            29.3 ns     none         none
Most ``core_clk`` edges in one release           3           0            0
Registers clocked out of reset                   509         0            0
Registers that kept a value                      0           0            0
SRAM writes during the reset                     0           0            0
Early releases of the stream copy                7           0            0
Stream registers that kept a value (of 23)       0           0            0
Latest setting of the hold, in unit delays       no hold     12.2 ns      12.2 ns
Least margin of the hold, in unit delays         no hold     3.4 ns       3.4 ns
================================================ =========== ============ ============

The least margin comes from the last order. In unit delays d is 2 ns, so
T_s - T_c - d gives 2.0 ns. The measured 3.4 ns also holds the 1 ns output
delay of the stream synchronizer and the 0.3 ns by which the core reset leads
the stream edge that releases it. The latest setting of the hold comes from
both resets asserted together, where the request waits one unit delay for the
stream synchronizer.

A copy of the release 1.2 netlist with the data input of the hold tied low
behaves as release 1.1. On both netlists it fails the test with 173 of 355
orders released early, although no register keeps a value.

10.5 Minimum reset lengths
--------------------------

A reset port must stay low long enough for the synchronizers and the
handshake that it starts. The steps that set each minimum are given below.

======================================================== ============= =======
Step                                                     Clock         Periods
======================================================== ============= =======
**Stream reset**
Capture by the unreset synchronizer at any phase, with   s_axis_aclk         2
setup and hold met
**Core reset**
Two-flop synchronizer into the stream domain             s_axis_aclk         2
``s_axis_tready`` cleared                                s_axis_aclk         1
Staging registers drained, quiet flag set                s_axis_aclk         2
Quiet flag crossing and synchronizer                     core_clk            3
Internal core reset held, to avoid a runt pulse          core_clk            1
======================================================== ============= =======

The minimum lengths of release 1.2 that follow are listed below. The flush
handshake is not counted, because it completes after the stream reset is
released.

============================================ ================ =====================
Reset                                        Minimum          At the nominal clocks
============================================ ================ =====================
``s_axis_aresetn`` alone                     2 T_s            26.9 ns
``core_rst_n`` alone                         5 T_s + 4 T_c    105.1 ns
Both, ``s_axis_aresetn`` first or together   5 T_s + 3 T_c    95.6 ns
Both, ``core_rst_n`` first                   5 T_s + 4 T_c    105.1 ns
============================================ ================ =====================

Where both resets are asserted, ``s_axis_aresetn`` keeps its own minimum and
the last two rows give that of ``core_rst_n``. The shorter one applies only if
``s_axis_aresetn`` falls no later than ``core_rst_n`` and T_c + d stays below
T_s. The internal core reset then asserts at once, and the hold of section
10.4 keeps it asserted until ``core_rst_n`` rises. The last core reset step,
which keeps a reset that the quiet flag asserts from being a runt pulse,
therefore does not apply, and ``core_rst_n`` needs to cover only the quiet
handshake that it starts, so that the stream side is left as after a core
reset alone.

If ``s_axis_aresetn`` falls after ``core_rst_n``, it can assert the internal
core reset too late for the hold. For example, with ``core_rst_n`` low from 0
to 95.6 ns and ``s_axis_aresetn`` falling at 95.3 ns, the quiet flag reaches
its synchronizer as late as 95.6 ns. The hold cannot be set before
``core_rst_n`` rises, and the request is a runt pulse of about 0.3 ns. The
last step therefore applies, as for a core reset alone. The reset release
test cannot show this pulse, because its synchronizers take every input at
the first edge after it, so the quiet flag arrives well before the bound.

Release 1.1 has no hold. There the quiet flag can assert the internal core
reset again after a removal, so the step counts and both together need
5 T_s + 4 T_c (105.1 ns), as a core reset alone does.

The hold moves no other minimum. A core reset alone asserts the internal core
reset only with the quiet flag, and the hold adds no step to that. The hold
needs the synchronized stream reset low for T_c + d after the request falls.
A stream reset of 2 T_s keeps it low for at least 3 T_s when both are
asserted together or the core reset leads, and for at least T_s when the
stream reset leads by up to 2 T_s (section 10.4), so the stream minimum stays
at 2 T_s.

A core reset alone that is shorter than its minimum may not reach the core at
all, and then only lowers ``s_axis_tready`` for a few stream cycles. Any
shorter pulse is outside this specification.

10.6 Scan mode
--------------

With ``scan_mode`` at 1, all reset synchronizers are bypassed, and so is
the core reset handshake. Each reset port then drives the reset of all flops
in its domain directly.

=======================
11 Scan and clock gates
=======================

11.1 Scan
---------

The block has full scan in eight chains. Chain 7 holds the ``s_axis_aclk``
flops and chains 0 to 6 share the ``core_clk`` flops evenly, so no chain
mixes clocks. Chains start and end at the north edge. No chain ends on the
first stage of a synchronizer, because that flop must drive only its second
stage to keep the crossing clean. The SRAMs are not scanned. In the RTL
``scan_out`` is zero, and the chains are stitched by location after the first
global placement.

11.2 Clock gates
----------------

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` cell behind the wrapper
``tmo_clock_gate``, with its test enable tied to ``scan_en`` so that it is
transparent during shift. The gates are listed below. More may be added where
a stage valid gives a useful enable.

=================================== ====== =====================================
Gate                                Count  Enable
=================================== ====== =====================================
Pyramid level (binning, reduce 1-5)      6 ``advance`` and the level's activity
Lane                                     2 ``advance`` and the lane's valid
FIFO word                               16 write of that word
SRAM read data register                 11 registered read-issued flag
=================================== ====== =====================================

============
12 Floorplan
============

12.1 Outline
------------

Utilization is the standard-cell area, without taps, fill and decap, over the
core area less the macro footprints, measured on the scan netlist at the
floorplan. The specification asks for 54%, and for a die of at most
4,312,000 um2. The core is sized as follows.

The ten 512-word macros are 683.1 x 416.54 um and the 256-word macro is 479.78
x 397.5 um, 3.036 mm2 in all. With 0.619 mm2 of cells after the scan swap,
54% needs a core of at most 4.183 mm2. A core of about 1.1 to 1 is then
2145 um wide, which holds three columns of 512-word macros with two gaps of
47 um. The floorplan script takes the width from the aspect ratio and
rounds the height down to whole rows, so that utilization stays at 54% or
above and the die within its goal.

The width has one lower bound. Rev B takes a strip of 2.5% of the die width
off the east edge, and must still hold three macro columns. Each gap must
then keep about 20 um for the side pins of the macros that face it, so::

    W >= (3 x 683.1 + 2 x 20) / 0.975 = 2142.9 um

The core is 2144.98 x 1947.52 um and the die adds a margin of 15.18 um on the
west and east and 16.32 um on the north and south (2175.34 x 1980.16 um,
4,307,521 um2). The margin holds no rows and gives routing access to the port
1 tie-off pins and the north pins. Utilization is 54.2% at the floorplan. The
floorplan script computes these figures from the synthesized netlist on
every run (``flow/floorplan.tcl``). The spare cells of section 14 are added
after global placement and count in the starting utilization, which is
54.82% on the placed layout of rev A and 59.53% on that of rev B (run 16).

Rev B takes 55.2 um off the east edge, 2.5% of the die width rounded up to a
whole pair of sites so that the new edge stays on the met2 and met4 track
grids. Its core is 2089.78 x 1947.52 um and its die 2120.14 x 1980.16 um
(4,198,216 um2, against a goal of 4,204,200 um2, rev A's less 2.5%). Its
gaps are 20.24 um, and its utilization is 59.9%, above the 58% asked for,
because the netlist is half the planned size and the strip is therefore a
larger share of the free area. Rev B's floorplan script derives all of these
from rev A's database (``flow/revb_floorplan.tcl``).

12.2 Macro placement
--------------------

The macros stand in three columns. Each side column holds four macros in two
pairs, and each pair faces a channel with its pin edges. The channels run
across the whole core, because the centre column is only partly filled. The
state SRAMs stand at the top and bottom of the centre column, with ``u_st2``
in the middle, so that the centre is one open region that joins all four
channel mouths. The macros block met1 to met4, so every net between two
macros' areas passes through a channel or a gap.

The line buffer groups are split across the columns, not down them. Group A
faces the upper channel C1 from both sides and group B faces the lower
channel C2, so each vertical adder tree sits in the centre between the two
channel mouths of its own four macros, and no group's read data has to pass
``u_st2``. The first arrangement of this kind kept each group in one column,
and the read data of its two pairs crossed the narrow passages beside
``u_st2``, where global routing overflowed (run 10 of the run records).

Every macro keeps port 0 towards a channel, in orientation R0 or MY with its
pins south, or MX or R180 with its pins north. The side pins at the pin corner
face the column gaps. Outer edges sit flush with the core edge. The floorplan
is sketched below in core coordinates (um, rounded).

::

                  north pins over the west gap
         0         683 731         1414 1462           2145
    1948 +----------+--+------------+--+----------------+
         | u_lb0 MY |  | u_st0 MY   |  | u_lb2 R0       |
    1531 +----------+  +------------+  +----------------+
       W | C1 west     centre, upper      C1 east       | E
    1401 +----------+                  +----------------+
         | u_lb1    |     833     1312 | u_lb3 MX       |
         | R180     | 1173 +-------+   |                |
     985 +----------+      | u_st2 |   +----------------+
     969 +----------+      | R0    |   +----------------+
         | u_lb4 MY |  775 +-------+   | u_lb6 R0       |
     552 +----------+                  +----------------+
         | C2 west     centre, lower      C2 east       |
     417 +----------+  +------------+  +----------------+
         | u_lb5    |  | u_st1 R180 |  | u_lb7 MX       |
       0 +----------+--+------------+--+----------------+

The input pins sit at the west mouth of C1 and the output pins at its east
mouth. The lanes, the expand and the adaptation logic fill the centre. Each
SRAM's 32 read data registers are placed beside its ``dout0`` pins, because
the read data path has half a period.

The gaps beside ``u_st0`` and ``u_st1`` are 47.38 um (west) and 48.30 um
(east) wide and open only at one end. They hold no rows. A row piece there
would stand between two macros, and at the met4 strap pitch of 81.42 um a gap
cannot be sure of a strap of each supply, so its rails could float. The gaps
are left to the macro pins and the wires that pass.

The SRAM read data leaves the macro after the falling edge of the clock, so
the path from ``dout0`` to its register has half a period, 4.72 ns less 0.3
ns of uncertainty. The macro's typical view gives the read delay, and its
figures at the slow corner are estimates (section 15).

The output stage lies in the channel between ``u_lb2`` and ``u_lb3``, 683.1
um long and 129.8 um tall in both revisions. The wire of that channel, set against
the tracks of each layer across it, is listed below for release 1.1 and for
release 1.2 after its ECO (``make channel-use``, run record 24).

=========== ============ ============ ============ ============
Layer       1.1 rev A    1.2 rev A    1.1 rev B    1.2 rev B
=========== ============ ============ ============ ============
met1        32.0%        32.8%        31.1%        31.9%
met2        33.6%        34.6%        33.4%        34.6%
met3        61.7%        63.3%        58.0%        59.5%
met4        19.1%        19.6%        17.4%        17.8%
=========== ============ ============ ============ ============

The channel as a whole has room, but the lanes' output bus crosses it on
met3 beside the output stage, and there a late change found no track: with
every other net held, 82 nets had to cross one edge of rev B's channel where
55 tracks were free (run record 23). A later floorplan of this block should
keep about 30 met3 tracks, some 20 um of the channel's height, free of the
lanes' bus beside the output stage for late changes, by a taller channel or
by moving that bus to met4, which the channel uses least. No macro moves in
release 1.2.

12.3 Region budget
------------------

Each region is budgeted as the area of the cells placed in it over its free
area, and no region may start above 60% in rev A or 63% in rev B. The cells
counted are those of the synthesized netlist and the spare cells. The regions
are the west column, the centre column and the east column, each split at
the core's half height. The side columns' free area is their channels. The
first budget, from the run 10 trials, is given below.

=========================== ========= ========================================
Region                      Free mm2  Logic
=========================== ========= ========================================
West and east, upper            0.18  group A read and write logic, FIFO
                                      write side at the west mouth
West and east, lower            0.18  group B read and write logic
Centre, upper and lower         0.79  adder trees, decoder, luminance, lanes,
                                      expand, adaptation, output
=========================== ========= ========================================

The measured density of each region is in the run records.

12.4 Pins
---------

The input stream pins are on the west edge at the mouth of C1, and the output
stream pins are on the east edge at the mouth of C1, both at a pitch of
1.36 um on met3. The clock, reset and scan pins are on the north edge above
the gap between ``u_lb0`` and ``u_st0``, on met2 at a pitch of 0.92 um. They
are centred in rev B's narrower gap, which lies inside rev A's, so they stay
clear of every macro in both revisions. The south edge has no signal pins.
The project's floorplan check fails if a north pin lies over a macro, and a
project script compares the pins of the two routed databases.

============================
13 Power grid and clock tree
============================

13.1 Power grid
---------------

Rails run on met1 along the cell rows. Straps run vertically on met4 over
the standard-cell areas only, and horizontally on met5 across the whole core,
macros included. The met5 straps connect through vias to the met4 ring of
``vccd1`` and ``vssd1`` around each macro. The straps are 1.6 um wide, at a
pitch of 27.2 um on met5 and 81.42 um on met4.

The met4 pitch is three times the first grid's. Each met4 strap is joined to
every rail below it by a stack of vias whose landing shapes block met2 and
met3 at each row, so the denser grid took about a quarter of the met3 tracks
along the channels. With 27.14 um straps the trial at 54% overflowed global
routing by 15,600 tracks, and with 81.42 um by 7,900 (run 10 of the run
records). The drop with the first grid was 0.34% against the limit of 3%.

The supply pins are short met5 shapes at the west and east ends of the met5
straps, where the chip grid connects, and the same shapes are the feed points
of the IR analysis. The north and south edges carry no feed, because only the
outermost strap reaches them. In rev B the west pins stay exactly in place
and the east pins move with the edge.

The static drop must stay within 3% of the supply on each rail, with each
SRAM counted at 8 mW. Signals route on met1 to met4 only.

13.2 Clock tree
---------------

``core_clk`` enters at the north edge above the gap west of ``u_st0``. The tree builder
balances the flops, the clock gates and the SRAM clock pins on one tree,
bounded to 0.2 ns of skew and 0.15 ns of slew, so the SRAMs are clocked with
their registers rather than early on a macro tree. After the tree the
constraints are read again and timing is repaired against the built tree.
``s_axis_aclk`` has a small separate tree at the west end of C1. The
figures of the built trees are in the run records.

==============
14 Spare cells
==============

14.1 Plan
---------

Both revisions carry groups of spare cells, so that a late functional fix
finds free cells beside the logic that it changes. Release 1.1 placed its
groups by the amount of logic in each tile of the floorplan (section 14.2).
The first late change, the output range limit of release 1.2 (section 8.3),
landed in the output stage, which holds only 290 cells, and the tiles had
left it too few and too weak spares for that change (section 14.3). The
plan therefore weighs the units at which a late change is most likely, and
not their logic alone. The tile groups cover every unit, and each unit
listed below is given the groups that a fix of the size seen or expected
there needs, in a mix drawn from that fix.

The table gives each unit's groups in rev A and rev B. A group is counted
for a unit when its centre, the mean of its cells' centres, lies within
250 um of the centre of one of the registers named, in a straight line. For
the output stage the count is release 1.1's groups and the groups of section
14.3, as the ECO placed them (run record 24).

================= ============================= ============================== ======= =======
Unit              Late change expected          Registers measured             Rev A   Rev B
================= ============================= ============================== ======= =======
Output stage      range, format or rounding of  the 60 ``out_pixel``           12 + 6  12 + 6
                  the output channels           registers of ``u_lane0`` and
                                                ``u_lane1``
Packet decoder    a new configuration field     the 156 shadow and active          13      13
                                                field registers
Input FIFO        the stream's flags            the FIFO's 1,401 registers         13      11
================= ============================= ============================== ======= =======

The output stage takes six groups of its own, which make up the shortfall
that the range limit met there (section 14.3). A configuration field takes a
shadow and an active register and a hold mux for each of its bits
(``FULL_RANGE`` took two flops and two muxes), and the 13 groups near the
field registers hold 26 flops and 13 muxes, which is enough for a field of
six bits. The input FIFO keeps the tile groups, since no fix there has been
sized. The lanes' valid registers are not counted with the output stage,
because the last of them lies 330 to 370 um from the pixel registers, and
the range limit's gates work on the pixel bits.

14.2 Groups of release 1.1
--------------------------

Release 1.1 carries spare groups so that a late fix can be made in the
metal and via layers alone, with the base layers as they were. The
mix of its groups serves the usual kinds of late fix: a missing or inverted
term of a condition, an extra select, a compare or parity bit, a buffer for
a new long net, and a register stage. It was chosen before any change was
known and is the same in every group of release 1.1.

Each group holds the cells listed below.

================================= ====== ========= ==========================================
Cell                              Count  Area um2  Serves
================================= ====== ========= ==========================================
``sky130_fd_sc_hd__nand2_1``          2      7.51  any logic function, with the inverters
``sky130_fd_sc_hd__nor2_1``           2      7.51  any logic function, with the inverters
``sky130_fd_sc_hd__inv_2``            2      7.51  an inverted term or enable
``sky130_fd_sc_hd__a21oi_1``          1      5.00  an AND-OR term added to a condition
``sky130_fd_sc_hd__o21ai_1``          1      5.00  an OR-AND qualifier on a condition
``sky130_fd_sc_hd__mux2_1``           1     11.26  an extra select or a held value
``sky130_fd_sc_hd__xor2_1``           1      8.76  a compare, parity or polarity bit
``sky130_fd_sc_hd__buf_2``            1      5.00  a buffer on a new or longer net
``sky130_fd_sc_hd__sdfrtp_1``         2     62.56  a register stage with reset, as the
                                                   design's reset flops
``sky130_fd_sc_hd__conb_1``           4     15.01  ties, at most eight inputs each
================================= ====== ========= ==========================================

A group holds 11 gates and 2 flops in 135.1 um2. Every input is tied low
through the group's own tie cells, and every output is left open. The flops
are therefore held in reset with their clock low, so that a netlist
simulation reads 0 on their outputs. The gates and ties are marked
dont_touch so that repair neither sizes nor removes them. The flops are
left free, because the clock tree builder stops on a dont_touch flop, and
they are outside the scan chains. Every spare cell is named
``spare_g<group>_<cell>_<index>`` (for example ``spare_g017_nand2_1``), and
the tie nets ``spare_g<group>_tie_<index>_lo``.

A fix of about 50 gates and 4 flops in one unit uses five groups: the
gates of five groups, 55 in all, and the flops of two. A two-input function
that the mix lacks, such as an AND, takes two cells. The fifth nearest group
of a logic cell lies 137 to 198 um from it on average, by region (rev A, run
16 of the run records), so such a fix stays within about 200 um of its unit.

The groups are added by a stage of their own between global placement and
repair (``flow/spare_cells.tcl``). Each region of section 12.3 is cut into
tiles of at most 170 x 170 um. A tile that holds 40 logic cells or more gets
one group, at the logic cell nearest the centroid of the tile's logic, so no
group lands on a macro. Logic that is still more than 150 um from every
group, such as a port buffer at the die edge, gets a group at the centroid
of the uncovered cells around it. A region takes only as many groups as its
budget leaves room for (60% in rev A, 63% in rev B), and the tiles with the
most logic keep theirs. Legalization then finds the cells' sites.

Rev B keeps rev A's spare instances. Its own spare stage finds them, works
out the targets by the same rule on rev B's placement, and moves the groups
there. A region of rev B whose budget leaves no room holds fewer groups, and
the surplus groups double up in the regions with the most logic.

The spare area counts in the region budgets of section 12.3 and in the
starting utilization of section 12.1. Both revisions hold 83 groups, 1,411
cells and 11,213 um2, which is 1.65% of rev A's 679,941 um2 of standard
cells. Rev B's centre upper region stood at 62.46% before the spares and had
room for 7 of the 18 groups that its tiles ask for, so its logic lies up to
268 um from the nearest group. The other groups moved to the centre lower
region. The stage fills a region only up to 0.25 points below its budget,
because legalization then moves cells across the region's edges. The groups
and their coverage on the final layouts of run 16 are listed below, as the
coverage check counts them.

============ ======== ========== ========= ======== ========== =========
Region       Groups A Worst A um Mean A um Groups B Worst B um Mean B um
============ ======== ========== ========= ======== ========== =========
west upper         10       79.4      39.5       10       75.1      39.5
west lower         12       82.5      38.5       10       82.3      37.1
centre upper       20      114.0      52.1        8      267.9      95.7
centre lower       19      114.1      54.6       33      106.1      51.2
east upper         12       84.3      36.9       11       91.7      37.0
east lower         10       85.8      38.9       11       91.4      35.8
============ ======== ========== ========= ======== ========== =========

A fix in rev B's centre upper region reaches its five nearest groups within
about 300 um, against about 200 um elsewhere.

The project's spare coverage check reads each revision's final layout and
the list of its spare cells, and it counts every listed group, those of
section 14.3 included. It fails if a listed spare is missing, if a free
spare's input is not driven by a tie cell, if a used spare (one whose output
drives a load) has an input without a driver or a flop with its clock or
reset still tied, and if a logic cell lies more than 150 um from the nearest
group, in a straight line between centres, unless its region's budget has
no room for one more group. Once spares are used, it also reports, without
failing, the coverage that the complete groups still give, a complete group
being one with a free spare of every kind that it holds. It reports, again
without failing, whether the cells of the range limit, by the classes of
section 14.3, would fit in the free spares of the groups within 250 um of
the lanes' output registers.

14.3 Output stage groups
------------------------

Release 1.2's range limit (section 8.3) was first made on release 1.1's
spares as a metal-only change (run records 21 and 22). Its logic took 3
flops and 166 gates in each revision: 84 two-input gates and 6
AND-OR-inverts that compare bits 9 to 2 of the six output channels, 18 muxes
and XORs that form the limited bits, 10 cells that carry the setting from
the decoder (four muxes, a NOR, an inverter and four buffers), and 48
inverters and buffers that drive the nets between the spares and the lanes.
Spare buffers and pairs of spare inverters repeated the longest nets (14
cells in rev A, 10 in rev B). Each channel's gates lay in a window of three
neighbouring groups, so that the weak spare outputs drove short nets.

The output stage held too few groups for this. The twelve groups within
200 um of the lanes' output registers hold 132 gates in the mix of section
14.2, and only 72 of them are NAND, NOR or three-input gates, against 91
needed. Four windows fit there. The other two, and a lane 1 channel that
took its window among lane 0's groups, lay 340 to 447 um from their lane in
rev A (370 to 559 um in rev B), and their 30 input bits crossed on spare
inverters. The near groups were then used up, so 14 of those bits in rev A
started on a NAND standing in for an inverter or on an inverter more than
160 um from the lane register. At ss_100C_1v60 those paths missed setup,
and x1 outputs drove nets of 100 to 180 fF, some of them over the slew and
capacitance limits (run record 22).

The channel between ``u_lb2`` and ``u_lb3`` that holds the output stage had
no free tracks for such a fix either. Routed with every net of release 1.1
held in place, the patch's nets detoured around them and rev A missed setup
at ss by 7.86 ns, and rev B's could not be routed (run record 23). The
metal-only route therefore let the router move neighbouring nets by a
track.

Release 1.2 is therefore made as an ECO in all layers (section 14.4). Its
new cells carry the range limit, and it adds six spare groups beside the
lanes' output registers, so that a later fix of the same size finds its
cells there. The six groups are sized by the range limit's cells on rev A,
which are compared by class in the table below with the free spares within
250 um of the lanes' output registers. The NAND, NOR and three-input class
holds the compare's 84 two-input gates and 6 AND-OR-inverts and the
setting's NOR. The inverters and buffers are the 48 between spares and
lanes, the setting's inverter and four buffers, and the 14 repeaters.

=============================== =========== ========== ========== ==========
Class                           Range limit 12 groups  6 groups   18 groups
                                            of 14.2    of 14.3
=============================== =========== ========== ========== ==========
NAND, NOR and three-input gates          91         72         48        120
Inverters and buffers                    67         36         36         72
Muxes and XORs                           22         24         12         36
Flops                                     3         24          6         30
=============================== =========== ========== ========== ==========

Release 1.1's groups fall 19 short of NAND, NOR and three-input gates and 31
short of inverters and buffers. A group of the output stage holds 16 gates
in the proportions of the range limit's 180 gates (8, 6 and 2 of the three
gate classes), and one flop, since the groups nearby already hold 24. Six
such groups make up the larger shortfall, six inverters and buffers at a
time, and take the output stage from 12 to 18 groups within 250 um, one and
a half times release 1.1's. Half of the inverters and buffers are x4 and one
NAND is x2, for the nets of 100 to 180 fF that x1 outputs drove in the range
limit. At ss_100C_1v60 the x4 inverter and buffer may drive 361 and 353 fF
and the x2 NAND 184 fF, against 93 fF for the x1 NAND and 45 to 48 fF for
the AND-OR-inverts.

Each output stage group holds the cells listed below.

================================= ====== ========= ==========================================
Cell                              Count  Area um2  Serves
================================= ====== ========= ==========================================
``sky130_fd_sc_hd__nand2_1``          1      3.75  any logic function, with the inverters
``sky130_fd_sc_hd__nand2_2``          1      6.26  a compare output on a longer net
``sky130_fd_sc_hd__nor2_1``           2      7.51  any logic function, with the inverters
``sky130_fd_sc_hd__nand3_1``          1      5.00  a three-bit term of a compare, or a NAND
                                                   with one input tied high
``sky130_fd_sc_hd__nor3_1``           1      5.00  a three-bit term, or a NOR with one input
                                                   tied low
``sky130_fd_sc_hd__a21oi_1``          1      5.00  the end of a compare, an AND-OR term
``sky130_fd_sc_hd__o21ai_1``          1      5.00  an OR-AND qualifier on a condition
``sky130_fd_sc_hd__inv_2``            2      7.51  an inverted term or enable
``sky130_fd_sc_hd__inv_4``            2     12.51  a lane bit sent to a farther window
``sky130_fd_sc_hd__buf_2``            1      5.00  a buffer on a new or longer net
``sky130_fd_sc_hd__buf_4``            1      7.51  a select or setting net with many loads
``sky130_fd_sc_hd__mux2_1``           1     11.26  an extra select or a held value
``sky130_fd_sc_hd__xor2_1``           1      8.76  a compare, parity or polarity bit
``sky130_fd_sc_hd__sdfrtp_1``         1     31.28  a register stage with reset
``sky130_fd_sc_hd__conb_1``           5     18.77  ties, at most eight inputs each
================================= ====== ========= ==========================================

A group holds 16 gates and a flop in 140.1 um2, with its 36 inputs on five
ties. Ties, dont_touch, the flops and the names are as in section 14.2. The
groups continue the numbering after 083, from ``g084`` to ``g089``, and are
the same cells with the same names in both revisions, because rev B's
netlist must equal rev A's apart from sizing and buffering. The six groups
add 132 cells and 840.8 um2, 0.12% of rev A's standard cells.

The ECO adds the groups after its own new cells are placed and legalized,
with the fill removed. The groups go to lane 0 and lane 1 in turn, starting
with lane 0. Each group takes the point of a 10 um grid nearest to its
lane's output registers that meets four conditions:

- it lies within 250 um of those registers,
- it lies at least 50 um from the centre of every other group,
- the 50 um square around it lies in one region and has twice the group's
  area free, with one free site on each side of each tie, and
- its region's budget of section 12.3, less 0.25 points, still holds the
  group, with the synthesized netlist, the spares and the ECO's new cells
  counted.

Where no point keeps the spacing of 50 um, the spacing drops in steps of
10 um to none. A group that still finds no point takes the point with room
nearest to either lane, first within 250 um and then beyond, where it is
counted as outside 250 um. The cells start in rows of 20 um around the point
and are legalized with every other cell locked, and with one free site on
each side of each tie, which the poly rule npc.2 needs. The ECO stops if
any other cell has moved.

The groups of the ECO's run on both revisions (run record 24) are listed
below. The distance is that of the group's centre from the nearest lane
output register, and the spread the largest distance of one of its cells
from that centre.

====== ===== ============ ========== ============ ==========
Group  Lane  A distance   A spread   B distance   B spread
             um           um         um           um
====== ===== ============ ========== ============ ==========
g084   0              5.1       27.6         29.6       16.7
g085   1             11.8       23.9         27.2       14.4
g086   0             39.6       11.7         31.3      104.8
g087   1             12.4       16.4         33.5       11.4
g088   0             51.8       51.4         29.4       27.2
g089   1             75.4       45.6         46.0       17.3
====== ===== ============ ========== ============ ==========

All six groups lie in the east upper region in both revisions. In rev B
legalization moved some cells of ``g086`` up to 123 um, because the output
stage is crowded there, so that group is spread along the channel. The
run's other figures are listed below. The densities count the ECO's new
logic cells with the synthesized netlist and the spares.

=============================================== ================ ================
Figure                                          Rev A            Rev B
=============================================== ================ ================
Groups within 200 um, release 1.1 and 1.2       12, 18           11, 17
Groups within 250 um, release 1.1 and 1.2       12, 18           12, 18
East upper region density, without and with     55.91%, 56.79%   56.08%, 56.95%
the new groups
Region budget                                   60%              63%
Largest move of a new spare cell                80.6 um          122.7 um
Other cells moved                               0                0
Range limit's cells within 250 um               fit              fit
Spare coverage check                            pass             pass
=============================================== ================ ================

The other regions keep their density. Rev B's centre upper region stands at
63.51% with the ECO's logic, over its budget since release 1.1 (section
14.2), and takes no group. The spare coverage check reads 89 groups and
1,543 spare cells in each revision.

14.4 ECO of release 1.2
-----------------------

Release 1.2 is made as an ECO of release 1.1 in all layers, one stage for
each revision, so every mask changes against release 1.1. The stage starts
from release 1.1's final database, whose SHA-256 sum must equal the one in
release 1.1's hand-off manifest, and the stage stops otherwise. A clean
checkout rebuilds that database byte for byte, as the rebuilds of runs 20,
22 and 32 showed. Every release 1.1 cell keeps its place, and its master
unless the repair of step 8 resizes it, which is counted with its path. The pins, the outline, the SRAMs and the power grid on met4 and
met5 stay as released. Fill is the only release 1.1 cell that may leave, and
only where a new cell needs its sites. The stage runs in the order below.

1. The registers of the synthesized release 1.2 netlist that release 1.1's
   layout lacks are the registers that the stage builds, under the same
   names. These are the shadow and active ``FULL_RANGE`` registers of the
   decoder, the 23 registers that carry the setting beside the start of
   frame beat (two in the luma stage and 21 tag stages of lane 0, section
   8.3) and the core reset hold of section 10.4. The stage stops when its
   registers and the netlist's differ, or when one of them is clocked in
   that netlist by anything but ``core_clk`` itself or, for a carrying
   register, by its neighbour's clock. Release 1.1 registers that release
   1.2 would drop are found by the equivalence check of the final netlist
   against the synthesized release 1.2 netlist.

2. The logic around those registers is built from the library's ordinary
   cells, as listed in the next table, in both revisions with the same
   instance and net names. Each carrying register is a twin of the start of
   frame register beside it: the same cell on the same clock, reset and
   scan enable, with a copy of the hold gate in front where the original
   has one, whose inputs from the original's output and source are taken
   by the twin's. The limited bits take over the loads that the
   lane registers' bits 2 to 0 had in the output stage, and the hold joins
   the core reset request gate through an OR gate on its term that is high
   while the stream reset is asserted.
3. Each new cell is placed at the mean of the pins that it connects to in
   its own unit, which is the output stage, the decoder or the core reset
   synchronizer, with the other new cells of that unit found by repeated
   averaging. Clock, reset, scan and nets of more than 16 pins do not pull.
   A twin and its hold gate are placed at their originals.
   The new cells alone are legalized, with every release 1.1 cell locked,
   and the stage stops if any of those has moved.
4. A new flop takes its reset and scan enable from a register of its unit,
   and its clock from the leaf of the ungated core clock tree with the
   nearest sink pin. A twin takes its original's clock net. Leaves behind a clock gate are never taken, because
   the gates are closed while the core is in reset and the hold must see
   those edges. Where the nearest pin is more than 40 um away, a new leaf
   buffer of the leaf driver's kind, on the driver's input net, clocks the
   flop alone and is legalized like the new cells. The flop is stitched
   into the chain in front of the nearest register on its leaf, or the
   nearest register at all when it has a leaf of its own, never behind the
   first stage of a synchronizer. Rev B takes the chain places that rev A's
   stage chose, so both netlists have the same chains. Shift timing across
   leaves is held by the sign-off timing of the shift mode, and the clock
   pin slew of every flop by sign-off's clock check at each corner.
5. The spare groups of section 14.3 are added.
6. The new nets and the nets that the new cells load are repaired for slew
   and capacitance on the placement's estimate, with every release 1.1 cell
   held, so repair may only buffer them and size the new cells. Its buffers
   are legalized like the new cells.
7. The changed nets lose their wires and are routed again by incremental
   global and detailed routing on met1 to met4. The router may move
   neighbouring nets, and every net that it changes is counted
   (``nets_rerouted`` of the frozen check, bounded by a goal). Antenna
   violations are repaired, and fill goes back wherever its sites are free,
   under its release 1.1 name, with new fill in the gaps beside new cells.
8. The layout is extracted as sign-off extracts it, and the repair stage of
   release 1.1 (``flow/eco.tcl``) runs on it as on a final layout. It
   repairs whatever slew, capacitance, fanout, setup or hold target the
   extraction shows, and passes the layout on unchanged when there is none.
   Release 1.1 cells that it does not resize are locked, and the frozen
   check of sign-off fails if any release 1.1 cell has moved.

The final netlist is proved equal to the synthesized release 1.2 netlist by
sign-off's equivalence check, and its registers against the release 1.2
RTL.

The new cells are listed below.

==================================== ==================================== =====
Function                             Cells                                Count
==================================== ==================================== =====
Compare of bits 9 to 2, each channel 2 ``nor4_1``, 2 ``and4_1``,          6 x 6
                                     ``a22o_1``, ``and2b_1``
Limited bits 2 to 0, each channel    ``xor2_1``, 2 ``mux2_1``             6 x 3
Decoder field                        2 ``mux2_1``, 2 ``sdfrtp_1``         4
Setting carried with each beat       2 ``sdfrtp_1`` and 2 ``a22o_1`` in   25
                                     the luma stage, 21 tag registers
                                     of lane 0 (their originals' cells)
Core reset hold                      ``inv_1``, ``or2_1``, ``sdfxtp_1``   3
==================================== ==================================== =====

All new cells lie beside the units that they serve, and no new net crosses
the die.

14.5 Metal-only ECO of release 1.3
----------------------------------

Release 1.3 sends the range flag in bit 60 of the output beat (section 8.3)
and is made in the metal and via layers alone, on release 1.2's spares.
Release 1.2's base layers count as taped out, so every cell of release 1.2,
fill and taps included, keeps its master, place and orientation. The stage
starts from release 1.2's final database of each revision, whose SHA-256
sum must equal the one in release 1.2's hand-off manifest.

The registers that the change touches are found by function. The
synthesized release 1.2 and 1.3 netlists are compared register by register,
with the logic in front of each register pin sampled on 512 patterns of the
registers and ports that it reads (``eco/register_diff.py``), so that gate
and net names, which synthesis numbers anew, do not matter. Two of the
12,072 registers and clock gates differ (12,042 flops, section 2.1, and 30
clock gates):

============================= ===================================== ==============================
Register                      Release 1.2 input                     Release 1.3 input
============================= ===================================== ==============================
``u_output.skid_q[60]``       tie low                               lane 0's tag bit 2
                                                                    (``u_lane0.tag_q[20][2]``)
``u_output.m_axis_tdata[60]`` skid bit 60 or the held value         the same, or the lane's flag
                                                                    when the lanes' beat is loaded
============================= ===================================== ==============================

Both registers exist in release 1.2, because synthesis keeps registers
whose input is constant, so the change needs no spare flop, and clock,
reset and scan are unchanged. The skid entry's bits are registers with a
load enable (``sedfxtp``), which hold while the entry is full, so only the
data input of bit 60 moves from its tie to the flag. The port register's
input gains one term, the flag AND the select under which the port register
takes the lanes' beat, which is high only while the port register is free,
the skid entry empty and the lanes' beat valid. The port register's other
two terms, the skid entry's beat and the held value, are then both low, so
one spare ``mux2_1`` adds the term. It passes the old input while the
select is low and the flag while it is high. The select is found at the
gate in front of bit 59, as the input that pairs with lane 1's output
register. The estimate was one spare gate and no flop, against the 16
gates and one flop of each of the output stage's six groups.

The flag's register lies about 430 um west of the port register, and the
copy of its buffer tree nearest to the two new loads is a ``buf_1`` 130 um
(rev A) and 155 um (rev B) away from them. Taken from there, the new wire
put that buffer over its limits at ss (84.3 fF against 81.5 fF, and 1.549
ns of slew against 1.5 ns, in the first trial of run 36). The new loads
therefore take the flag through a spare ``buf_4`` of their own, the free
one nearest to the flag's register, whose input joins the register's
output net. The patch is two spare cells, a ``mux2_1`` and a ``buf_4``.

Because the select is found by structure, the edited netlist is checked by
function before any wire is routed: its registers' inputs must be those of
the synthesized release 1.3 netlist, by the same sampled comparison, and
the stage stops otherwise. The equivalence checks of the final netlist then
prove it.

The stage (``eco/range_flag.tcl``) takes the free spare ``mux2_1`` nearest
to the port register and the buffer as above, both from the output stage's
groups in rev A. Rev B takes the same instances, so its netlist stays rev
A's apart from repair. The changed nets lose their wires and are routed
again by incremental global and detailed routing on met1 to met4. The
router may move neighbouring nets, and each one that it changes is
counted. Antenna violations may only be cured by metal bridges, since a
diode would be a new cell. The stage stops if any cell has been added,
removed, moved, resized or turned, and no repair follows it. The mux adds
one gate to the paths from ``m_axis_tready`` into the port register, which
sign-off's setup check at ss judges in each revision. A setup miss would
take the next nearest spare mux or a spare buffer on the select, and a slew
or hold miss a spare buffer or inverter. Sign-off then holds the
base layers, the pins, the outline and the power grid's via4 and met5 to
release 1.2's database, and proves the netlist equal to the synthesized
release 1.3 netlist.

===============
15 Verification
===============

15.1 Reference model
--------------------

The reference model implements sections 4 to 8 bit for bit and produces the
expected output frames and adaptation state. It is written before the RTL,
and the testbench compares the block against it.

15.2 Testbench
--------------

The self-checking top-level testbench (``tb/seabreeze_tmo_tb.sv``) is written
from this specification and the Seabreeze-TMO Interface by an engineer other
than the RTL author. It sees the block only at its ports and compares every
output word against the reference model. Its twelve runs are listed below.

============================== ====================================================================
Run                            Checks
============================== ====================================================================
``workload``                   frames of 256 x 64 at the full input rate with ``m_axis_tready``
                               high and a sharp bright and dark edge, the throughput figure and
                               the activity for power
``backpressure`` (two seeds)   random ``m_axis_tready`` at several densities, both seeds in one run
``stall_sweep``                ``m_axis_tready`` low for 1, 2 and 3 cycles from each of 64
                               consecutive start cycles, then toggling every cycle
``config``                     packets between frames and during a frame, size changes down to
                               64 x 16, a width of 200, malformed and illegal packets
``first_frame``                a first frame cut short after a core reset, then a full frame,
                               and the same after a size change
``stream_reset``               a stream reset alone in mid-traffic, then a packet and a start of
                               frame, with an access in the first cycle after the reset
``core_reset``                 a core reset alone in mid-traffic, ``s_axis_tready`` changing only
                               on ``s_axis_aclk`` edges, the reset values afterwards
``reset_sweep``                each reset alone and both together at their minimum lengths
                               (section 10.5), started in each of 32 consecutive core cycles
``packet_reset``               each reset at each beat of a configuration packet
``reset_random`` (two seeds)   resets of random kind, time and length in random traffic
``full_range``                 ``FULL_RANGE`` at 0 and 1 on pixels that give each of the codes 0
                               to 4 and 1019 to 1023 before the limit, the setting changed at every
                               frame with 0 to 4 idle cycles and under backpressure, frames cut
                               short, discarded packets, and core and stream resets
============================== ====================================================================

Every run compares all 64 bits of each output beat with the model, so bit
60 is checked on every beat of every run. A second check on every transfer,
also for beats whose pixels the model cannot predict, requires bits 63:61 to
be zero and bit 60 to equal the setting of the beat's frame and to stay
constant over the frame, and every run checks that ``m_axis_tdata`` is zero
while ``m_axis_tvalid`` is low. The ``full_range`` run compares the flag of
each frame with the setting that it sent for that frame, across stalls over
a frame's end, short frames back to back and frames cut by a stream reset,
and fails if no beat of a cut frame, or of all frames, came out with the
flag at 0 or at 1.

Sign-off takes at most twelve runs, so the two backpressure seeds share one
run (``+seeds=2``). The ``full_range`` run counts each of the ten codes as
the lanes produce it in each setting, and fails if one of the twenty counts
is zero. Its pixels are chosen with the reference model for frames whose
grid rows are all unwritten, where La is ``LA_DEFAULT``, and the testbench
lists them.

The workload run measures output pixels per microsecond from the first to the
last output transfer of the second frame and must reach 148.4 Mpixel/s. RTL
assertions check that no state word is written before its last read in a
frame and that no internal queue overflows.

15.3 Other checks
-----------------

The project's own checks are a latency test that counts core cycles from the
FIFO read to the output port register, a four-state simulation in which no
output is unknown after reset, a synchronizer test that checks the depth of
every synchronizer of section 9.4, and, on the layout, the floorplan, region
density and pin checks, the cut analysis, the slew at every SRAM input, the
spare coverage check of section 14, the reset release test of section 10.4
on the routed netlist (``make reset-release``, and ``make reset-release-bad``
as its failing case), the clock pin slew of the ECO's new flops against
release 1.1's worst at every corner (``make clock-pin-slew``, and ``make
clock-pin-slew-bad``) and the pin comparison between the revisions. A
mutant script for the output range logic (``tests/full_range_mutants.sh``)
applies each of its ten mutants to a copy of the RTL and runs the
``full_range`` run on it. It fails when a mutant survives or does not
apply. The range flag's script (``tests/range_flag_mutants.sh``) does the
same with five mutants of release 1.3: the flag tied low, taken from the
decoder's active setting instead of the beat's tag, put into bit 61, left
out of the skid entry, and left on the port while ``m_axis_tvalid`` is low.
A sixth, the flag taken from lane 1's tag, is left out because it is
equivalent at the ports: both lanes load the same tag at the same advance
edges, so the tags of every valid beat are equal in the two lanes, and a
tag reaches the port only with a valid beat. The tags have no reset, so
the two lanes' tags can differ after power-up, but only on beats that are
not valid. ``make flag-mutants`` runs
both scripts on the release 1.3 RTL, and ``make flag-mutants-bad`` shows
that a mutant that only adds a comment is reported as a survivor. A
mutant that reloads the skid entry's bit 60 while the entry is full is
equivalent as well and is not in the set: the frames are separated in the
lanes by at least two empty slots that carry the earlier setting, so the
beat behind a held beat always has the held beat's flag (design review,
R8-1). The latency, four-state and synchronizer depth tests run on the
release 1.3 RTL (``make flag-latency``, ``flag-xcheck`` and
``flag-sync-depth``).

The SRAM views are typical only and characterized at input slews up to 0.04
ns. Every SRAM input is designed to a slew of 0.5 ns at ss, which the SRAM
slew check holds, so the SRAM's delays and checks at the slow and fast
corners, and the power and IR figures that count the SRAMs, are estimates. Each is seen to fail once on a deliberately bad
input. Mutants run from the first landing whose testbench passes, and
coverage is collected from RTL freeze on. The last netlist of the flow is to
be proven equal to the RTL, and the sign-off command checks timing,
crossings, the power grid, DRC and LVS.

15.4 Status
-----------

RTL freeze is declared at commit be1cbd2. The last two RTL changes before it
came from sign-off reports of routed trials: one advance flop for each unit
group, after a setup miss of 0.44 ns from the east edge to the decoder, and
``s_axis_tready`` no longer reading the core reset as data, after the
crossing check found that flop acting as a synchronizer stage. From freeze on
the RTL changes only as a patch for an ECO. Results are recorded with the
runs (``runs/``), and the README gives the measured figures against the
targets.

The spine floorplan of section 12 came after RTL freeze and changed no RTL.
Rev B was made from rev A's final database with no patch to the RTL or the
tests, so both revisions carry the frozen RTL.

Release 1.2's change is the patch ``eco/full_range.patch`` to the RTL, the
model and the testbench, which ``make eco-src`` applies to a copy; the
frozen RTL in ``rtl/`` stays release 1.1's and rebuilds its databases. The
first RTL freeze of release 1.2, at commit 636eb6a, held the range field
for the metal-only attempt. It is declared again at commit d272559, which
adds the core reset hold and the setting carried with each beat, the RTL
that the ECO of section 14.4 builds.

Release 1.3's change is a second patch, ``eco/range_flag.patch``, which
``make flag-src`` applies to a copy of release 1.2's patched sources. Its
RTL freeze is declared at commit a9b0a3d.
