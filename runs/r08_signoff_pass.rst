.. ---------------------------------------------------------------------------
.. r08_signoff_pass.rst : whole sign-off of rev A, SIGNOFF PASS
.. ---------------------------------------------------------------------------

#######################################
Run 8: whole sign-off of rev A, passed
#######################################

The layout of iteration c of run 7 was built by ``make final`` from the files
of commit d6dbc5d, and the whole sign-off command ran on it with
``--record`` (``-j 8``, 45 minutes, both modes, three corners). Its verdict
was SIGNOFF PASS with 29 checks passed and none failed. The figures went to
``runs/signoff.csv``.

::

   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... setup_slack_ns=0.29591 hold_slack_ns=0.08108 ...
   SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Figures
=======

The main figures, with those of run 6 for comparison, are given below.

.. table:: Sign-off figures of runs 6 and 8

   ==============================  ================  ================
   Figure                          Run 6             Run 8
   ==============================  ================  ================
   Verdict                         FAIL (3 checks)   PASS
   Setup slack, ss_100C_1v60       +0.133 ns         +0.296 ns
   Hold slack, ff_n40C_1v95        +0.106 ns         +0.081 ns
   Slew misses                     7                 0
   Clock latency                   3.78 ns           3.26 ns
   Clock skew                      0.595 ns          0.366 ns
   Port skew                       0.408 ns          0.236 ns
   Clock slew at tt                --                98 ps
   Power at tt, workload           186.8 mW          185.5 mW
   Static IR drop                  0.33%             0.34% (6.1 mV)
   Synthesized cells               46,064            47,371
   Placed cells                    52,981            55,292
   Wire length                     2.84 m            2.71 m
   Coverage, lines and branches    --                100% and 100%
   Mutants, all and control        96.7% and 80%     96.7% and 80%
   ==============================  ================  ================

Coverage leaves out two points of ``tmo_expand_grid`` that no input can
reach, with the reason in the sign-off configuration. The power and IR
figures rest on the SRAMs' typical-only views and the 8 mW a macro that the
limits state, so they are estimates.

What this run does not cover
============================

The sign-off command does not judge utilization. The floorplan check reads
38.8% at the floorplan against the specification's 54%, which is listed in
``signoff/pending`` (run 4 gives the cause). Rev B has not been built, so the
pin comparison between the revisions and the rev B checks were not run.
