.. ---------------------------------------------------------------------------
.. r20_reset_release.rst : core reset release order on the routed netlist
.. ---------------------------------------------------------------------------

###########################################
Run 23: reset release on the routed netlist
###########################################

Run record 18 left one question open. The RTL can release the internal core
reset for zero time when both resets are low and the stream reset is
released before the quiet flag reaches the core, and a pulse of that kind
had not been looked for on the netlist. The core reset request, the input of
``u_reset_ctrl.u_core_reset_sync``, is held low by the synchronized stream
reset and by the quiet flag. When the stream reset ends first, the request
is removed until the flag arrives, and the internal core reset can be
released for that time.

The Seabreeze-TMO Specification, section 10.4, bounds the removal from the
clock periods. With both resets asserted together it lasts at most 2 T_c +
0.5 ns (19.4 ns), and the internal core reset gives a pulse of 1.3 ns at
ss_100C_1v60 that ends before the next ``core_clk`` edge. The margin of
about 0.1 ns is smaller than the on-chip variation, so a release over one
edge cannot be excluded there either. With the stream reset
asserted up to 2 T_s before the core reset it lasts up to 2 T_s + 2 T_c +
0.5 ns (46.3 ns), and the internal core reset can be released for up to
three ``core_clk`` edges. The 0.5 ns is the largest difference between the
paths of the quiet flag and the request in the static timing of release
1.1's layout at both corners.

Test
====

Run 23 is the reset release test (``make reset-release``) on rev A's routed
netlists of release 1.1 (``7_eco``) and release 1.2 (``8_patch``), and its
failing case (``make reset-release-bad``). ``scripts/reset_release_netlist.py``
lists every ``core_clk`` register with a reset pin, the eleven SRAMs and the
23 stream registers that the stream copy of the core reset clears. The two
flops of the core reset synchronizer are left out. The testbench
(``tests/reset_release_tb.sv``) runs the netlist in the simulator with the
kit's cell models, a delay of 1 ns on every cell and no timing checks, with
both clocks at their nominal periods (9.434 ns and 13.468 ns).

Each order asserts both resets, holds each for at least its minimum (2 T_s
and 5 T_s + 4 T_c) and adds a random part of a stream period to the core
reset. The bench watches the reset pin and output of every listed register,
the writes of every SRAM and the stream registers. An order fails if an SRAM
is written, or if a register that has left reset, or one of the stream
registers, holds a value other than its reset value when ``core_rst_n`` is
released. After each order the bench also checks that every listed reset pin
rises at the intended release, which shows that each pin is observed.

The orders and their results on release 1.2 are listed below. Release 1.1
gave the same figures in every group. An order is early when any listed
reset pin rose before the release of ``core_rst_n``, and clocked when a
``core_clk`` edge met a register out of reset.

.. list-table:: Orders of the test, release 1.2
   :header-rows: 1
   :widths: 40 9 9 9 12 12 9

   * - Order
     - Orders
     - Early
     - Clocked
     - Request removed (ns)
     - Longest release (ns)
     - Edges
   * - power-up from an unknown state, both held to the both-together
       minimum, stream reset released first
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - both together, stream release swept from 2 T_s to the core minimum
       in steps of 0.5 ns
     - 157
     - 13
     - 0
     - 19.771
     - 1.000
     - 0
   * - both together, stream release at its 2 T_s minimum
     - 24
     - 24
     - 0
     - 19.673
     - 1.000
     - 0
   * - both together, stream release timed so that the synchronized stream
       reset rises at the last stream edge before the quiet flag reaches the
       core
     - 24
     - 8
     - 0
     - 13.225
     - 1.000
     - 0
   * - stream reset asserted up to 2 T_s first, released at 2 T_s
     - 32
     - 32
     - 25
     - 46.241
     - 29.302
     - 3

