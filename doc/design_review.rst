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

=============================
3 Review of the new floorplan
=============================

The floorplan of section 12 of the specification replaced the rows of the
first plan, so it was reviewed again as an architecture change, by a
reviewer who worked only from the requirements and the specification. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F3-1
     - The strip of rev B removes 9.3% of the free area, because the cells
       are 0.619 mm2 and not the planned size, so rev B is at 59.8% rather
       than 58%, and the plan did not state it.
     - high
     - None to the design: the specification asks for 58% after the strip,
       and 59.9% meets it. The specification now gives rev B's core, die,
       gaps and utilization (section 12.1).
     - rev B's floorplan check, which measures utilization on rev B's
       floorplan, and rev B's region check.
   * - F3-2
     - A gap of 47.4 to 48.3 um (20.24 um in rev B) between two macros cannot be
       sure of a met4 strap of each supply at the 81.42 um pitch, so the rails
       of a row piece there can float, and the clock root runs down the west
       gap.
     - high
     - No rows in any gap narrower than 100 um, in both revisions
       (``flow/gap_blockages.tcl``). The gaps carry pins and wires only.
     - the sign-off ``grid`` check (every supply pin on a net in one piece)
       and ``placement`` check on both revisions.
   * - F3-3
     - The plan's region table did not add up (the centre is 0.757 mm2, not
       0.79), and with the gap ends closed the centre would start at 60.1%
       in rev A and 63.7% in rev B.
     - medium
     - The region check measures each region as utilization is measured,
       with the synthesized cells over the region less the macros, and the
       table gives the measured figures.
     - ``make check-regions`` on each revision's placed database.
   * - F3-4
     - The level 4 interpolation reads ``u_st0`` and ``u_st1``, 1,114 um
       apart with ``u_st2`` between them, so the expand's reads and the
       adaptation's writes cross the passages beside ``u_st2``, which
       overflowed in a trial.
     - medium
     - None to the plan: the passages are 149.5 um wide in rev A and 122.3
       um in rev B, and the line buffer groups no longer cross them.
     - the cut analysis of the routed layout, and global routing of rev B
       (run records 10 and 14).
   * - F3-5
     - ``m_axis_tready`` reaches every ``advance`` copy, up to 2,000 um from
       the east pin, in 5.33 ns, the path that missed by 0.44 ns before RTL
       freeze.
     - medium
     - None to the RTL, which is frozen: the path is timed by sign-off with
       the port budget of the specification.
     - the sign-off ``slack`` check at ss in both revisions.
   * - F3-6
     - A wider met4 pitch still leaves a blocked met3 track at every strap,
       so a bus longer than 81.42 um gains nothing along the channels.
     - medium
     - None: the wider pitch lowered the overflow of the same placement from
       8,848 to 6,826 tracks, because most wires in the channels are short.
     - run record 10 (steps 2b and 2c) and the cut analysis.
   * - F3-7
     - The rev B gaps of about 20 um hold the side pins of two macros in the
       east gaps, and the 20 north pins leave only 1.4 um at each end of the
       west gap.
     - low
     - None: the north pins are at 0.92 um pitch in a span of 17.5 um,
       centred in rev B's gap, and the side pins need about 10 tracks each.
     - the floorplan check (no north pin over a macro, 20 um in front of
       side pins) and the router's violations on both revisions.
   * - F3-8
     - The sketch drew ``u_st2`` between 969 and 1401 um, and the gap edge
       at 730 um.
     - low
     - Sketch redrawn from the floorplan script's coordinates.
     - this specification, section 12.2.

===========================
4 Review of the landed work
===========================

