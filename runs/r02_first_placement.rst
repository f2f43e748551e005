.. ---------------------------------------------------------------------------
.. r02_first_placement.rst : floorplan from real area and first placement
.. ---------------------------------------------------------------------------

####################################
Run 2: floorplan and first placement
####################################

The floorplan was computed from the synthesized area of run 1 at the
specification's 54% (``make floorplan``, ``flow/floorplan.tcl``), then the
design was placed (``make place``) with scan flops swapped in. Commit cbd98e1.

Floorplan
=========

At 54% the core is the macro area (3.036 mm2) plus 0.614 mm2 / 0.54. At an
aspect of 1.1 to 1 that is about 2136 um wide, narrower than two rows of three
wide SRAMs (2169.3 um) with the clearance rev B needs. The utilization was
kept and the rows were rearranged, as the plan allows: the north row holds
``u_lb0`` and ``u_lb1`` only, ``u_st0`` moves into the upper middle row (MX)
and ``u_st2`` into the lower middle row. The core became 2225.0 x 1876.8 um
(1.19 to 1) and the die 2255.4 x 1909.4 um, with channels of 98.3 um.

.. table:: Utilization by the specification's definition

   ==============  =========  ======
   Measure         Floorplan  Placed
   ==============  =========  ======
   Whole core      53.77%     55.5%
   Group A region  --         56.0%
   Group B region  --         59.0%
   East region     --         59.4%
   ==============  =========  ======

The region figures come from ``flow/check_regions.tcl`` (DR-8), which fails
above 60%. Group B and the east region are close to that limit.

Timing
======

Placement took 23 s and the whole ``make place`` from the netlist about 60 s
on 8 threads. With ideal clocks at ss_100C_1v60, 5% OCV and 0.3 ns of setup
uncertainty, ten core_clk endpoints miss. ``s_axis_aclk`` has 4.9 ns of slack,
the FIFO word crossing 2.82 ns and the reset paths 3.06 ns.

::

   Startpoint: u_pyramid.u_reduce3.tree_high$_DFF_PN0_
   Endpoint: u_pyramid.u_reduce3.out_sample[13]$_DFFE_PP_
   ...
                                    -0.12   slack (VIOLATED)

   u_adapt.step_size[15]$_DFFE_PP_/D (sedfxtp_1)   8.19  8.29  -0.10

.. table:: Placed timing

   ========  =========  =========  ==========
   WNS (ns)  TNS (ns)   Failing    Limit
   ========  =========  =========  ==========
   -0.12     -0.91      10         -0.47
   ========  =========  =========  ==========

Every failing endpoint is an enable scan flop (``sedfxtp``, setup 0.95 ns).
The worst path runs from the select flop of the reduce stage 3 vertical tree
through about 20 levels of adder tree. The miss is within the 5% of the period
that this stage allows. One trial that barred enable flops in synthesis was
worse (WNS -0.27 ns, TNS -1.08 ns, 52,400 cells) and was not kept.

Not checked: shift-mode hold (the placement repairs func only) and IR drop.
