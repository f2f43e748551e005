.. ---------------------------------------------------------------------------
.. r15_release.rst : release 1.0 verdicts of both revisions
.. ---------------------------------------------------------------------------

############################
Run 15: release 1.0 verdicts
############################

With nothing on the pending list, the sign-off command ran with
``--release``, which allows nothing open, on the final layouts of runs 13
(rev A) and 14 (rev B), each in a folder of its own (``-j 8``). The record
check compared each run's figures with ``runs/signoff.csv``.

Rev A
=====

The verdict of rev A, on run 13's layout and its sign-off configuration,
is quoted below::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mpixel_per_s=148.65 synth_cells=47371 die_area_um2=4.3075e+06
   core_area_um2=2.3804e+06 cell_area_um2=6.7906e+05 wire_length_um=2.8983e+06
   power_mw=189.24 period_ns=9.434 setup_slack_ns=0.35792 hold_slack_ns=0.081692
   timed_endpoints=61638 exceptions=16 excepted_endpoints=1606 max_delays_ns=9.434
   SIGNOFF PASS seabreeze_tmo: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Rev B
=====

The verdict of rev B, on run 14's layout and its sign-off configuration,
with ``frozen`` against rev A's final DEF, is quoted below::

   PASS  frozen       2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mpixel_per_s=148.65 synth_cells=47371 die_area_um2=4.1982e+06
   ... power_mw=191.35 period_ns=9.434 setup_slack_ns=0.21049 hold_slack_ns=0.097572
   SIGNOFF PASS seabreeze_tmo_revb: 31 passed; not applicable: rebuilt,
   levels, faults

Hand-off views
==============

``make views`` built the views of both revisions from these layouts and the
sign-off parasitics of runs 13 and 14. Each Liberty model agreed with flat
timing of the routed block within 4.4 ps (rev A) and 8.6 ps (rev B) over
474 figures a corner, and each stand-alone SDC gave the project SDC's worst
setup and hold slack at ss. The views are built, not committed.

Not run
=======

``make signoff`` as one command from a clean checkout, which builds both
layouts and runs both whole sign-offs, was not run in this release. The
landing test on a clean checkout built both routed databases byte for byte
equal to those signed off here.

A later review ran ``make signoff`` on a clean clone of commit e2d8303 and
reported ``18 passed, 0 failed`` in 56 minutes, with the figures above
(design review, section 5, R3-7). The project's own run of the command for
release 1.1 is run 20 (run record 18).