In the three groups with both resets asserted together, every early release
is a pulse that no ``core_clk`` edge meets, which the unit delays show as
1 ns wide. Only the stream-first group clocks registers out of reset. The
unit delays move the clock and data paths by whole nanoseconds, so the
widths in this table are not timed figures. The request of the sweep,
19.771 ns here against 19.4 ns timed, shows the difference.

Results
=======

The results of both releases and of the failing case are listed below. The
failing case is a copy of the release 1.2 netlist in which the internal core
reset is taken straight from its request, the data inputs of two spare
flops (``spare_g026_sdfrtp_0`` and ``spare_g026_sdfrtp_1``) are tied high,
and the reset of the second of them is moved to the stream reset, so that
the core reset does not clear it again.

.. table:: Reset release test, run 23

   ======================================  ============  ============  ============
   Result                                  Release 1.1   Release 1.2   Failing case
   ======================================  ============  ============  ============
   Orders                                  238           238           238
   ``core_clk`` registers observed         848           851           851
   Orders with an early release            77            77            206
   Longest early release (unit delays)     29.302 ns     29.302 ns     93.700 ns
   Most ``core_clk`` edges in a release    3             3             10
   Registers clocked out of reset          509           512           512
   Registers that took a value             0             0             2
   Registers that kept a value             0             0             1
   SRAM writes during the reset            0             0             0
   Early releases of the stream copy       7             7             19
   Stream registers that kept a value      0             0             0
   Verdict                                 PASS          PASS          FAIL
   Time (4 threads)                        7.9 s         5.8 s         8.3 s
   ======================================  ============  ============  ============

The three extra registers of release 1.2 are the spare flops that it uses
for ``FULL_RANGE``, which are on the internal core reset. The test on release
1.2 ended with::

   512 of 851 registers clocked out of reset early, 0 took a value, 0 kept it
   0 memory writes and 7 early releases of the stream copy of the core reset inside the orders
   0 changes away from the reset value on the 23 stream registers that the copy clears, 0 kept one
   RESET RELEASE PASS 238 orders, 851 registers observed, 77 orders with an early release (longest 29.302 ns, 3 core edges), no register kept a value

The failing case failed as intended. Without the synchronizer the orders
with both resets asserted together also clock registers out of reset, and
the flop on the stream reset keeps its value, while the other one loses its
value again when the core reset returns::

   took a value in  107 orders, kept it in    0: spare_g026_sdfrtp_0
   took a value in  196 orders, kept it in  196: spare_g026_sdfrtp_1
   RESET RELEASE FAIL 238 orders, 851 of 851 registers observed, 206 orders with an early release (longest 93.700 ns, 10 core edges), 1 registers and 0 stream registers kept a value in 196 orders, 0 memory writes, 196 errors

Not shown by the simulation
===========================

The cell delays are units, not timed delays, so the test shows the order of
events and which registers a release can reach, but not the widths or the
margins. The timed bound rests on static timing of release 1.1's layout
alone. The margin of about 0.1 ns in the first order of section 10.4 was not
read again on release 1.2's layout.

The simulation has no timing checks, so a flop whose reset or data changes
inside its recovery, removal, setup or hold window takes a clean value, and
metastability is not modelled.

Only rev A's netlists were simulated. Rev B's netlist differs from rev A's
in the sizing and buffering of its own repair, and it was not run.

Every order runs at the nominal clock periods with one seed. Registers
without a reset are not observed, since they hold no defined value after a
reset, and scan mode, in which the synchronizers are bypassed, is not
covered.

Decision
========

No register kept a value and no SRAM was written on either release, so the
release 1.2 layout is not changed for the early release. It is recorded for
the next base-layer revision, in which a one-flop hold of the internal core
reset is the intended fix (section 10.4).

The hold was tried once in simulation only. A copy of release 1.1's netlist
had it wired onto the spare cells of group g021 (a flop, two inverters and
a NAND gate), and an earlier version of the test ran its 238 orders on it.
No reset pin was released early and no register was clocked out of reset.
That copy was neither placed, routed nor timed, and it is not part of
release 1.2.
