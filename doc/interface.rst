#######################
Seabreeze-TMO Interface
#######################

Seabreeze-TMO takes pixel and configuration beats from the ISP on an AXI4-Stream
slave port clocked by ``s_axis_aclk`` and sends tone-mapped pixels to the
video encoder on an AXI4-Stream master port clocked by ``core_clk``. Clock
periods, the arithmetic and the reset lengths are given in the Seabreeze-TMO
Specification.

=======
1 Ports
=======

The ports of ``seabreeze_tmo`` are listed below. Their names are fixed. Edge
gives the side of the block on which the pin is placed.

=================== ===== ===== ==================== ==== ==================================================
Port                Dir   Width Clock                Edge Function
=================== ===== ===== ==================== ==== ==================================================
``s_axis_aclk``     in        1                      W    stream clock, asynchronous to ``core_clk``
``s_axis_aresetn``  in        1 asynchronous         W    stream domain reset, active low
``s_axis_tdata``    in       72 ``s_axis_aclk``      W    pixel beat or configuration beat (section 3)
``s_axis_tuser``    in        2 ``s_axis_aclk``      W    beat type (section 3.2)
``s_axis_tlast``    in        1 ``s_axis_aclk``      W    end of line, or end of a configuration packet
``s_axis_tvalid``   in        1 ``s_axis_aclk``      W    input beat valid
``s_axis_tready``   out       1 ``s_axis_aclk``      W    block ready, driven from a register
``m_axis_tdata``    out      64 ``core_clk``         E    output pixel beat (section 5)
``m_axis_tuser``    out       1 ``core_clk``         E    start of frame
``m_axis_tlast``    out       1 ``core_clk``         E    end of line
``m_axis_tvalid``   out       1 ``core_clk``         E    output beat valid
``m_axis_tready``   in        1 ``core_clk``         E    encoder ready
``core_clk``        in        1                      N    core clock
``core_rst_n``      in        1 asynchronous         N    core domain reset, active low
``scan_mode``       in        1 static               N    1 throughout test, 0 in operation
``scan_en``         in        1 both, in shift       N    scan shift enable, clock gate test enable
``scan_in``         in        8 by chain             N    scan chain inputs
``scan_out``        out       8 by chain             N    scan chain outputs
=================== ===== ===== ==================== ==== ==================================================

Bit 7 of ``scan_in`` and ``scan_out`` belongs to the ``s_axis_aclk`` chain and
bits 6 to 0 to the ``core_clk`` chains. The south edge has no signal pins. The
supplies ``vccd1`` and ``vssd1`` are short met5 shapes at the west and east
ends of the horizontal straps.

=============
2 Port timing
=============

The port budgets are given below. They are referred to the clock as it
arrives at the block's registers, minimum delays are 0 ns, inputs are driven
by a ``sky130_fd_sc_hd__buf_4`` and outputs drive 20 fF.

=============================================== ====== ================ ====================================
Ports                                           Mode   Clock            Budget
=============================================== ====== ================ ====================================
``s_axis_tdata``, ``_tuser``, ``_tlast``,       func   ``s_axis_aclk``  input delay 6.1 ns
``_tvalid``
``s_axis_tready``                               func   ``s_axis_aclk``  output delay 6.7 ns
``m_axis_tdata``, ``_tuser``, ``_tlast``,       func   ``core_clk``     output delay 4.7 ns
``_tvalid``
``m_axis_tready``                               func   ``core_clk``     input delay 3.8 ns
``scan_in``, ``scan_out``                       func   chain clock      40% of the clock period
all ports                                       shift  both             40% of the shift period
=============================================== ====== ================ ====================================

The reset ports are asynchronous. Their paths into the synchronizers are
bounded like the FIFO crossings (Seabreeze-TMO Specification, section 9.3).

==============
3 Input stream
==============

3.1 Pixel beat
--------------

A pixel beat carries two adjacent pixels of one line, pixel 0 at even column
2b and pixel 1 at column 2b + 1, where b is the beat index in the line. The
fields are listed below.

======== ===============================
Bits     Field
======== ===============================
11:0     R of pixel 0
23:12    G of pixel 0
35:24    B of pixel 0
47:36    R of pixel 1
59:48    G of pixel 1
71:60    B of pixel 1
======== ===============================

