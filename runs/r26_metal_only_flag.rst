.. ---------------------------------------------------------------------------
.. r26_metal_only_flag.rst : runs 36 to 39, release 1.3 in metal
.. ---------------------------------------------------------------------------

##################################################
Run record 26: release 1.3, range flag in metal
##################################################

Release 1.3 sends each beat's ``FULL_RANGE`` setting in bit 60 of the output
beat (specification, section 8.3) and is made in the metal and via layers
alone on release 1.2's spares (section 14.5). Run 36 is the work-area
development of the metal-only stage on both revisions at commits a9b0a3d to
af21eb5. Run 37 is ``make signoff`` on a clean clone with ``HOME`` empty,
and runs 38 and 39 are ``signoff run --release`` on rev A and rev B.

Change and estimate
===================

The register difference of the synthesized release 1.2 and 1.3 netlists
(``make flag-diff``) finds two of 12,072 registers and clock gates changed,
both already in release 1.2's layouts because synthesis keeps registers
with a constant input:

::

   REGISTER changed \u_output.m_axis_tdata[60]$_DFFE_PN0P_ pins D reads \u_lane0.tag_q[20][2]$_DFF_P_
     \u_lane0.valid_q[20]$_DFF_PN0_ \u_output.m_axis_tdata[60]$_DFFE_PN0P_ \u_output.m_axis_tvalid$_DFFE_PN0P_
     \u_output.skid_q[60]$_DFFE_PP_ \u_output.skid_valid_q$_DFF_PN0_ m_axis_tready
   REGISTER changed \u_output.skid_q[60]$_DFFE_PP_ pins D reads \u_lane0.tag_q[20][2]$_DFF_P_
   REGISTERS 12072 compared, 2 differ

The estimate was one spare ``mux2_1`` for the port bit's new term and no
flop: the skid entry's bit is an enable register, so only its data input
moves from its tie to the flag.

Trials of run 36
================

The first trial took the flag for both new loads from the copy of its
buffer tree nearest to them, ``net11819``, driven by a ``buf_1`` 130 um
away. The layout was routed and proved equal by function, but sign-off's
electrical check failed at ss:

::

   FAIL  electrical   15 of 19 items passed, 221 s
         fail slew/func/ss_100C_1v60: 6 pins over; worst u_output.skid_q[60]$_DFFE_PP_/D 1.549 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew13970/X 84.34 fF (at most 81.49)

The fix took a second spare: the free ``buf_4`` nearest to the flag's
register, ``spare_g084_buf_1``, drives the two new loads from the register's
own output net. Two attempts before the first trial stopped in the stage
itself, on the spares' dont_touch, which the stage now lifts for the cells
and tie nets that it rewires and sets again after. A third found the lanes'
select but failed the stage's own function check, which read the used spare
as a missing cell; the check now leaves out only spare flops.

=============================================  ========================  =====================
Figure (run 36, second trial)                  Rev A                     Rev B
=============================================  ========================  =====================
Spare mux, distance to the port register       ``spare_g087_mux2_0``,     same cell, 52.4 um
                                               21.9 um
Spare buffer, distance to the flag register    ``spare_g084_buf_1``,     same cell, 148.0 um
                                               27.2 um
Registers checked by function before routing   12,279, 0 differ          12,279, 0 differ
Nets rewired (new)                             8 (2)                     8 (2)
Nets routed again, route record (met1, met2,   20 (14, 16, 7, 4)         26 (19, 18, 6, 3)
met3, met4)
``nets_rerouted`` of ``frozen``                21                        28
Cells added, removed, moved, resized           0, 0, 0, 0                0, 0, 0, 0
Antenna repair rounds                          0                         0
Worst path through the change, setup at ss     +0.233 ns                 +0.604 ns
(``m_axis_tready`` to ``m_axis_tdata[60]``)
Worst path through the change, hold at ff      +0.337 ns                 +0.385 ns
Sign-off setup at ss, hold at ff               +0.099, +0.104 ns         +0.288, +0.094 ns
Masks changed                                  mcon, met1 to met4,       mcon, met1 to met4,
                                               via to via3               via to via3
Output stage's free spares (inverters and      71, 35, 30                71, 35, 30
buffers, muxes and XORs, flops)
=============================================  ========================  =====================

The worst setup path through the change runs from ``m_axis_tready`` through
the select of the held value into the old AND-OR gate and the new mux:

::

   0.006    0.101    0.514   10.811 v u_output._302_/X (sky130_fd_sc_hd__a22o_1)
   0.007    0.152    0.736   11.547 v spare_g087_mux2_0/X (sky130_fd_sc_hd__mux2_1)
                             11.548   data arrival time
                             11.780   data required time

Release 1.2's worst setup path of rev A, from ``u_pyramid.u_reduce2.out_valid``
to ``u_decoder.cfg_height``, shares no net with the change and keeps its
+0.099 ns. The supply nets of both final DEFs equal release 1.2's, and the
layer comparison of the GDS finds only mcon, met1 to met4 and via to via3
changed; li1, via4, met5 and every base layer are release 1.2's.

::

   67/44   mcon               metal  DIFFERS        0.549        19      0
   68/20   met1               metal  DIFFERS       44.087        62      0
   ...
   li1 and mcon: changed (67/44 mcon)
   MASKS PASS

The mask comparison fails on a copy of the GDS with one ``inv_2`` moved by
one site (``make mask-compare-bad``), on poly, diffusion, licon1, the wells
and implants.

Review and mutants
==================

