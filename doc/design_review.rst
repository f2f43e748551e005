###########################
Seabreeze-TMO Design Review
###########################

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding is a fault
shown by a failing case, and each was fixed in the plan or answered with a
reason. No target was relaxed. The covering tests and runs are named below, with the
run record where one exists. A finding marked planned is not covered yet.

==============
1 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A grid or line buffer read is issued in the cycle before
       ``m_axis_tready`` falls. The stalled capture register misses the read
       data, which the macro holds only until the next rising edge, and the
       stage resumes on a stale or unknown word.
     - high
     - Each read data register is loaded in the cycle after its read whatever
       ``advance`` is, through a separate clock gate, and holds the word until it
       is taken. A read is issued only when the register is free.
     - testbench runs ``stall_sweep`` (``m_axis_tready`` low for 1, 2 and 3
       cycles from each of 64 start cycles, then toggling each cycle) and
       ``backpressure``, against the model (run 3), and the same runs on the
       synthesized and routed netlists from random start states, in the
       ``gatesim`` check of the whole sign-off (run 8). The four-state check
       ``make xcheck`` covers the outputs after reset.
   * - DR-2
     - The plan centred the level 4 samples 15 pixels off their true position
       (31 pixels at level 5), so the expand would shift the adaptation map
       and disagree with the model.
     - medium
     - The specification states the centres. The last read of a row still
       precedes its rewrite, and the expand sends three columns a beat so
       that a column change between the two pixels of a beat is handled.
     - testbench runs ``workload`` (a sharp bright and dark edge) and
       ``config`` (200 pixels wide), against the model, and the RTL assertions
       ``write_after_read4`` and ``write_after_read5`` in ``tmo_adapt``, active
       in every run (run 3).
   * - DR-3
     - A stream reset, then a packet, then a start of frame. The packet was
       dropped with the pixel beats, so the next frame ran with the old
       geometry. A reset inside a packet left half-written shadow registers.
     - high
     - Only pixel beats are dropped until the next start of frame. Packets
       are staged and copied to the shadow registers only when complete and
       legal.
     - testbench runs ``stream_reset`` (stream reset, packet, start of frame)
       and ``packet_reset`` (each reset at each beat of a packet) (run 3).
   * - DR-4
     - Clearing the write pointer at a stream reset either changed the empty
       flag inside the setup window of core flops or made the Gray pointer
       jump several codes, so the core read stale words. A core reset left
       ``s_axis_tready`` high for a few stream cycles.
     - high
     - A four-phase flush handshake empties the FIFO without a pointer jump.
       After a core reset both pointers restart together, and
       ``s_axis_tready`` is low whenever either domain is in reset.
     - testbench runs ``stream_reset``, ``core_reset``, ``reset_sweep`` (each
       reset alone and both together at their minimum lengths, started in
       each of 32 consecutive core cycles of traffic) and ``reset_random``,
       with an access in the first cycle after each reset (run 3), the same
       runs on both netlists from random start states (``gatesim``), and the
       ``crossings`` check (run 8).
   * - DR-5
     - A first frame cut short after a core reset left about half of the grid
       rows unwritten. The next frame was no longer a first frame, so it read
       those words and blended them into the state.
     - medium
     - A written flag for each grid row, cleared by a core reset and by a size
       change. A row whose flag is clear reads as ``LA_DEFAULT`` and is
       written without blending.
     - testbench run ``first_frame``: a first frame cut short after a core
       reset, then a full frame, and the same after a size change, against
       the model (run 3).
   * - DR-6
     - Narrowing the north row's gaps in rev B moved macros under north pins.
       Supply pins drawn as whole straps shrank with the outline, and the
       north row cleared the rev B edge by too little.
     - high
     - The north row is fixed in both revisions and the north pins sit over
       its gaps only. The core is wide enough for the row to clear the rev B
       edge. Rev B takes its area from the east region first, and the supply
       pins are short shapes at the strap ends.
     - rev A: ``make check-floorplan`` and ``make pin-report`` (no north pin
       over a macro, seen to fail on a pin moved over ``u_lb0``) (run 2).
       Planned: the same in rev B and the pin comparison of the two routed
       databases.
   * - DR-7
     - With the supply fed from north and south, current must run down met4,
       which inside a macro row exists only in the gaps and macro rings, and
       the middle rows come close to the drop limit.
     - medium
     - Supply pins and feed points at the west and east ends of the met5
       straps.
     - rev A: the ``ir`` check of the whole sign-off run, fed at the 152 and
       154 met5 supply pin shapes at the strap ends, read 0.33% (6.0 mV)
       against the limit of 3% (run 6). Planned: the same in rev B.
   * - DR-8
     - Counted at their real area, the FIFO flops put region C1 well above its
       density budget, and above any density that routes after repair.
     - medium
     - Region budgets from real cell areas after the first synthesis, a clock
       gate for each FIFO word, and the decoder moved east or C1 enlarged if
       C1 still starts too dense.
     - ``make check-regions`` on the first placed database: 56.0%, 59.0% and
       59.4% against the limit of 60% (run 2). The FIFO words are written
       through a clock gate each.
   * - DR-9
     - The unused port 1 inputs of macros along the core boundary face the
       edge and cannot be reached from inside the core, so their tie nets stay
       open or ``csb1`` floats.
     - medium
     - A routing margin between die and core on every side, with the tie
       cells in the nearest gap.
     - the ``routing`` (no open net) and ``structure`` (no undriven macro
       input) checks of the whole sign-off run passed on rev A (run 6).
   * - DR-10
     - The locked cell limit of twice the plan passes a netlist larger than
       sign-off can handle on one machine.
     - medium
     - No change to the limit, because synthesis settings alone move the count
       by half. The first synthesis count is recorded, and a count far above
       the plan corrects the planned size before layout.
     - the count at the first synthesis, 46,229 cells, recorded in run 1.
       It is far below the plan, so the planned size was corrected.

===============
2 Second review
===============

The second review of the plan, made after the fixes above, found the two
cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A stream reset clears ``s_axis_tready`` asynchronously. The accept flag
       sampled at the next edge can go metastable and advance the FIFO write
       pointer by a wrong code.
     - high
     - The accept flag and the beat pass through two staging registers
       without reset, and the FIFO is written only while a two-flop
       synchronized copy of the stream reset shows it inactive.
     - testbench runs ``stream_reset``, ``reset_sweep`` and ``reset_random``
       (no lost, repeated or stale beat after a stream reset started in any
       cycle of a transfer) (run 3). A simulation without delays cannot show
       the metastable capture itself, so the fix rests on the structure in
       ``tmo_reset_ctrl`` and ``tmo_input_fifo``.
   * - 2
     - A core reset alone dropped ``s_axis_tready`` asynchronously, between
       stream clock edges, into an ISP that was still running.
     - high
     - The core reset is synchronized into ``s_axis_aclk``, and
       ``s_axis_tready`` is lowered on that clock and acknowledged back to the
       core before the internal core reset asserts.
     - testbench run ``core_reset``, which fails if ``s_axis_tready`` changes
       between ``s_axis_aclk`` edges during a core reset alone, and
       ``reset_sweep`` (run 3).
