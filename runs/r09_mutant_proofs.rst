.. ---------------------------------------------------------------------------
.. r09_mutant_proofs.rst : equivalence proofs of the surviving mutants
.. ---------------------------------------------------------------------------

######################################
Run 9: proofs of the surviving mutants
######################################

Run 3 argued that the mutants which survive the testbench change nothing at
the ports, and proved none of them. In this run each survivor was put to an
equivalence proof on the frozen RTL. The mutant check ran again with
``signoff run signoff/seabreeze_tmo.toml --only lock,design,bench,mutants -j 4``,
once with the default draw and once with ``--seed 2`` (452 s and 410 s for
the mutants). It left the same survivors as run 3, five and four::

   note: survivor 1 (all): rtl/tmo_reduce.sv:215: u_pyramid.u_reduce4.word[6] stuck at 1 in 'BASE_ADDRESS + 9'(word)'
   note: survivor 90 (control): rtl/tmo_reduce.sv:107: u_pyramid.u_reduce3.end_pending is never reset
   note: survivor 92 (control): rtl/tmo_pyramid.sv:303: '!bin_write_request' stuck at 1 in '!read_last_a && !bin_write_request'
   note: survivor 94 (control): rtl/tmo_sram_256x32.sv:23: '!request' stuck at 0, in the logic of u_adapt.u_st2.macro_dout
   note: survivor 109 (control): rtl/tmo_reduce.sv:156: u_pyramid.u_reduce3.hs_odd is never reset
   note: survivor 16 (all): rtl/tmo_reset_sync.sv:15: u_reset_ctrl.u_core_reset_stream_sync.sync_stage1_q stuck at 1
   note: survivor 104 (control): rtl/tmo_expand.sv:157: u_expand.enough5 stuck at 1
   note: survivor 108 (control): rtl/tmo_reduce.sv:156: u_pyramid.u_reduce2.hs_odd is never reset
   note: survivor 109 (control): rtl/tmo_pyramid.sv:377: u_pyramid.read_last_b is never reset

Each survivor is kept as a patch in ``tests/cases/mutants``. Where the
mutated module has several instances, the patch adds a parameter ``MUTANT``
that only the mutated instance sets, so the other instances stay as they are.

Equivalence checker
===================

The team's equivalence checker was tried first on all nine
(``make mutant-equiv``, in ``tools/mutants.mk``). Each mutated copy of the
whole RTL was synthesized with stages and compared with a reference of the
original, in the mode that proves the netlists, with both resets held at the
start and 60 s for each job. Eight jobs ended without an answer, most with
nearly 12,000 compare points undecided. The job of ``reduce2_hs_odd`` named
the removed clear pin of ``hs_odd`` as a point that differs, and a 120 s job
of ``reduce3_hs_odd`` did the same and gave no answer either. The job of the
binning read grant named 84 address pins of group A as differing, which the
proof below shows cannot happen under the stream rules. For the stream copy of the
core reset the checker found a difference at ``s_axis_tready`` after 25
steps, with the second synchronizer flop as the suspect. The jobs took 11.5
minutes together.

The checker takes no rule on the inputs beyond constants, and it compares the
SRAMs at their pins. It therefore cannot prove a mutant that matters only for
inputs that the stream rules exclude, nor one that moves SRAM words.

Proofs with the open tools
==========================

Each proof is a miter of the smallest unit that holds the mutant: the original
against the patched copy, with the same inputs, built by Yosys and proved by
ABC (``make mutant-proofs``, in ``tests/mutants.mk``, with the scripts in
``tests/mutants``). The model is built as follows.

* One solver step is one core cycle. Each latch clock gate becomes an enable
  of the flops behind it (``gate_to_enable.py``). The latch is open while the
  clock is low, so a flop behind it takes its input at a rising edge exactly
  when the enable is high before that edge.
* Both copies power up at zero with the reset held. The reset may then assert
  in any cycle, from whatever state the run has reached, and acts at once, as
  the internal reset does.
* A unit inside the one proved may be cut out at its ports. Its outputs become
  inputs that both copies share, and its inputs, with every SRAM pin, are
  compared like the ports.
* The reduce stage miters state every register of the original equal to its
  twin in the mutant, except the one that the mutant changes, which gets an
  invariant of its own. ``hs_odd`` must match once a frame start has been
  taken after the reset. ``end_pending`` must match outside the first reset
  cycle, and ``hs_sample`` whenever ``hs_valid`` is high. These are proved
  too, so that ABC's induction closes within three steps. Four cycles of BMC
  from the power-up form its base. The pyramid miters are proved by PDR.

The proofs assume only the rules listed below, each kept by the units around
the one proved.

.. table:: Rules of the proof environments

   ========================================================  =====================  ==================================================
   Rule                                                      Proofs                 Source
   ========================================================  =====================  ==================================================
   ``scan_mode`` and ``scan_en`` low                         all                    Specification, section 9.2
   The internal core reset holds two core edges at least     all                    Specification, sections 10.1 and 10.5
   ``advance`` is high in a reset, which empties the skid    all                    Specification, sections 2.3 and 10.3
   entry
   In a reset no sample, no frame start and no line buffer   all                    Specification, section 10.3
   request arrives
   After a reset no sample arrives before the first frame    reduce stages          Specification, section 10.3; Interface,
   start, and none with a frame start                                               sections 3.3 and 7.5
   Every row enters a stage from column 0, its first sample  reduce stages          Specification, sections 5.2 and 5.4
   marked as first
   Each frame start brings a legal size                      binning read grant     Interface, sections 4.1 and 4.2
   Beats come in raster order, W/2 to a line with the        binning read grant     Specification, section 8.2; Interface,
   start of frame on the first, none past line H, and a                             sections 3.3 and 7.6
   frame may stop at any beat
   ========================================================  =====================  ==================================================

