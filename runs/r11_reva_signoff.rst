.. ---------------------------------------------------------------------------
.. r11_reva_signoff.rst : whole sign-off of rev A at 54%
.. ---------------------------------------------------------------------------

########################################
Runs 11 and 12: sign-off of rev A at 54%
########################################

The spine floorplan of run 10 was built by ``make final`` with the committed
scripts, followed by the new ECO stage, and the whole sign-off command ran
on it with ``--record`` (``-j 8``, both modes, three corners). Between the
two runs the gaps lost their rows and the scan port buffers moved to their
ports.

Run 11
======

Run 11 was built from the files of commit 9c14d05. Its ECO stage found no
target and wrote 7_eco as a copy of 6_final. The verdict was SIGNOFF PASS,
with 29 checks passed and none failed.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        2 of 2 items passed
   figures: ... die_area_um2=4.3075e+06 ... setup_slack_ns=0.29623 hold_slack_ns=0.09292
   SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

A trial before run 11 (``build/signoff/full3`` of the same floorplan with
rows in the gaps and the scan port buffers where placement left them) had
failed three checks: ``electrical`` (``scan_out[6]`` at 2.10 ns against 1.5
ns, its port buffer 374 fF against 353 fF), ``goals`` (the die row of the
pending list had nothing left to list) and ``record``. The port buffers had
been placed by the global placer beside the last flop of each chain, 1.5 mm
from the north pins, and were held by dont_touch. They are now put at their
ports, where the long wire lies behind them and repair can buffer it.

Run 12
======

Building rev B from run 11's database showed that the port buffer of chain 6
also drove the functional loads of the chain's last flop, the output
register of ``m_axis_tdata[59]``: ``insert_buffer`` on the port's net had
put all of its loads behind the buffer at the north pins. When rev B placed
that netlist again, the flow removed the other buffers and the two output
ports ended on one net. Each scan output buffer now drives its port alone,
and run 12 was built from the files of commit c616fa7.

Run 12 failed one check, ``structure``, with every other check passing
(setup +0.421 ns at ss, hold +0.026 ns at ff)::

   FAIL  structure    4 of 6 items passed
         fail undriven: 8 undriven nets and pins not listed under [[allow]]
         what = "undriven": scan_port_buf_in_0.A, scan_port_buf_in_1.A, ...
         fail drivers: 8 nets with drivers that can fight not listed under
         [[allow]] what = "drivers": scan_in[0], scan_in[1], ...

The new input buffers had taken the port onto a new net, but a netlist
writer names a port's net after the port, so in the written netlist the
buffer's output drove the port's own net and its input was left open. Each
port now keeps its own net, and the flop or the loads move to the new one.
Run 13 was built from the files of commit e45e256.

Run 13 gave SIGNOFF PASS, with 29 checks passed and none failed, and its
figures went to ``runs/signoff.csv``. Its ECO stage, as in run 11, found no
target::

   PASS  structure    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        2 of 2 items passed
   figures: ... die_area_um2=4.3075e+06 ... power_mw=189.24 ...
   setup_slack_ns=0.35792 hold_slack_ns=0.081692
   SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Figures
=======

The main figures of runs 8, 11 and 12 are given below.

.. table:: Sign-off figures of runs 8, 11, 12 and 13

   ==============================  ================  ================  ================  ================
   Figure                          Run 8             Run 11            Run 12            Run 13
   ==============================  ================  ================  ================  ================
   Verdict                         PASS              PASS              FAIL (structure)  PASS
   Die area                        4.767 mm2         4.308 mm2         4.308 mm2         4.308 mm2
   Utilization (specification)     38.8%             54.2%             54.2%             54.2%
   Setup slack, ss_100C_1v60       +0.296 ns         +0.296 ns         +0.421 ns         +0.358 ns
   Hold slack, ff_n40C_1v95        +0.081 ns         +0.093 ns         +0.026 ns         +0.082 ns
   Clock latency at ss             3.26 ns           3.54 ns           3.86 ns           3.63 ns
   Clock skew                      0.366 ns          0.358 ns          0.197 ns          0.248 ns
   Port skew                       0.236 ns          0.144 ns          0.110 ns          0.162 ns
   Clock slew at tt                98 ps             114 ps            110 ps            97 ps
   Power at tt, workload           185.5 mW          188.3 mW          190.6 mW          189.2 mW
   Static IR drop                  0.34%             0.45%             0.47%             0.46% (8.3 mV)
   Placed cells                    55,292            54,865            54,752            55,013
   Wire length                     2.71 m            2.90 m            2.88 m            2.90 m
   ==============================  ================  ================  ================  ================

Sign-off reads the core area from the rows of the DEF. The gaps between the
macros have no rows, so its core is the 2.38 mm2 between the lowest and
highest rows that reach across, and its utilization figure is not the
specification's. The project's floorplan check takes the core from the rows
and macros together (2144.98 x 1947.52 um) and measures 54.24% at the
floorplan. The power and IR figures and the SRAM timing rest on the SRAMs'
typical-only views and are estimates.

Own checks
==========

The own checks on run 12's layout are listed below.

.. table:: Own checks on run 13's layout

   ===========================  ============================================================
   Check                        Result
   ===========================  ============================================================
   Floorplan                    pass, utilization 54.23% at the floorplan
   Regions                      pass, worst 57.4% (west, lower) against 60%
   Pins                         pass, every pin on its edge, none over the north row
   Cut analysis                 pass, fullest gap lb1|st2 at 79.0%
   SRAM input slew at ss        pass, worst 0.32 ns against 0.5 ns
   Scan shift                   pass, 8 chains (1,522 or 1,523 flops, and 1,388)
   Equivalence with the RTL     equivalent (routed netlist)
   ===========================  ============================================================

What these runs do not cover
============================

The gate-level runs of the testbench cover the netlist, not the layout's
delays. The SRAM timing at ss and ff comes from the typical view.
