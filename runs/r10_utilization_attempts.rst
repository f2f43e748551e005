.. ---------------------------------------------------------------------------
.. r10_utilization_attempts.rst : floorplan attempts at 54% utilization
.. ---------------------------------------------------------------------------

#####################################################
Run 10: floorplans at 54% utilization and the 54% die
#####################################################

Run 4 found that at 54% the rows arrangement of runs 5 to 8 overflowed global
routing by 45,000 tracks, and run 8 was signed off on a core made tall enough
for two 200 um channels (38.8%, 4.767 mm2). Here the traffic of run 8 was
measured first, and then three different ideas were taken to global route on
the synthesized netlist of run 8 (619,006 um2 of cells with scan flops), each
at 54.2% and within the specification's die of 4,312,000 um2. Every trial
used 6 to 8 threads with a fixed seed, in a work folder of its own.

Traffic of run 8
================

``flow/cut_analysis.py`` (``make cut-analysis``) counts the routed nets that
cross each gap, channel section and region side against the met1 to met4
tracks there after the power grid, the macro obstructions and the global
router's layer adjustments. On run 8 every cut passed, the fullest being the
gaps beside the state SRAMs. The table below gives the cuts over 80%, from
the routed wires of ``6_final.def``.

.. table:: Fullest cuts of run 8

   ==================  ===========  =====  ======  =====================================
   Cut                 Span (um)    Nets   Use     Largest group
   ==================  ===========  =====  ======  =====================================
   gap lb4|lb5         87.4         178    92.2%   56 within ``u_pyramid``
   channel st0/st2     33.0         75     89.3%   49 within ``u_lane1``
   gap lb5|st2         87.4         155    85.2%   pyramid to adaptation
   gap lb3|st0         87.4         157    80.9%   pyramid and state SRAM pins
   ==================  ===========  =====  ======  =====================================

The group A channel C1 carried the 76 input nets and the FIFO (342 nets at
its middle section), and 452 nets crossed the west side of the lanes' region.
Most traffic was local to the pyramid and ran in the gaps between the line
buffers of one group, which at 54% shrink with the channels.

Attempts
========

Overflow is the global router's count of tracks over its adjusted capacity
at the end of global routing, and "tightest" its figure for the fullest area
against what detailed routing can fill. Run 8 itself routed with 4,557 and
149%.

.. table:: Global routing at 54.2%

   ====  ==============================================  ===============  ========  =========  ======================
   Step  Floorplan                                       Core (um)        Overflow  Tightest   Result
   ====  ==============================================  ===============  ========  =========  ======================
   --    rows of runs 5 to 8, 98 um channels (run 4)     2225.0 x 1876.8  45,013    284%       failed
   1a    spine, groups down the columns                  2225.0 x 1876.8  18,498    159%       failed
   1b    bridge: empty slot between the channels         2225.0 x 1876.8  31,590    261%       failed
   1c    spine at 1.1 to 1, 134 um channels              2145.0 x 1947.5  16,747    177%       failed
   1d    rows at 1.1 to 1                                2145.0 x 1947.5  34,866    282%       failed
   2a    1c, placement density 0.57                      2145.0 x 1947.5  13,939    135%       routed globally
   2b    2a, met4 straps at 54.28 um                     2145.0 x 1947.5  8,848     134%       routed globally
   2c    2a, met4 straps at 81.42 um                     2145.0 x 1947.5  6,826     119%       routed globally
   3a    2b, groups across the columns                   2145.0 x 1947.5  8,243     133%       routed globally
   3b    3a, met4 straps at 81.42 um                     2145.0 x 1947.5  7,903     136%       4 router violations
   3c    3b, pockets cleared, rows cut before the ties   2145.0 x 1947.5  3,166     124%       routed, 0 violations
   ====  ==============================================  ===============  ========  =========  ======================

Floorplan topology (1a to 1d)
-----------------------------

The spine puts eight line buffers in two side columns of four pairs, each
pair facing a channel that opens into a centre column, and the three state
SRAMs at the top, middle and bottom of the centre. The centre is then one
open region joining all four channel mouths. The bridge keeps the rows and
moves the empty slot between the channels, with ``u_st2`` beside it. The
spine overflowed least, and its congestion lay in the side channels. At 1.1
to 1 the width bound of the rows, three wide macros with 60 um gaps in rev B,
was replaced by the side pins' own need of about 20 um, which took the
channels from 98 to 134 um. The bridge and the rows stayed above 30,000.

.. image:: images/r10_congestion_bridge.png
   :width: 45%

.. image:: images/r10_congestion_groups_in_columns.png
   :width: 45%

The pictures show the die with the macros in grey and each gcell over its
capacity from yellow (one track) to red (ten or more): the bridge (1b) on the
left, and the spine at 1.1 to 1 (1c) on the right, where the passages beside
``u_st2`` filled.

Routing supply (2a to 2c)
-------------------------

Each met4 strap joins every rail below it through a stack of vias, whose
landing shapes take met2 and met3 tracks in every row along the channels.
IR drop was 0.34% against 3% in run 8, so the strap pitch was doubled and
then tripled. With placement density lowered from 0.65 to 0.57 so that the
pyramid logic spread over the centre rather than packing the passages, the
overflow fell from 16,747 to 13,939, and then to 8,848 and 6,826 with the
sparser straps.

.. image:: images/r10_congestion_grid_81um.png
   :width: 45%

Traffic (3a to 3c)
------------------

The cut analysis of 2b named the bundles left in the passages beside
``u_st2``: 80 nets within the pyramid, 30 from the binning and 25 from each
of ``u_lb0`` and ``u_lb1`` to the reduce 1 tree (gap lb1|st2 at 117%, gap
st2|lb6 at 121%). Each group's four line buffers stood in one column, two
above ``u_st2`` and two below, so their read data met beside it. In 3a each
group faces one channel from both side columns, group A in C1 and group B in
C2, and each adder tree sits in the centre between its own four macros. The
passages fell to 53 to 67%, and the fullest cuts became the dead-end gaps
beside ``u_st0`` and ``u_st1`` (gap st1|lb7 at 130%), where the placer had put
reduce 3 logic 300 um from the gap's mouth.

In 3c the rest of each such gap got a soft blockage, and the rows were cut at
the macros before the port 1 ties were placed. In 3b a tie placed on a row
before the cut had kept that row whole, and its rails ran under ``u_lb4`` and
``u_lb6``: these were the four violations that detailed routing left. 3c
routed in 24 s with no violation, and its routed cuts all passed, the
fullest at 77% (gap lb1|st2).

.. image:: images/r10_congestion_final_trial.png
   :width: 45%

Timing of 3c
------------

A sign-off run of ``parasitics``, ``slack`` and ``electrical`` on 3c gave a
setup slack of +0.341 ns at ss and a hold slack of +0.103 ns at ff in both
modes, and one slew miss, ``scan_out[6]`` at 1.596 ns against 1.5 ns.

Decision
========

The spine with the groups split across the columns (3c) routes at 54.2% in a
die of 4,307,521 um2, within the specification's 4,312,000 um2, so the
utilization and die rows leave the pending list once the whole sign-off
passes on it. The floorplan is described in the specification's section 12
and was reviewed as an architecture change (section 3 of the design review).
The earlier attempts at 54% (run 4 and 1a to 1d) are kept as the record of
what failed and why.

Not run here: detailed routing of the failed candidates, and DRC, LVS and IR
on the trials; those ran on the committed flow in the runs that follow.
