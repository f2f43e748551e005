.. ---------------------------------------------------------------------------
.. r23_changed_nets_route.rst : runs 31 and 32, the changed nets routed alone
.. ---------------------------------------------------------------------------

#############################################
Run record 23: the changed nets routed alone
#############################################

Release 1.2's ECO is to route the nets that the patch changes and no other
(metal and via layers up to met4). Run 30's ECO stage routed rev A's 339
changed nets and the router moved 866 neighbouring nets by a track or so
(``nets_rerouted`` 1,205), although every other net was held dont_touch.
This record covers a trial of a route that holds the other nets as fixed
metal, made at commit 2abc67d. The patch itself, its gates and spares, is
run 30's.

Result: the changed nets can be routed nearly alone, but they then detour
around the held wires in the output stage's channel between
``u_pyramid.u_lb2`` and ``u_pyramid.u_lb3``. Rev A's setup at ss fell from
-0.646 ns (run 30) to -7.860 ns; rev B's global route could not finish. The
ECO stage keeps run 30's route, and routing of the changed nets alone stays
open for this reason.

Method
======

``make patch PATCH_ROUTE=changed`` runs the stage in three sessions of the
router's shell; the default, ``PATCH_ROUTE=neighbours``, is run 30's route,
whose rev A outputs the trial commit reproduces byte for byte (netlist, DEF
and the stage's report).

1. ``eco/full_range.tcl`` wires the patch as in run 30, removes the wires of
   the changed nets and writes the layout as an unrouted DEF.
2. ``eco/trials/route_changed.tcl`` reads that DEF and makes every other
   routed net special, its wires and vias copied as special shapes, so that
   the router treats them as fixed. It routes the changed nets on met1 to
   met4. Where a spare's pin has no access point under the held wires, or a
   rule violation remains, the held nets with shapes from li1 to met2
   within 0.5 um of it are let go and routed again with the changed nets;
   at most ten rounds. ``eco/trials/splice_def.py`` then puts the new routes
   into the unrouted DEF, and stops on a changed net without a route or a
   routed net that is neither changed nor let go.
3. ``eco/trials/layout_db.tcl`` reads the spliced DEF into the stage's
   database.

Rev A (run 31)
==============

The second session held 57,047 nets (1,170,373 shapes) and routed the 334
changed nets. In the first round two spare outputs, ``spare_g061_mux2_0/X``
and ``spare_g062_a21oi_0/Y``, had no access point under held wires, and 13
held nets around them were let go. In the second round the route left two
met1 spacing violations between changed nets at (1955.1, 1442.6) um, by
group 78, and 4 held nets there were let go. The third round ended with no
violation. 17 neighbouring nets were routed again, against 866 in run 30;
the second session took 3 minutes 28 seconds. The router's lines are in
``tools/excerpts/route_changed.txt``.

``signoff run --only frozen,routing,antenna,drc,lvs,slack,electrical,clocks``
on that layout gave:

==================================== ================== ==================
Figure                               Run 30             Run 31
==================================== ================== ==================
frozen (base layers, pins, outline)  pass               pass
Nets rerouted                        1,205              351
Routing, antenna, clocks, LVS        pass               pass
DRC                                  clean              clean
Setup at ss, func                    -0.646 ns          -7.860 ns
Endpoints missing at ss              9                  37
Slew, capacitance pins at ss         40, 12             111, 31
Slew, capacitance pins at tt         0, 0               43, 13
==================================== ================== ==================

The worst path is the one of run 30 with longer wires: the NAND that stands
in for channel 1's input inverter, ``spare_g070_nand2_0``, drives 436.9 fF
(121.0 fF in run 30) and takes 5.545 ns, and the restoring inverter
``spare_g050_inv_1`` drives 476.0 fF (141.9 fF). The changed nets'
wire came to 84.1 mm, 39.3 mm of it on met3.

Rev B (run 31)
==============

The second session held 56,581 nets and could not route rev B's 328
changed nets globally: 82 of them must cross an edge of the area from
(1428.3, 1007.4) to (1938.9, 1552.5) um, the channel between ``u_lb2`` and
``u_lb3``, where 55 tracks are free once the other nets are held. No layout
was written.

Conclusion
==========

In this channel the patch's nets need the tracks that release 1.1's nets
hold. Holding those nets cost rev A 7.2 ns of setup at ss and left rev B
unroutable. The stage keeps run 30's route, which lets the router move
neighbours by a track, and routing of the changed nets alone stays open.

Sign-off on a clean clone (run 32)
==================================

``make signoff`` on a clean clone of commit 5a4e1bb, with the default route,
took 87 minutes and ended ``28 passed, 0 failed``, with SIGNOFF OPEN for
both revisions (27 checks passed; slack and electrical open), as run 30.
Both revisions' patched netlists and DEFs equal run 30's byte for byte, and
the ``runs/signoff.csv`` that it wrote with ``--record`` equals run 30's, so
the figures of run record 22 stand. The landing test on a clean clone of
commit 2fd323b, now in three lanes side by side, gave ``45 passed, 0
failed`` in 35 minutes.

Not checked
===========

Run 31 ran only the sign-off checks listed above on rev A; hold, power, IR
and the own checks were not run on that layout, and rev B, whose route did
not finish, got no sign-off run. Routes that let go of the held nets along
the channel, rather than only around a shut-in pin or a violation, were not
tried.
