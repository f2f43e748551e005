.. ---------------------------------------------------------------------------
.. r06_first_signoff.rst : first whole sign-off run of rev A
.. ---------------------------------------------------------------------------

##################################
Run 6: first whole sign-off, rev A
##################################

The whole sign-off command ran on the database of run 5 (commit 33a9b94,
``signoff run signoff/seabreeze_tmo.toml -j 8``, 37 minutes, both modes, all
three corners). It passed 27 checks and failed three.

::

   FAIL  crossings    7 of 8 items passed
         fail reset/core_rst_n: s_axis_aresetn to u_input_fifo.s_axis_tready:
         stage 1 of 2 (u_input_fifo.s_axis_tready) must feed one flip-flop of
         its own clock and nothing else
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 7 pins over; worst u_pyramid._15376_/A1
         2.07 ns (at most 1.5)
   ERROR record       runs/signoff.csv has no row for seabreeze_tmo
   SIGNOFF FAIL seabreeze_tmo (not signed off): 27 passed; failed: crossings,
   electrical, record

Figures
=======

The main figures of the run are given in the next table.

.. table:: Sign-off figures of run 6

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   Setup slack, ss_100C_1v60           +0.133 ns (func), +15.76 ns (shift)
   Hold slack, ff_n40C_1v95            +0.106 ns (both modes)
   Clock latency, skew                 3.78 ns, 0.595 ns
   Port skew                           0.408 ns
   Power at tt, workload               186.8 mW (SRAMs 119.5 mW)
   Static IR drop                      0.33% (6.0 mV)
   Router violations, DRC, LVS         0, pass, pass
   Cells                               46,064 synthesized, 667,020 um2 placed
   Die                                 4.767 mm2
   ==================================  ==============================

The bench, gate-level runs (24 items), coverage, mutants, equivalence, the
RTL check, structure, macros, grid, antennas and the timing checks all
passed. The SRAM power and timing rest on the kit's typical-only views, so
those figures are estimates.

Causes and fixes
================

The crossing miss came from the core reset taken into the stream domain,
which ``s_axis_tready`` read as data. It asserts between stream clock edges,
so the tready flop acted as a synchronizer stage. The term was redundant,
because the quiet echo of the core reset handshake holds tready low past the
write side's reset release, and it was removed from the RTL.

The slew misses sit on a few long nets in the pyramid, such as ``net2977``, a
``clkinv_16`` driving five loads across a channel. The flow's platform RC
estimates those wires lower than the sign-off extraction, so repair left them.
They are for an ECO stage on the routed database.

The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes.
