.. ---------------------------------------------------------------------------
.. r14_revb.rst : rev B as an ECO of rev A, and its sign-off
.. ---------------------------------------------------------------------------

######################################
Run 14: rev B as an ECO of rev A
######################################

Rev B was built by ``make revb-final`` from rev A's final database of run
13, with the files of commit 46c5eb4. Its floorplan script
(``flow/revb_floorplan.tcl``) took 55.2 um off the east edge (120 sites,
2.54% of the die width), moved the east column of SRAMs 55.2 um west and the
centre column 27.14 um west, so that both gaps are 20.24 um, moved the 68
east pins onto the new edge at their heights and each SRAM's port 1 tie with
its SRAM, removed the fill, the taps, the wires, the grid and the 1,380 cells
of the clock tree, and left every other cell of rev A's netlist to be placed
again. The flow's own stages then placed, built the clock tree, repaired
(sizing and buffering only, with pin swaps and logic rebuilding turned off)
and routed it, and the ECO stage found no target on the sign-off
parasitics.

Trials
======

Three rev B builds came before this one, each on an earlier rev A.

.. list-table:: Rev B trials
   :header-rows: 1
   :widths: 20 35 45

   * - Rev A it started from
     - Result
     - Cause and fix
   * - global route trial 3c
     - 18 router violations, rails under four SRAMs
     - The cells were still placed when the rows were cut, so those rows were
       kept whole. The cells now leave their places first.
   * - run 11
     - one slew miss, ``scan_out[6]`` at 1.68 ns
     - The port buffer of chain 6 fed the functional output too, and once the
       flow took out the other buffers both ports ended on one net. Each scan
       output buffer now drives its port alone (run 12 and 13).
   * - run 13, first build
     - placement stopped on a dont_touch port buffer
     - Rev A's antenna diodes on the scan input nets hid the standing port
       buffer, which is now found among the loads.

Result
======

The whole sign-off of rev B (``signoff/seabreeze_tmo_revb.toml``, with
``--record``, ``-j 8``) gave SIGNOFF PASS, with 30 checks passed, among them
``frozen`` against rev A's final DEF (only sizes and buffers changed, pin
order kept) and the rev B die goal::

   PASS  frozen       2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   figures: ... die_area_um2=4.1982e+06 ... power_mw=191.35 ...
   setup_slack_ns=0.21049 hold_slack_ns=0.097572
   SIGNOFF PASS seabreeze_tmo_revb: 30 passed; not applicable: rebuilt,
   levels, faults, record

.. image:: ../doc/images/seabreeze_tmo_revb_route.png
   :width: 480
   :alt: routed rev B layout

The picture shows the routed rev B, 55.2 um narrower than rev A, with its
gaps of 20.24 um. The figures of rev B beside rev A's run 13 are given
below.

.. table:: Rev A (run 13) and rev B (run 14)

   ==============================  ==================  ==================
   Figure                          Rev A               Rev B
   ==============================  ==================  ==================
   Die (um)                        2175.34 x 1980.16   2120.14 x 1980.16
   Die area                        4.308 mm2           4.198 mm2
   Utilization (specification)     54.2%               59.9%
   Global route overflow           2,005               3,060
   Setup slack, ss_100C_1v60       +0.358 ns           +0.210 ns
   Hold slack, ff_n40C_1v95        +0.082 ns           +0.098 ns
   Clock latency at ss             3.63 ns             5.13 ns
   Clock skew                      0.248 ns            0.314 ns
   Port skew                       0.162 ns            0.191 ns
   Power at tt, workload           189.2 mW            191.3 mW
   Static IR drop                  0.46%               0.51% (9.2 mV)
   Placed cells                    55,013              55,824
   Wire length                     2.90 m              2.86 m
   ==============================  ==================  ==================

Against rev A's database, sign-off counted 6,284 cells added, 5,546 removed
(repair buffers and the clock tree of rev A), 5,179 resized and 49,337
moved. The clock tree of rev B is 1.5 ns longer at ss than rev A's, and its
port budgets still hold with the port skew above.

Own checks
==========

The own checks on rev B's final layout are listed below.

.. table:: Own checks on rev B

   ===========================  ============================================================
   Check                        Result
   ===========================  ============================================================
   Pin comparison with rev A    pass: north 20, south 0, west 79 identical, east 68 in order
                                and spacing at their heights on the new edge, supply pins too
   Floorplan                    pass, 63.67% with rev A's repair cells (58% or more)
   Regions                      pass, worst 62.9% (centre, upper) against 63%
   Cut analysis                 pass, fullest gap lb1|st2 at 91.2%
   SRAM input slew at ss        pass, worst 0.33 ns against 0.5 ns
   Hand-off views               built; Liberty within 8.6 ps of flat timing at ss
   Scan shift                   pass, 8 chains
   Equivalence with the RTL     equivalent (routed netlist)
   ===========================  ============================================================

The centre's upper region, at 62.9%, and the passages beside ``u_st2``, at
91%, are where rev B's narrower centre shows; a further narrowing would meet
them first.

The scan shift simulation passed on rev B's routed netlist with rev A's
chains (8 chains, no mismatch), and the equivalence checker proved rev B's
routed netlist equal to the RTL (``make scan-sim`` and ``make equiv-layout``
with rev B's netlist and database).