A review of the work that had landed by run 8 found the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The SRAM views are characterized at input slews up to 0.04 ns, and the
       layout was to design the address and mask pins to 0.5 ns, but sign-off
       held them only to 1.5 ns. On run 8, 304 of the 647 SRAM inputs were
       over 0.5 ns at ss, the worst 1.029 ns (``u_st2`` ``addr0[1]``).
     - medium
     - The run-time copy of each SRAM view sets a limit of 0.5 ns on every
       input pin, so repair designs them to it. SRAM timing beyond the
       characterized slew is marked as an estimate in the specification and
       the run records.
     - ``make sram-slew`` (``flow/sram_slew.tcl``) on the final layout at ss
       in ``make signoff``, failing above 0.5 ns, and ``make sram-slew-bad``.
   * - R2-2
     - Five mutant survivors of the default draw and four of ``--seed 2``
       were argued equivalent in run 3, not proved.
     - medium
     - Five are proved equivalent on the smallest unit that holds them, with
       the input rules of the specification. One (the first stage of the
       stream copy of the core reset stuck at 1) differs: it releases the
       write side one stream cycle early, within the bounds the
       specification gives, so no test written from the specification can
       kill it. Three stay unproved, with the reason in run record 9. The
       equivalence checker answered none of the nine within its budget.
     - ``make mutant-proofs`` and ``make mutant-proofs-bad`` (five proofs,
       and three bench-caught mutants that each give a counterexample).
       Listed as open in the README.
   * - R2-3
     - The ECO stage named three nets of the run 5 database and stopped on
       any other layout.
     - medium
     - The ECO stage finds its targets by query on the sign-off parasitics
       and changes nothing on a clean layout (``flow/eco.tcl``).
     - ``make eco-bad``, which plants slew, capacitance, setup and detour
       targets and fails unless the stage finds and repairs exactly those,
       and ``make final``, which runs the stage.

=======================
5 Review of release 1.0
=======================

