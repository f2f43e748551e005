.. ---------------------------------------------------------------------------
.. r04_routing_channels.rst : routing attempts at 54% and channel width
.. ---------------------------------------------------------------------------

##############################################
Run 4: global routing at 54% and channel width
##############################################

The placed design of run 2 was taken through the clock tree and global
routing with the flow scripts committed in 768e2b9 (8 threads, fixed
seed; reruns gave the same overflow and database hash). The committed
floorplan did not route, so the channel width was varied on scratch copies.

Cause
=====

The SRAMs block met1 to met4 over their whole area, so every net between
the macro rows, and the port 0 nets of six macros, must pass through one of
the two channels or a 60 um gap. At each channel cut 300 to 340 nets cross,
and about 1,050 nets must reach the area east of the macros, against about
805 free tracks. At 54% the design's half-size cell area shrinks the
channels to 98 um, while this traffic does not shrink. The hot spot was the
mouth of the north row's gap, where the pins of four macros meet: the
router found that area at 284% of what detailed routing can fill, with 9% of
the die above 100% (the router's message is in
``tools/excerpts/global_route.txt``).

Attempts
========

The attempts are listed in the next table. Utilization follows the
specification's definition.

.. table:: Global routing against channel width

   ==========================================  ============  =========================  ======
   Attempt                                     Utilization   Global route               DRC
   ==========================================  ============  =========================  ======
   98 um channels, committed floorplan         54%           45,013 overflow, failed    --
   98 um, congestion allowed, 8 DR iterations  54%           43,398 overflow            52,681
   plan's macro arrangement                    54%           43,319 overflow, failed    --
   150 um channels                             --            33,469 overflow, failed    --
   175 um channels                             --            failed after repair        --
   200 um channels                             41.7%         no hard overflow           0
   ==========================================  ============  =========================  ======

Lower layer adjustments alone still left 6,880 overflow at 98 um. With 200 um
channels detailed routing finished in 61 s with no violation. After the tree
the setup slack at ss was +0.36 ns on the committed floorplan and +0.46 ns
with 200 um channels, so timing was not the limit.

Decision
========

The three attempts at 54% failed for one cause, so the utilization of 54% is
listed as missed, with its best routable figure of 41.7%, and the core is
made tall enough for two 200 um channels (``routing_channel`` in
``flow/floorplan.tcl``). The 54% of the specification assumed the planned
90,000 cells, whose area would fill such channels.

A sign-off timing run on the 200 um trial found one failing path, from the
single ``advance`` flop at the east edge to the decoder at the west edge,
-0.44 ns at ss against -0.03 ns in the flow's own estimate. The RTL now keeps
one advance flop for each unit group, and the flow repairs setup with a
margin of 0.35 ns for the difference between its RC and sign-off's.

Not checked in this run: DRC and LVS decks, IR drop and rev B.
