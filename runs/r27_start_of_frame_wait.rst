.. ---------------------------------------------------------------------------
.. r27_start_of_frame_wait.rst : run 40, start of frame wait after a frame
.. ---------------------------------------------------------------------------

#####################################################
Run record 27: start of frame wait after a 1080 frame
#####################################################

The Seabreeze-TMO Interface, section 7.5, said that a start of frame waits
for the previous frame's pyramid flush and state writes, but gave no figure.
A test at the ports had seen the start of frame of a second 1920 x 1080 frame,
sent with no blanking, reach the output port up to 12.3 us after it was
accepted. Run 40 measures the wait inside the block to check the figure that
the specification, section 5.4, now derives from the flush.

Run
===

Run 40 is a simulation of the release 1.3 RTL (``rtl/`` of commit d59f2b4
with ``eco/full_range.patch`` and ``eco/range_flag.patch`` applied to a copy)
at the nominal clocks. A probe testbench sends one configuration packet
(1920 x 1080, other fields at their reset values) and three 1920 x 1080
frames with no blanking between them, then a start of frame, with
``m_axis_tready`` high throughout. It counts core cycles from the decoder's
read of each frame's last beat to the frame announce (``u_decoder.announce``)
and to the read of the next start of frame, and logs the start and end of
each reduce stage's flush and every cell that the adaptation state accepts.
The probe was written for this run and is not kept in the repository.

Results
=======

The waits after each frame are listed below, in core cycles after the last
beat is read.

=========================== ============ ============= =============== ===============
After                       Frame        Start of      Start of frame  First / last
                            announce     frame read    at the port     state cell
=========================== ============ ============= =============== ===============
Frame 1 (rows unwritten)    1,263        1,279         12.34 us        599 / 1,261
Frame 2 (rows written)      2,069        2,085         19.95 us        599 / 2,061
Frame 3 (rows written)      2,069        2,085         19.94 us        599 / 2,061
=========================== ============ ============= =============== ===============

The port figure is from the acceptance of the start of frame. Excerpt of the
log after frame 2::

   +9 stage 1 flush starts
   +488 stage 1 flush ends
   +496 stage 2 flush starts
   +987 stage 2 flush ends
   +1080 stage 3 flush starts
   +1327 stage 3 flush ends
   +1335 stage 4 flush starts
   +1759 stage 4 flush ends
   +1767 stage 5 flush starts
   +1999 stage 5 flush ends
   +2069 adapt idle; level 4 cells 120 (+599..+1877), level 5 cells 60 (+759..+2061)
   frame 2: last read 2961888, grid idle +2069, announce +2069, sof read +2085

Diagnosis
=========

The 12.3 us of the port test is the wait after a first frame. Every grid row
that the flush produces (level 4 rows 32 and 33, level 5 rows 15 and 16) is
then unwritten, and the adaptation state takes two cycles for each of its
180 cells. From the second frame on the rows are written, a cell takes eight
cycles, and the state writes set the pace from the first level 4 cell at
599 cycles to the end at 2,069. The stage flushes after stage 1 are held back
by the state writes through the port queues of stages 4 and 5. The longest
wait is therefore 2,085 core cycles (19.7 us), which the Interface, section
7.5, now gives.

The same probe on the release 1.1 RTL gave the same counts at 1920 x 1080,
and at 1920 x 184, whose level heights have the parities of 1920 x 1080 at
every level. The patches of releases 1.2 and 1.3 do not touch the pyramid,
the adaptation state or the expand.

Not checked
===========

The wait was measured without output stalls, at the nominal clocks, and at
one frame size. Smaller frames and frames after a size change, whose rows
are unwritten, were not run. The probe is not part of ``make`` or CI.