The review of the changed plan (design review, section 8) found no fault in
the design. Its first case, a stall with a cut frame's last beat in the skid
entry, rested on the skid entry's enable, which the plan did not state. A
mutant that reloads the skid entry's bit 60 while the entry is full survived
the ``full_range`` run, and a probe of the bench showed it equivalent: in
6,065 cycles of a full skid entry in ``full_range`` and 67,016 in
``backpressure``, the lanes' flag never differed from the held one. The five
mutants of the flag are killed by the ``full_range`` run, and release 1.2's
ten range mutants still are on the release 1.3 RTL.

Interrupted sign-off
====================

A ``make signoff`` on a clean clone, stopped with SIGTERM after 90 seconds,
left its flow stage running: ``run_tests.sh`` ran each target in the
foreground, and the shell ran its stop handler only after that target. With
each target in the background and waited on (commit 9ff413f), the same test
went from 14 processes in the clone to none within 10 seconds:

::

   run_tests.sh: stopped, ending every lane
   make: *** [Makefile:101: signoff] Error 130

Sign-off, run 37
================

Run 37 is ``make signoff`` on a clean clone of commit e7252c3, started with
``HOME`` empty (``env -i ... HOME= make signoff``). It rebuilt release 1.1
and release 1.2 of both revisions from the sources, and each stage's start
database matched its release's manifest:

::

   start build/flow/seabreeze_tmo/results/7_eco.odb sha256 2068e2be...70f3, release 1.1 manifest 2068e2be...70f3
   start build/flow/seabreeze_tmo/results/8_patch.odb sha256 79fff702...3d76, release 1.1 manifest 79fff702...3d76

The second line names release 1.1 by an old text of the check; the sum is
release 1.2's, and the check now names the manifest that it reads. The
metal-only stage then chose the same spares and routes as in run 36, and
both revisions passed the whole sign-off and every own check:

::

   SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS seabreeze_tmo_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   41 passed, 0 failed

The run took 118 minutes (rev A's sign-off 30, rev B's 28, the flows and
ECO stages of both revisions 27, release 1.2's clock pin slew check 15, the
rest the own checks), and a landing test on another clone ran beside its
last 22 minutes. An earlier attempt on commit 9ff413f stopped in its first
stage: release 1.1's ECO parasitics read the sign-off configuration, which
names release 1.3's design description, and a prerequisite written before
that variable was defined left it unbuilt. The fix is commit e7252c3.

=================================  ==========  ==========  ==========  ==========
Figure                             1.2 rev A   1.3 rev A   1.2 rev B   1.3 rev B
=================================  ==========  ==========  ==========  ==========
Setup at ss_100C_1v60, ns          +0.099      +0.099      +0.288      +0.288
Setup at tt_025C_1v80, ns          +2.766      +2.724      +3.112      +2.925
Hold at ff_n40C_1v95, ns           +0.104      +0.104      +0.094      +0.094
Static IR drop                     0.45%       0.45%       0.51%       0.51%
Power at tt on the workload, mW    188.7       188.7       190.3       190.3
Clock latency at ss, ns            3.533       3.533       3.949       3.949
Clock pin slew at tt (sign-off)    115.0 ps    115.0 ps    106.9 ps    106.9 ps
Cells added, moved, resized,       --          0, 0, 0, 0  --          0, 0, 0, 0
removed (``frozen``)
Nets routed again (``frozen``)     --          21          --          28
Mutants, all and control           93.3%, 80%  93.3%, 80%  93.3%, 80%  93.3%, 80%
Router DRC, DRC, LVS               clean       clean       clean       clean
=================================  ==========  ==========  ==========  ==========

Setup at tt fell by 0.04 ns in rev A and 0.19 ns in rev B. The worst tt path
now runs through the new mux into bit 60 of the port register, while setup
and hold at the signed-off corners stay release 1.2's. Every own check of
the list passed: the release 1.3 RTL's latency (25 cycles), four-state,
mutant and synchronizer depth checks, the scan shift of both revisions at
their unchanged chain lengths, the reset release test on rev A's routed
netlist, the equivalence checker's proof of the final layout against the
release 1.3 RTL, the floorplan, region, pin, cut and SRAM slew checks, the
spare coverage of both revisions with the two used spares counted as used,
release 1.2's cell and clock pin slew records, the mask comparison and the
supply net comparison of both revisions, and the pictures.

Release runs 38 and 39
======================

``make release`` in the same clone ran ``signoff run --release`` on rev A
and then on rev B, each waiting on the sign-off lock, so the two did not
overlap. The hand-off package was built beside them with ``make handoff``
and its manifests recorded in ``doc/handoff/release_1.3``; ``make
handoff-check`` passes on it.

::

   SIGNOFF PASS seabreeze_tmo: 30 passed; not applicable: lock, rebuilt, levels, faults
   === release-reva: pass (1708 s)
   SIGNOFF PASS seabreeze_tmo_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   === release-revb: pass (1811 s)
   2 passed, 0 failed

The release check ``record`` compared each revision's figures with those
that run 37 wrote to ``runs/signoff.csv`` and passed. ``make release`` took
59 minutes.

Landing test
============

The landing test on a clean clone of commit 27dd672 (``.ci/run``) gave ``52
passed, 0 failed`` in 35 minutes, with both metal-only stages, the mask
comparisons and their failing cases, while run 37 ended and run 38 ran
beside it. It no longer runs release 1.2's clock pin slew check of its new
flops (7 minutes), which ``make signoff`` still runs. On a clean clone of
commit 6b52c74, with nothing beside it, it gave ``52 passed, 0 failed`` in
35 minutes as well.
