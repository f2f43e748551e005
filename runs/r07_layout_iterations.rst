.. ---------------------------------------------------------------------------
.. r07_layout_iterations.rst : closing crossings, slew and setup after run 6
.. ---------------------------------------------------------------------------

##################################################
Run 7: layout iterations after the first sign-off
##################################################

Run 6 left three misses: the crossing at ``s_axis_tready``, seven slew misses
on long nets, and the record file. Each iteration below changed one cause and
was judged at global route, then by the flow's figures after routing, and the
last ones by sign-off's ``slack``, ``electrical`` and ``crossings`` checks
(8 threads for the flow, 4 to 6 for sign-off).

ECO on the run 5 database
=========================

``flow/eco.tcl`` read the sign-off parasitics of run 6, put one ``buf_12`` on
each of the three nets that detoured around ``u_lb4`` through the die margin
(``net2977`` was 2661 um long, 4.8 kOhm), held them, and repaired slew in
rounds with incremental routing until repair changed nothing. ``repair_design``
alone did not converge, because it assumes straight wires and its buffers
were detoured again (worst slew 2.57 ns, setup -0.50 ns). The ECO added 8
cells and resized one.

.. table:: ECO on the run 5 database, sign-off figures

   ===========================  =====================  =====================
   Figure                       6_final (run 6)        7_eco
   ===========================  =====================  =====================
   Slew misses at ss            7, worst 2.07 ns       0, worst 1.25 ns
   Setup slack at ss            +0.133 ns              +0.134 ns
   Hold slack at ff             +0.106 ns              +0.106 ns
   Router violations            0                      0
   ===========================  =====================  =====================

The stage names the three detoured nets of that database, so it stops with an
error on any other. The layout that followed needed no ECO, and the stage is
kept as the record of this repair.

Flow iterations
===============

The RTL change of run 6 (``s_axis_tready`` no longer reads the core reset as
data) and a scan stitch that keeps each synchronizer's first stage followed
by its own second stage went into every iteration below.

.. table:: Iterations on the committed RTL

   =====================================  ========  =======  =====================================
   Change                                 Overflow  DRC      Setup at ss
   =====================================  ========  =======  =====================================
   b2: RTL and stitch only, 60 um gaps    9,312     failed   --
   b3: gaps widened to 87.4 um            5,456     0        -0.41 ns (flow)
   b4: read data registers at the SRAMs   --        0        -2.19 ns (flow)
   b5: output pins at the C1 east mouth   4,787     0        -0.30 ns (flow), -0.281 ns (sign-off)
   c: repair setup margin 0.25 ns         4,534     0        +0.27 ns (flow), +0.296 ns (sign-off)
   =====================================  ========  =======  =====================================

b2 failed global routing because 391 nets had to cross the lower middle row
through the 60 um gap between ``u_lb4`` and ``u_lb5``, against 280 tracks (the
router's message is in ``tools/excerpts/global_route.txt``).

b3 routed, but the read data register of ``u_st0`` had been pulled 3.8 ns of
wire away from its macro, on a path of half a period::

   u_adapt.u_st0.u_macro/dout0[30] -> ... 10 buffers ... ->
   u_adapt.u_st0.rdata[30]/D                         -0.409   slack (VIOLATED)

b4 placed every read data register beside its ``dout0`` pin after global
placement. The wider gaps had taken the east strip beside the state SRAMs,
so the output register, pulled towards pins that now faced ``u_st0``, spread
400 um away from them, and the ``m_axis_tready`` path missed by 2.19 ns. b5
moved the output pins to the east mouth of C1, where the lanes end. Its
sign-off run still missed setup on the group B address path
(``u_pyramid.u_reduce2.row[4]`` to ``u_lb7/addr0[3]``, -0.281 ns, 25
endpoints) and slew on two pins. Iteration c raised the repair margin to
0.25 ns, which the wider gaps could now route, and passed all three checks::

   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: setup_slack_ns=0.29591 hold_slack_ns=0.08108

The crossing from the stream reset to ``s_axis_tready`` is the asynchronous
clear that the specification asks for. It is listed in the sign-off
configuration as a crossing of its own, with that reason, and is printed as
not verified by the tool.