3.2 Beat type
-------------

``s_axis_tuser`` selects the type of each beat as shown below.

=========== =========== ==================================================
tuser[1]    tuser[0]    Beat
=========== =========== ==================================================
0           0           pixel beat
0           1           pixel beat, first beat of a frame (start of frame)
1           0 or 1      configuration beat
=========== =========== ==================================================

On a pixel beat ``s_axis_tlast`` marks the last beat of a line. On a
configuration beat it marks the last beat of a packet.

3.3 Stream rules
----------------

The design relies on the following rules, which the sender must keep:

* Each line has W/2 beats, with ``s_axis_tlast`` on the last, where W is the
  active ``WIDTH``.
* A start of frame is only on the first beat of a line.
* Configuration packets are sent between lines or in vertical blanking.

A frame may be cut short by a start of frame before H lines (the active
``HEIGHT``) have been sent.
The design then keeps the cut frame's output as far as it went and starts the
new frame. Lines sent after the H-th line of a frame are dropped and do not
appear at the output. After a reset, pixel beats are dropped until the first
start of frame. Beats that are dropped need not form whole lines. The output
of a stream that breaks the rules above is not specified.

3.4 Flow control
----------------

A beat is transferred at a rising edge of ``s_axis_aclk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` falls
when the input FIFO has no room for another beat, and while either domain is in
reset or a flush is in progress (section 6). It does not fall between clock
edges, except at the assertion of ``s_axis_aresetn``.

=========================
4 Configuration registers
=========================

4.1 Packet format
-----------------

A configuration packet is two configuration beats, beat 0 and beat 1, with
``s_axis_tlast`` on beat 1. Its fields are listed below. Reserved bits must be
sent as zero and are ignored. Formats are those of the Seabreeze-TMO
Specification, section 3.

================ ==== ====== ====================== ================ ===============================
Field            Beat Bits   Format                 Reset value      Legal range
================ ==== ====== ====================== ================ ===============================
``WIDTH``        0    10:0   unsigned, pixels       1920             multiple of 4, 64 to 1920
reserved         0    15:11
``HEIGHT``       0    26:16  unsigned, lines        1080             even, 16 to 1080
reserved         0    31:27
``LA_DEFAULT``   0    47:32  U12.4                  0x0800 (128.0)   0x0010 (1.0) to 0xFFFF
``EXPONENT``     0    55:48  U2.6                   0x40 (1.0)       any
``SIGMA_OFFSET`` 0    71:56  S3.12                  0x0000 (0.0)     any
``RATE_UP``      1    7:0    rate code              0x1F             any
``RATE_DOWN``    1    15:8   rate code              0x1F             any
``FULL_RANGE``   1    16     one bit                0 (4 to 1019)    0 or 1
reserved         1    71:17
================ ==== ====== ====================== ================ ===============================

``FULL_RANGE`` selects the codes that the output channels may take (section
5.1). A core reset loads the reset values into both the shadow and the
active registers, so the output returns to the limited range. A stream reset
leaves both unchanged.

4.2 Acceptance
--------------

The decoder collects the two beats of a packet, then checks ``WIDTH``,
``HEIGHT`` and ``LA_DEFAULT`` against their legal ranges at the last beat. A
packet that passes is copied whole into the shadow registers. A packet that
fails is discarded whole, and the shadow registers keep their values. The
other fields have no illegal values.

The decoder follows the states listed below. A reset of either domain
returns it to Idle and discards any packet in progress.

========= =================================== ========================================== ======
State     Beat read                           Action                                     Next
========= =================================== ========================================== ======
Idle      configuration, no tlast             hold as beat 0                             Beat 1
Idle      configuration, tlast                discard (packet too short)                 Idle
Idle      pixel                               pixel beat taken normally                  Idle
Beat 1    configuration, tlast                check, copy to shadow if legal             Idle
Beat 1    configuration, no tlast             discard (packet too long)                  Skip
Beat 1    pixel                               discard, pixel beat taken normally         Idle
Skip      configuration, tlast                none                                       Idle
Skip      configuration, no tlast             none                                       Skip
Skip      pixel                               pixel beat taken normally                  Idle
========= =================================== ========================================== ======

4.3 Activation
--------------

The shadow registers become active at the frame announce, the first cycle
in which a start of frame beat is at the head of the FIFO and the previous
frame's pyramid flush and state writes are done (section 7.5). ``FULL_RANGE``
follows some cycles later, when the decoder reads the beat once the expand
holds the frame's first grid columns. No beat is read between the two. The
active registers then stay unchanged for the whole frame. A frame announce at
which the active ``WIDTH`` or ``HEIGHT`` changes is a size change, and it
clears the written flags of the adaptation state before the frame uses them.
``FULL_RANGE`` takes effect at the output port from the frame's first beat,
as section 5.1 describes.

===============
5 Output stream
===============

5.1 Output beat
---------------

An output beat carries the two pixels of one input beat, in the same
positions. Its fields are listed below.

======== ===============================
Bits     Field
======== ===============================
9:0      R of pixel 0
19:10    G of pixel 0
29:20    B of pixel 0
39:30    R of pixel 1
49:40    G of pixel 1
59:50    B of pixel 1
60       range flag, ``FULL_RANGE`` of the beat
63:61    zero
======== ===============================

``m_axis_tuser`` is high on the first beat of a frame and ``m_axis_tlast`` on
the last beat of a line, both carried from the input beat.

The codes that each 10-bit channel can carry depend on ``FULL_RANGE``, as
listed below. With the limit, a channel that the arithmetic puts below 4 is
sent as 4, and one above 1019 as 1019 (Seabreeze-TMO Specification, section
4.4).

============== ====================== ==============================
``FULL_RANGE`` Codes sent             Codes never sent
============== ====================== ==============================
0 (reset)      4 to 1019              0 to 3 and 1020 to 1023
1              0 to 1023              none
============== ====================== ==============================

Each frame is sent with the ``FULL_RANGE`` that became active when its start
of frame beat was read (section 4.3), from its first beat (``m_axis_tuser``
high) to its last. The beats of the previous frame keep their own setting,
however short the blanking between the two frames.

From release 1.3 on, bit 60 of every beat is the ``FULL_RANGE`` setting with
which that beat was limited, so that the encoder can flag each frame's range
without following the configuration packets. The flag travels with the beat
and is therefore constant over a frame. It follows each beat's own setting
across a stall of ``m_axis_tready``, a frame cut short by a reset and
blanking shorter than the pipeline. Bits 63:61 are zero in both settings,
and bit 60 is zero while ``m_axis_tvalid`` is low, like the rest of
``m_axis_tdata``. Latency and throughput are as in release 1.2. A receiver
that ignores bit 60 sees the beats of release 1.2 bit for bit, and beats
limited with ``FULL_RANGE`` at 0 are equal to release 1.2's in all 64 bits.

5.2 Transfer rules
------------------

A beat is transferred at a rising edge of ``core_clk`` at which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high, it and the beat stay unchanged until the beat is
transferred. The only exception is a core reset, which withdraws the beat.
While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are zero, so all outputs are defined in each cycle.

Beats leave in the order in which they arrived. Every pixel beat that is not
dropped under section 3.3 or lost to a reset appears once. The block
can send one beat in each core cycle.

5.3 Latency
-----------

With ``m_axis_tready`` high and the FIFO empty, a pixel beat other than the
first beat of a line is loaded into the output port register between
2 T_s + 26 T_c and 2 T_s + 29 T_c after the ``s_axis_aclk`` edge that accepted
it (272.2 ns to 300.5 ns at the nominal clocks). The window covers the
uncertain phase of the FIFO pointer synchronizer. T_s and T_c are the stream
and core clock periods.

========
6 Resets
========

The port states during and after each reset are listed below. The reset
structure and the minimum reset lengths are in the Seabreeze-TMO
Specification, section 10.

========================= ========================================================================
Reset                     Seen at the ports
========================= ========================================================================
``s_axis_aresetn`` alone  ``s_axis_tready`` falls at once and stays low until the flush handshake
                          has completed, at most 8 T_s + 26 T_c (353.0 ns) after the release. The
                          output stream runs on with the beats that the core had already read
                          from the FIFO, then stops until the next start of frame.
``core_rst_n`` alone      The output stream runs on until the internal core reset asserts, at
                          most 5 T_s + 3 T_c after the port falls. ``m_axis_tvalid`` then falls
                          and stays low until a new frame has entered.
                          ``s_axis_tready`` falls at an ``s_axis_aclk`` edge within 3 T_s of
                          the assertion, and rises within 8 T_s + 4 T_c (145.5 ns) of the
                          release.
Both together             ``s_axis_tready`` falls at once, and the rest is as for a core reset.
                          ``s_axis_tready`` rises no later than the longer of the two times
                          above after the later release.
========================= ========================================================================

A transfer is not accepted on ``s_axis`` while the logic behind the port is
in reset.

====================
7 Requests that meet
====================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

7.1 SRAM access
---------------

Each SRAM is used through one read and write port. No macro reads and writes
one address in the same cycle. Where a pass reads a word and later replaces
it, the read is issued in an earlier cycle than the write.

The adaptation state is updated in place. Every read of a grid row in a frame
comes before the row is rewritten, with the margins given in the
Seabreeze-TMO Specification, section 5.6, so each frame reads the state left
by earlier frames. When an update of one grid row and a prefetch read of
another want the same state macro in one cycle, their order is free, because
no row is read again in a frame once its update has begun. The two cells of a
word belong to the same grid row, so the order in which they are updated is
also free.

7.2 Configuration during a frame
--------------------------------

A packet accepted during a frame goes to the shadow registers and applies at
the next frame announce (section 4.3). When several packets are accepted
before one frame announce, the last one applies. Packets and pixel beats are
handled in the order of the input stream, so a packet sent before a start of
frame applies to that frame and a packet sent after it applies to the next.

7.3 Packets cut short
---------------------

A packet interrupted by a pixel beat, with or without start of frame, is
discarded and the pixel beat is taken normally. A packet interrupted by a
reset of either domain is discarded. In both cases the next configuration
beat starts a new packet (section 4.2). With a stream reset, a complete packet
whose last beat the core read before the flush is kept, and any other is
discarded. With a core reset all packets are lost, because the shadow
registers return to their reset values.

7.4 Backpressure during a stall
-------------------------------

When ``m_axis_tready`` is low while a beat is offered, the port register
holds that beat and the one beat already on its way is held in the skid
entry. The pipeline stops in the next cycle. SRAM reads that were issued
before the stall are completed into their read data registers, which hold
them until the stall ends, so no word is lost or read twice. When
``m_axis_tready`` returns, the beats follow in order, and the stall adds no
gap of its own. While the stall lasts the FIFO fills and ``s_axis_tready``
falls.

7.5 Start of frame during the grid flush
----------------------------------------

When a start of frame reaches the head of the FIFO while the previous frame's
pyramid flush or state writes are still pending, the start of frame waits
until they have finished. The new configuration then becomes active at the
frame announce. The beat is taken, and ``FULL_RANGE`` loaded, once the expand
holds the grid columns for the first position of the frame (section 4.3).
Beats behind it wait in the FIFO, and ``s_axis_tready`` falls if it fills. No
beat is lost. After the last beat of a complete 1920 x 1080 frame is read,
the next start of frame is read at most 2,085 core cycles later (19.7 us at
the nominal clock), not counting cycles in which ``m_axis_tready`` stalls
the output (Seabreeze-TMO Specification, section 5.4).

7.6 Reset during traffic
------------------------

A stream reset in mid-traffic discards all beats that the core has not read
from the FIFO when the flush request reaches it. The output of the interrupted
frame is a prefix of its expected beats and may end inside a line. The next
beat at the output is the start of a later frame, and the adaptation state and
the configuration are kept. A grid flush that has begun runs to its end. A
start of frame discarded after its frame announce leaves its configuration
active, and a size change at that announce has already cleared the written
flags. A beat offered in the cycle in which the reset asserts may or may not
be accepted, and it is discarded either way.

A core reset in mid-traffic also leaves a prefix of the interrupted frame at
the output. Beats accepted after ``core_rst_n`` falls and before
``s_axis_tready`` falls are discarded when the FIFO pointers restart. The
next frame uses the reset configuration unless a packet arrives first, and
reads ``LA_DEFAULT`` wherever its grid rows are unwritten.

With both resets together the outcome is that of a core reset. A transfer
offered in the first ``s_axis_aclk`` cycle after any reset ends is not
accepted until ``s_axis_tready`` rises, and is then accepted as normal.
