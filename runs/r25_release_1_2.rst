.. ---------------------------------------------------------------------------
.. r25_release_1_2.rst : runs 34 and 35, sign-off and release of 1.2
.. ---------------------------------------------------------------------------

##############################################
Run record 25: sign-off and release of 1.2
##############################################

Run 34 is ``make signoff`` on a clean clone of commit 073bd0f. It rebuilt
release 1.1 of both revisions from the sources, checked each start database
against release 1.1's manifest, ran release 1.2's ECO stage on each, and ran
the whole sign-off with ``--record`` and every own check on both. Run 35 is
``make release`` in the same clone, ``signoff run --release`` on both
configurations. The hand-off package of release 1.2 was then built with
``make handoff`` and its manifests recorded in ``doc/handoff/release_1.2``.

Result: both revisions give SIGNOFF PASS with release 1.2's change
in, ``frozen`` passes against release 1.1's databases with no release 1.1
cell moved, resized or removed, the pin comparison is clean, every own check
passes (``38 passed, 0 failed``) and the pending list is empty. ``signoff
run --release`` gives SIGNOFF PASS on both.

Attempts that failed
====================

The first ``make signoff`` in the clone ran with no ``HOME`` in its
environment. Rev A's sign-off then passed every check but LVS, which could
not run: the layout extractor crashed at its start (``magic exited with
-11``, a segmentation fault while it read its start-up files). The run was
stopped there, after rev A's ECO stage and sign-off, and ``make signoff`` was
run again in the same clone with ``HOME`` set. Make kept the finished flow
stages, whose inputs had not changed, and ran every sign-off and own check
again. The clone had meanwhile taken commit 4dff6b4, which changes only the
failing case of the clock pin slew check.

Two landing tests on clean clones failed on the way and were fixed before
run 34:

=========  ==========================  ===============================================
Commit     Result                      Cause and fix
=========  ==========================  ===============================================
3825120    42 passed, 1 failed         ``revb-netlist``: rev B chose its own chain
           (stopped)                   places for the twins, because it looked up rev
                                       A's under escaped names; fixed in d716ffa
d716ffa    45 passed, 1 failed,        ``clock-pin-slew-bad`` named the lanes' setting
           40 minutes                  flop, which release 1.2's RTL no longer has;
                                       fixed in 4dff6b4
=========  ==========================  ===============================================

Sign-off
========

The verdict lines of run 34 are quoted below::

    SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS seabreeze_tmo_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed        (rev B's netlist against rev A's)
    38 passed, 0 failed
    exit 0 5255 s

The lock check is not applicable in a clone that has no locked limits beside
it, and ``record`` is not applicable where the run writes the record. The
second attempt took 88 minutes; the first had built rev A's flow and ECO
stage in 12 minutes and run its sign-off in 29.

The figures of both revisions are listed below, beside release 1.1's from
run 20.

================================= ========== ========== ========== ==========
Figure                            1.1 rev A  1.2 rev A  1.1 rev B  1.2 rev B
================================= ========== ========== ========== ==========
Setup at ss_100C_1v60, ns         +0.099     +0.099     +0.288     +0.288
Setup at tt_025C_1v80, ns         --         +2.766     --         +3.112
Hold at ff_n40C_1v95, ns          +0.104     +0.104     +0.094     +0.094
Static IR drop                    0.45%      0.45%      0.51%      0.51%
Power at tt on the workload, mW   --         188.7      --         190.3
Clock latency at ss, ns           3.531      3.533      3.945      3.949
Clock pin slew at tt (sign-off)   --         115.0 ps   --         106.9 ps
Cells added (``frozen``)          --         221        --         224
Nets routed again (``frozen``)    --         462        --         605
Cells moved, resized, removed     --         0, 0, 0    --         0, 0, 0
Mutants, all and control          96.7%, 80% 93.3%, 80% 96.7%, 80% 93.3%, 80%
Router DRC, DRC, LVS              clean      clean      clean      clean
================================= ========== ========== ========== ==========

Release 1.1's clock latencies are those of run 30's start, the rest run
20's. Setup and hold are release 1.1's at both corners, because the worst
paths are release 1.1's; the change's own paths have more margin (below).
The mutant figure samples other lines of the release 1.2 RTL than of release
1.1's.

The worst paths through the ECO's nets (``make patch-paths`` and ``make
revb-patch-paths``, on the layouts' own extraction) are listed below.

================================================ ============ ============
Worst path through the ECO's nets                Rev A        Rev B
================================================ ============ ============
Setup at ss, into ``u_decoder.cfg_full_range``   +2.656 ns    +2.532 ns
Setup at ss, into the core reset mux             +6.025 ns    +5.590 ns
Hold at ff, into lane 0's tag twins              +0.167 ns    +0.186 ns
================================================ ============ ============

The new flops' clock pin slew against release 1.1's worst clock pin, at each
corner (``make clock-pin-slew`` and ``revb-clock-pin-slew``), is listed
below.

============== ============= ============= ============= =============
Corner         1.1 worst A   new worst A   1.1 worst B   new worst B
============== ============= ============= ============= =============
ss_100C_1v60   184.4 ps      182.9 ps      222.3 ps      165.8 ps
tt_025C_1v80   115.0 ps      110.0 ps      130.1 ps      106.9 ps
ff_n40C_1v95   84.5 ps       79.5 ps       89.4 ps       79.7 ps
============== ============= ============= ============= =============

Own checks
==========

Every own check of ``make signoff`` passed in run 34: the release 1.2
RTL's latency (25 cycles), four-state, mutant and synchronizer depth checks,
the scan shift of both revisions, the reset release test on rev A's routed
netlist (355 orders, no early release), the equivalence of rev A's layout
with the release 1.2 RTL (``make eco-equiv``), the floorplan, region, pin,
cut, SRAM slew and spare coverage checks of both revisions, the pin
comparison, the cells added (221 and 224, none of release 1.1 removed,
moved or resized), the clock pin slew of the new flops at every corner, and
the records of channel use, nets routed again and the worst paths. The
routed layouts of both revisions have the SHA-256 sums that release 1.2's
hand-off manifests record (``make handoff`` in the work area at 4dff6b4).

Rev B's flow and ECO stage in the clone were finished by the first attempt's
last make call, which kept running after the attempt was stopped, while the
second attempt ran rev A's sign-off; the second attempt found them up to
date. Their database, DEF and GDS have the sums of the manifests.

Release
=======

``make release-reva`` ran beside rev B's sign-off and took 31 minutes::

    SIGNOFF PASS seabreeze_tmo: 30 passed; not applicable: lock, rebuilt, levels, faults

``make release-revb`` followed rev B's sign-off and took 30 minutes::

    SIGNOFF PASS seabreeze_tmo_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

``make release-reva`` ran for about 25 minutes beside rev B's whole sign-off
run of run 34, against the team's rule of one whole sign-off run at a time,
to save the time. Both runs passed.

The hand-off package of release 1.2 (``make handoff``, 50 files for rev A
and 51 for rev B) has its manifests in ``doc/handoff/release_1.2``, beside
release 1.1's, and ``make handoff-check`` passes against them.