A review of release 1.0, before the spare cells were added, found the cases
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Rev B's clock tree was 1.5 ns longer than rev A's at ss (5.13 against
       3.63 ns) with the same netlist, so the chip's tree had to be balanced
       again for rev B.
     - medium
     - A fault of the rev B build: its floorplan script kept rev A's antenna
       diodes (two on ``core_clk``) and rev A's resized clock gates, and the
       tree builder then kept rev B's tree to the clkbuf family, 25% slower.
       The script now removes the diodes and returns the gates to
       ``sdlclkp_1`` before the tree; routing and repair add and size them
       again. The release build's rev B tree is 3.94 ns against rev A's 3.53
       ns. The remaining 0.41 ns is over the 0.3 ns asked for and stays
       open: the tree builder's latency moved by up to 1 ns with the
       placement in both revisions in the trials.
     - Run record 18, section "Clock trees" (trees, trials on five
       placements), run 20 for the latencies; integration notes, section 3,
       give each revision's latency. Listed as open in the README.
   * - R3-2
     - The records of the closing runs held no worst paths, so nothing said
       what limited the slack or what to try next.
     - low
     - Run record 18 lists the three worst setup paths at ss in each mode and
       the three worst hold paths at ff of both revisions, with the stage
       that takes the most delay, what limits each and the next step. The
       lists are read from the sign-off reports by ``flow/worst_paths.py``.
     - Run record 18, section "Worst paths".
   * - R3-3
     - The README and the integration notes said the eleven SRAMs take 119.5
       mW "each counted at 8 mW", but eleven macros at 8 mW are 88 mW.
     - low
     - Sign-off adds the 8 mW of the limits to each SRAM's power from its
       typical view (2.95 or 2.04 mW), and the IR analysis uses the same sum.
       The README, the integration notes (section 5) and run record 18 now
       give each part and its report.
     - Run record 18, section "Power and IR".
   * - R3-4
     - The first stage of the stream copy of the core reset stuck at 1 turns
       a two-flop synchronizer into one flop and survives the testbench.
       Three other survivors (``expand_enough5``, ``reduce4_word6``,
       ``st2_select``) had no proof in 60 s.
     - medium
     - The specification, section 9.4, lists all eleven synchronizers with
       their depth as a requirement, and a testbench at the synchronizer's
       level kills the mutant. With 1800 s the equivalence checker gave no
       answer on ``expand_enough5`` and ``reduce4_word6`` and found
       ``st2_select`` different at a chip-select pin of ``u_st2``. Both of
       the last change SRAM pins by construction, which the checker
       compares. A proof of the expand's ready check with the open tools
       stayed undecided. These three stay open.
     - ``make sync-depth`` and ``make sync-depth-bad`` in ``make test``
       (100 of 100 releases one edge early with the mutant), run record 17,
       ``make mutant-proof-expand_enough5`` and
       ``make mutant-proof-expand-bad``. Listed as open in the README.
   * - R3-5
     - The floorplan script still said that rev B needs two 60 um gaps and
       that no core can be narrower than 2224.9 um, and set a ``min_gap`` of
       60 that the settings replaced with 20.
     - low
     - The stale setting is gone, and the comments give the spine
       floorplan's bound of 2142.9 um with 20 um gaps. The repair margin's
       comment no longer speaks of 60 um gaps.
     - ``flow/floorplan.tcl``, ``flow/config.mk``. The floorplan and the
       layouts of run 16 are unchanged by it.
   * - R3-6
     - The hand-off was not a package, and nothing that landed let the
       receiving team check that what they rebuilt was what was signed off.
     - medium
     - ``make handoff`` gathers each revision's routed database, DEF, GDS,
       LEF, Liberty and SPEF at three corners, netlists, SDC per mode, pin
       table, floorplan scripts and run records with a manifest of sizes and
       SHA-256 sums. The manifests of release 1.1 are committed in
       ``doc/handoff/release_1.1``, and ``make handoff-check`` checks a
       package against them. The GDS is now written without time stamps.
     - ``make handoff-check`` and ``make handoff-check-bad`` (one altered
       byte), integration notes, section 9.
   * - R3-7
     - ``make signoff`` on a clean clone passed in 56 minutes, while the
       README and run record 15 said it had not been run and the closing
       note put it at 2.5 hours.
     - low
     - ``make signoff`` was run on a clean clone of commit 2be5327: SIGNOFF
       PASS for both revisions and ``20 passed, 0 failed`` in 85 minutes on
       15 cores.
     - Run 20 in run record 18, README.
   * - R3-8
     - Sign-off's ``rtl`` check notes that 771 to 1,058 of its 36,867 compare
       points rest on random cycles, while the README counted the routed
       netlist's equivalence with the RTL as closed on the project's proof.
     - medium
     - Run record 18 says which tool proved what and quotes the note. The
       equivalence checker proves the routed netlist equal to the RTL at
       every output, SRAM input and clock gate with no point left open, but
       pairs no registers, so neither tool proves the 1,058 registers one by
       one. The README says so.
     - ``make equiv-layout`` in ``make test``, run record 18, section
       "Equivalence".

=======================
6 Review of release 1.1
=======================