Results
=======

The result for each survivor is given in the next table. Time is the wall time
of the proof, model building included, on one thread. For the survivors that
were not proved it is that of the checker's job.

.. table:: Survivors of the default draw and of seed 2

   ========================  =======================  ===================================  =================================  ==================  =====
   Mutant                    File and line            Change                               Method                             Result              Time
   ========================  =======================  ===================================  =================================  ==================  =====
   reduce3_end_pending       tmo_reduce.sv:107        ``end_pending`` of stage 3 without   reduce stage miter, induction      proved              74 s
                                                      its reset
   reduce3_hs_odd            tmo_reduce.sv:156        ``hs_odd`` of stage 3 without its    reduce stage miter, induction      proved              71 s
                                                      reset
   reduce2_hs_odd (seed 2)   tmo_reduce.sv:156        ``hs_odd`` of stage 2 without its    reduce stage miter, induction      proved              60 s
                                                      reset
   pyramid_bin_read_grant    tmo_pyramid.sv:303       binning read granted beside a        pyramid and binning miter, other   proved              57 s
                                                      binning write                        units cut, PDR
   pyramid_read_last_b       tmo_pyramid.sv:377       ``read_last_b`` without its reset    pyramid miter, units cut, PDR      proved              4 s
   (seed 2)
   core_reset_stream_sync    tmo_reset_sync.sv:15     first stage of the stream copy of    checker, simulation of both        not equivalent,     39 s
   (seed 2)                                           the core reset stuck at 1            resets                             not killed
   expand_enough5 (seed 2)   tmo_expand.sv:157        ``enough5`` stuck at 1               checker, counting runs             left                59 s
   reduce4_word6             tmo_reduce.sv:215        stage 4 word address bit 6 stuck     checker, argument                  left                59 s
                                                      at 1
   st2_select                tmo_sram_256x32.sv:23    ``u_st2`` selected in every cycle    checker, argument                  left                59 s
   ========================  =======================  ===================================  =================================  ==================  =====

Five survivors are proved equivalent under the rules above. A first attempt
modelled the clock gates as latches, with two solver steps a cycle. Neither
PDR nor SMT induction ended within 10 minutes on the reduce stage in that
model, and the enable model replaced it.

Each scope is also seen to fail on a mutant that the bench catches
(``make mutant-proofs-bad``). The group B read grant with ``!read_b`` stuck
at 0 gives a counterexample in the pyramid scope at step 2, the binning write
request with ``sum_x[0]`` stuck at 0 one in the binning scope at step 6, and
``tree_low`` of reduce stage 1 stuck at 0 one in the reduce stage scope at
step 10 (BMC alone, 36 s).

Survivors not proved
====================

``core_reset_stream_sync`` is not equivalent. The write side of the input
FIFO leaves its reset one stream cycle earlier. When both resets are held and
the stream reset is released after the core reset, the mutant either starts a
flush that the original does not start, or starts the same flush one stream
cycle earlier, depending on where the stream release falls. A bench that was
not kept in the project held both resets for the minimum length of the core
reset, released the core reset first and the stream reset 0 to 121 ns later
in 200 steps. ``s_axis_tready`` rose at a different stream edge in 143 of
them. With the stream release 1.83 ns after the core release it rose 119.1 ns
after the core release in the original and 173.0 ns in the mutant. The
latest rise after the later release was 195.7 ns in the original and
201.2 ns in the mutant, both within the 353.0 ns that the Seabreeze-TMO
Interface, section 6, allows. The specification bounds that rise only from
above and does not say whether a flush follows both resets, so no check
written from it fails on the mutant. It was not killed. Its real hazard, a
reset release taken by a single flop, is a fault of the crossing that no
simulation shows.

``expand_enough5`` changes ``expand_ready`` only in a cycle where level 4
holds the columns that the next beats need and level 5 does not. A copy of
the expand that counts those cycles ran every bench run and a further run of
120 frames for each of three seeds, 64 to 1,920 pixels wide and 16 to 260
lines tall, cut at random lines, under random backpressure. It counted none
in 4.1 million beats. By the grids' sequence, both grids read one row at a
frame start, and level 5 can trail level 4 by one cycle when its bank was read
in the cycle before the restart. The extra column that ``demand`` asks for
covers that cycle. No input was found that kills the mutant, and none was
proved impossible.

``reduce4_word6`` moves every stage 4 access from words 192 to 221 of the
group B macros to words 256 to 285, which no other stage reaches (stage 2 uses
0 to 119, stage 3 128 to 187 and stage 5 224 to 238 at the largest frame).
``st2_select`` reads ``u_st2`` outside real requests, and writes the pending
level 5 cell early while a stall holds the write step. A reset during that
stall clears the written flags, so the row is rewritten before it is read
again. Both arguments rest on the SRAM contents. The checker compares the
SRAMs only at their pins, and a miter that holds their contents (64 kbit of
group B, or 8 kbit of ``u_st2``, in each copy) was not attempted. Neither was
proved.

What this run does not cover
============================

The proofs start both copies at zero, so a power-up into another state is not
covered, only the resets taken later from the states that a run reaches. Scan
mode is not covered.
The proofs cover one unit each, under the rules of the table, and do not
prove that the units around it keep those rules. The four survivors above
remain survivors of the sign-off mutant check. The bench was not changed,
since no test was found that fails on any of them.

The runs took 14.4 minutes for the two mutant draws, 11.5 minutes for the
checker's jobs, 4.4 minutes for the five proofs and 0.8 minutes for the
failing demonstrations.