A review of release 1.1, before the range limit of release 1.2 was made on
the spare cells, found the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The spare stage read ``3_3_place_gp.odb`` and wrote its result back
       to the same file, so the global placement's database was lost and
       the stage run again alone read its own output.
     - low
     - The stage writes ``3_3_spares.odb``, and repair reads it through
       ``flow/place_repair.tcl``. ``make place-spares`` and ``make
       place-repair`` run either step again alone. Both revisions rebuilt
       with the change gave final databases, DEF and GDS with the SHA-256
       sums of release 1.1's manifests. Run again alone, rev A's stage found
       no group in its input and wrote the same databases.
     - Run 22 (run record 19), with the SHA-256 table and the rerun of both
       steps on each revision.
   * - R4-2
     - With both resets low, a stream reset released before the quiet flag
       reaches the core removes the core reset request until the flag
       arrives, so the internal core reset can be released for a moment at
       power-up.
     - medium
     - The specification, section 10.4, bounds the removal from the clock
       periods (2 T_c + 0.5 ns with both resets asserted together, up to
       2 T_s + 2 T_c + 0.5 ns with the stream reset first) and states that
       registers can leave reset for up to three ``core_clk`` edges while
       the core is idle, but keep no value and write no SRAM. No register
       kept a value on the netlists of releases 1.1 and 1.2, so the layout
       is not changed. The early release is recorded for the next
       base-layer revision, with a one-flop hold of the internal core reset
       as the intended fix.
     - ``make reset-release`` in ``make test`` and ``make signoff`` (PASS on
       both releases, 238 orders, 77 with an early release),
       ``make reset-release-bad`` in ``make test`` (bypassed synchronizer,
       one register keeps a value), run 23 (run record 20).
   * - R4-3
     - Rev B's clock latency stayed 0.41 ns above rev A's (3.94 against
       3.53 ns at ss, run 20), against the 0.3 ns asked for, and the ECO
       could lengthen either tree.
     - medium
     - Still open. The patch joins its three spare flops to existing
       leaves, and the router moved some clock tree branches by a track.
       Rev A's latency is 3.533 ns after the final patch against 3.531
       ns before, and rev B's 3.950 ns against 3.945 ns (3.534 and
       3.952 ns with the first patch).
     - Run 30 (run record 22), and runs 25 and 27 (run record 21),
       ``clock_latency_ns`` of each sign-off report.

==========================
7 Review of release 1.2
==========================

Release 1.2 became an ECO of release 1.1 in all layers, which changed
sections 10.4, 10.5 and 14 of the specification and added the ECO method of
section 14.4. The findings that led to it, R5-1 to R5-4, came from the
metal-only attempt (run records 21 to 23). A reviewer with no part in the
changed plan then worked concrete cases through those sections alone, with
the findings R6-1 to R6-11. Both sets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The spare plan counted logic per tile and left the output stage, where
       the first late change landed, too few and too weak spares: 12 groups
       within 200 um, 72 of the 91 NAND, NOR and three-input gates that the
       range limit needed, and x1 drivers on nets of 100 to 180 fF.
     - high
     - Six groups of an output stage mix (specification, section 14.3),
       ``g084`` to ``g089``, with the same names in both revisions, take
       the output stage from 12 to 18 groups within 250 um in both. The
       plan of section 14.1 now weighs the units where a late change is
       likeliest. The range limit's mix fits in the 18 groups.
     - ``make spare-coverage`` and ``revb-spare-coverage`` (output stage
       section), the ECO stage's figures, run 33 (run record 24).
   * - R5-2
     - The output stage's channel between ``u_lb2`` and ``u_lb3`` has no
       free tracks for a late change: routed with every other net held,
       the patch lost 7.86 ns on rev A and could not be routed on rev B.
     - medium
     - The channel's use per layer before and after the ECO is recorded,
       and section 12.2 says what a later floorplan should reserve there.
       No macro moves in this release.
     - ``make channel-use``, run 33 (run record 24).
   * - R5-3
     - A two-cycle setup exception from the active range setting existed
       only because that flop sat 1 mm from the output stage on a spare.
     - medium
     - The exception and ``constraints/seabreeze_tmo_range.sdc`` are
       removed. The setting now travels with the start of frame beat
       (R6-1), so no path of it crosses the die, and every path of the
       change meets setup in one cycle.
     - Sign-off's slack check in ``make signoff``, runs 33 and 34.
   * - R5-4
     - The lanes' setting flop had a clock pin slew of 149.5 ps against the
       150 ps limit at tt, its leaf pin 61 um away.
     - medium
     - The setting register is gone: each beat now carries its frame's
       setting (R6-1), so the output stage needs no register of its own. A
       new flop whose nearest leaf pin is more than 40 um away would get a
       leaf buffer of its own, and every new flop must be within release
       1.1's worst clock pin slew at each corner.
     - ``make clock-pin-slew`` and ``revb-clock-pin-slew`` (every corner),
       ``make clock-pin-slew-bad``, run 33 (run record 24).
   * - R4-2
     - See section 6.
     - medium
     - Closed: the one-flop hold of the internal core reset is in the
       release 1.2 RTL (specification, section 10.4), and the reset release
       test fails on any release of the internal core reset inside a
       removal.
     - ``make reset-release`` (no early release in any order) and
       ``make reset-release-bad`` in ``make test`` and ``make signoff``,
       run 33 (run record 24).
   * - R4-3
     - See section 6.
     - medium
     - Still open: rev B 3.949 ns against rev A 3.533 ns at ss after the
       ECO (3.945 and 3.531 ns before it), in run record 25.
     - ``clock_arrival_core_clk`` figures of the sign-off reports, run 34.
   * - R6-1
     - A stream reset cuts frame F1 just after its start of frame beat is
       read, while ``m_axis_tready`` stalls the pipeline. The flush runs on
       during the stall, a packet and F2's start of frame arrive, and F2's
       start of frame is read within a few advancing cycles after the
       stall, while F1's first beat is still in the lanes. That beat takes
       F2's ``FULL_RANGE``, and the setting checker, which looks only at the
       edge before the capture, does not see it.
     - high
     - Fixed in the release 1.2 RTL: the luma stage registers the active
       setting beside the start and end flags of every beat, lane 0 carries
       it as a third tag bit, and the output stage limits each beat by its
       own bit (specification, section 8.3). The output stage's own setting
       register and its mux are gone, and with them the mutant
       ``full_range_ignore_sof``, whose line no longer exists. The ECO
       builds the 23 carrying registers as twins of the start of frame
       registers. The setting checker, which served only the two-cycle
       exception of R5-3, is retired.
     - A bench scenario in the ``full_range`` run (stream reset with the
       pipeline stalled, a new setting and start of frame read while the
       cut frame's first beat is in the lanes) and the mutant
       ``full_range_tag_bypass``, which restores the old connection and
       must fail it (``make eco-mutants``); run 33 (run record 24).
   * - R6-2
     - Step 4 of the ECO picks a clock leaf by distance alone. Near the
       lanes' output registers the nearest sinks sit behind the lane clock
       gates, which are closed while the core is in reset, so the core reset
       hold would never be set on such a leaf.
     - medium
     - The stage takes leaves of the ungated core clock tree only and stops
       if the synthesized netlist clocks a new register by anything but
       ``core_clk``. Sign-off's equivalence check compares clocks.
     - ``eco/range_cells.tcl`` (register clock check), sign-off ``equiv``,
       runs 33 and 34.
   * - R6-3
     - Step 8 repairs setup targets, which may resize a release 1.1 cell,
       against the rule that every release 1.1 cell keeps its master and
       place, and nothing checks them after step 8.
     - medium
     - Section 14.4 now says that only repair may resize a release 1.1
       cell, which is then counted with its path, and that no release 1.1
       cell moves. The frozen check's ``placement`` and the goal on
       ``cells_moved`` hold this at sign-off. Step 8 found no target on
       either revision.
     - Sign-off ``frozen`` and ``goals``, runs 33 and 34.
   * - R6-4
     - The start check compares the database's SHA-256 sum with release
       1.1's manifest, and a clean checkout that did not rebuild it byte for
       byte would stop the ECO.
     - medium
     - Section 14.4 cites the clean rebuilds that matched the manifests
       (runs 20, 22 and 32) and says that the stage stops otherwise.
     - The start check in ``make patch`` and ``make revb-patch``, run 34.
   * - R6-5
     - With the core reset leading the stream reset by almost the whole
       5 T_s + 3 T_c, the hold cannot be set before ``core_rst_n`` rises,
       and the request gives a runt pulse.
     - medium
     - Section 10.5 gives 5 T_s + 3 T_c only where ``s_axis_aresetn`` falls
       no later than ``core_rst_n``, and 5 T_s + 4 T_c otherwise. The reset
       release test runs the core-first order.
     - ``make reset-release``, run 33 (run record 24).
   * - R6-6
     - The reset release test never ran the tightest order of section
       10.4, the stream reset leading by 2 T_s with the earliest stream
       synchronizer release.
     - medium
     - The test sweeps the stream lead up to 2 T_s with that release and
       reports the least margin reached.
     - ``make reset-release``, run 33 (run record 24).
   * - R6-7
     - A flop on a leaf buffer of its own has no register on its leaf to
       be stitched in front of, and rev B's copied chain places may lie on
       other leaves.
     - low
     - Section 14.4 states the rule for that case (the nearest register
       at all). Shift timing across leaves is held by sign-off's timing of
       the shift mode.
     - Sign-off ``slack`` in the shift mode, ``make scan-sim`` and
       ``revb-scan-sim``, run 34.
   * - R6-8
     - The ECO adds clock sinks and lets the router move clock nets, and no
       step rechecks the clock slew.
     - low
     - Sign-off's clock check reads every clock pin, and the project's
       clock pin slew check compares each new flop with release 1.1's
       worst at every corner.
     - Sign-off ``clocks``, ``make clock-pin-slew``, runs 33 and 34.
   * - R6-9
     - Rev B's group ``g084`` spreads 43.7 um from its centre, more than
       the half diagonal of the 50 um square whose free area the rule
       checks.
     - low
     - None. The spread is recorded for each group, and the coverage
       check counts each group by its centre.
     - ``make revb-spare-coverage``, run 33 (run record 24).
   * - R6-10
     - Rev B's centre upper region stands above its 63% budget since
       release 1.1 by the review's own count, and the ECO adds decoder
       cells there.
     - low
     - None to the plan: the budgets of section 12.3 hold at the start of
       placement, where rev B's centre upper region stood at 62.89% in
       release 1.1. Counted the same way on the final layouts, that region
       is at 63.34% in release 1.1 and 63.50% in release 1.2, which adds
       the decoder's field, the luma twins and part of lane 0's twins
       there, and no spare group. The record gives every region before and
       after.
     - ``make revb-eco-regions`` and ``revb-check-regions``, run 33 (run
       record 24).
   * - R6-11
     - The hold flop samples the internal core reset, which asserts
       asynchronously, with one flop.
     - low
     - None to the design. The flop's input is the output of the core
       reset synchronizer, which releases on ``core_clk``. Its assertion
       is asynchronous, and a flop that goes metastable then settles within
       the cycle while the internal core reset stays asserted, so the
       request is held one cycle later at worst. Section 10.4 counts that
       cycle.
     - Sign-off ``crossings``, run 34.

==========================
8 Review of release 1.3
==========================

Release 1.3 sends the range flag in bit 60 of the output beat and is made
in the metal and via layers alone (specification, sections 8.3 and 14.5).
The findings R7-1 to R7-3 came from the sign-off and release runs of
release 1.2 (run record 25). A reviewer with no part in the change then
worked the cases of a stall on the first and last beat of a frame, a cut
frame, a core reset with a beat in the skid entry and scan shift across the
changed registers through the specification and the ECO plan alone, with
the findings R8-1 to R8-7. The first reading of the stall case (R8-1) rests
on a detail that the plan did not state, and was settled by a mutant and a
probe of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - The first clean-clone ``make signoff`` of release 1.2 ran without
       ``HOME``, and the layout extractor of LVS stopped.
     - medium
     - The Makefile gives a run with ``HOME`` unset or empty a home folder
       in the build folder.
     - ``make signoff`` on a clean clone with ``HOME`` empty, run 37 (run
       record 26).
   * - R7-2
     - After that failure an orphaned ``make`` went on writing rev B's flow
       in the clone, and ``make release-reva`` then ran beside rev B's
       sign-off.
     - medium
     - ``scripts/run_tests.sh`` stops every process that it started when
       it is interrupted or stopped, and every whole sign-off run
       (``signoff-run``, ``revb-signoff-run``, ``release-reva``,
       ``release-revb``) waits on one lock file in the build folder, so
       two of them never run at once, whichever make call started them.
     - An interrupted ``make signoff`` on a clean clone left no process
       behind, and the release runs 38 and 39 ran one after the other
       (run record 26).
   * - R7-3
     - The README's first picture was release 1.1's routed rev A, so the
       hand-off showed no picture of the released layout.
     - low
     - The README shows the routed layouts of release 1.3 of both
       revisions with the changed area marked, and a zoom on the used
       spares and the rewired nets.
     - ``make flag-image`` and ``revb-flag-image`` in ``make signoff``,
       run 37.
   * - R8-1
     - A stall with the last beat of a cut frame in the skid entry and the
       next frame's first beat, of the other setting, waiting in the
       lanes: wired as a plain data input from the lanes' tag, the skid
       entry's bit 60 would take the waiting beat's flag.
     - none
     - The plan now states that the skid entry's bits are registers with
       a load enable, which hold while the entry is full, so only the data
       input moves. A mutant that reloads bit 60 while the entry is full
       was also found to be equivalent: at least two empty slots, which
       carry the old setting, separate the frames in the lanes, so the
       beat behind a held beat always has the same flag. A probe of the
       bench saw no cycle where they differ in 6,065 full cycles of the
       ``full_range`` run and 67,016 of the ``backpressure`` run.
     - The stage's function check before routing (no register differs),
       the equivalence proofs of ``make eco-equiv`` and sign-off's
       ``equiv``, run 36.
   * - R8-2
     - The select of the new term was found by structure, and the plan
       did not say that it must include the lanes' valid. Without it, a
       bubble's tag would show in bit 60 while ``m_axis_tvalid`` is low.
     - medium
     - Section 14.5 defines the select (port register free, skid entry
       empty, lanes' beat valid), and the stage checks the edited netlist
       by function against the synthesized release 1.3 netlist before any
       wire is routed, and stops on any difference.
     - The stage's check, run 36 (0 of 12,279 registers differ); mutant
       ``range_flag_idle``, killed; ``make flag-diff-bad``.
   * - R8-3
     - The plan gave the new gate on the paths from ``m_axis_tready`` no
       timing budget and no remedy for a setup miss.
     - medium
     - Sign-off's setup check at ss judges the paths in each revision, and
       section 14.5 names the remedy for a miss. The worst path through the
       rewired nets is recorded for each revision.
     - ``make flag-paths`` and ``revb-flag-paths``, sign-off's slack
       check, run 36 (rev A +0.233 ns at ss through the mux).
   * - R8-4
     - The plan named no latency, four-state or synchronizer test on the
       release 1.3 RTL, no RTL freeze and no mutants of the new logic.
     - medium
     - ``make flag-latency``, ``flag-xcheck`` and ``flag-sync-depth`` run
       on the release 1.3 RTL, the freeze is declared at commit a9b0a3d,
       and five mutants of the flag are killed.
     - ``make flag-mutants``, runs 36 and 37.
   * - R8-5
     - The mutant that takes the flag from lane 1's tag was called
       equivalent because the tags are equal in every cycle, which is not
       so after power-up, since the tags have no reset.
     - low
     - Section 15.3 states the condition: the tags of every valid beat are
       equal in the two lanes, and a tag reaches the port only with a valid
       beat.
     - The mutant passes all twelve bench runs, as the condition says.
   * - R8-6
     - Sign-off's frozen check holds only via4 and met5, while the power
       grid also has straps on met4, where the router works.
     - low
     - The supply nets of the final DEF, on every layer, must equal
       release 1.2's, and the mask comparison holds every base layer.
     - ``make flag-route-change`` and ``mask-compare`` (and their rev B
       forms), run 36.
   * - R8-7
     - Wording: the register count of section 14.5 against the flop count
       of section 2.1, section 1.3 without release 1.3, and the
       interface's sentence on beats limited with ``FULL_RANGE`` at 0.
     - low
     - Each sentence is corrected.
     - None needed.
