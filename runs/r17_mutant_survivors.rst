.. ---------------------------------------------------------------------------
.. r17_mutant_survivors.rst : synchronizer depth test and longer survivor proofs
.. ---------------------------------------------------------------------------

########################################
Run 17: the four open survivors of run 9
########################################

Run 9 left four survivors of the sign-off mutant check open. The stream copy
of the core reset with its first stage stuck at 1 was shown to differ, but no
test failed on it. ``expand_enough5``, ``reduce4_word6`` and ``st2_select``
got no answer from the equivalence checker in 60 s each. In this run the
synchronizer depth became a stated requirement with a test at the
synchronizer's own level, which kills the first survivor. The other three
were given 1800 s in the checker, and ``expand_enough5`` a proof of its own
with the open tools. All runs are on the frozen RTL.

Synchronizer depth
==================

The mutant turns the two-flop synchronizer ``u_core_reset_stream_sync`` into
one flop, so the write side of the input FIFO leaves the internal core reset
one stream cycle early. The ports stay within the bounds of the Seabreeze-TMO
Interface, section 6, which is why the top-level testbench cannot fail on it.
The depth is a metastability requirement of its own, and the Seabreeze-TMO
Specification, section 9.4, now lists every synchronizer with its two flops
and states when its output must follow its input.

The synchronizer testbench (``tests/sync_depth_tb.sv``, ``make sync-depth``)
checks ``tmo_sync`` with and without reset and ``tmo_reset_sync`` on their
own, and the seven synchronizers of ``tmo_reset_ctrl`` in place, under core
and stream resets alone and together at their minimum lengths and longer.
Inputs change at random phases, never within 0.05 ns of a rising edge of
either clock. For every change the bench counts the rising edges of the
receiving clock until the output follows, and fails on any count other than
two, on a reset synchronizer that does not assert in the same instant as its
input, and on a synchronizer that saw fewer than 20 changes. The four
synchronizers of the input FIFO are ``tmo_sync`` instances, covered by the
wrapper's own check. On the RTL it printed, in 1.4 s::

   tmo_sync with reset, bit 0               core_clk        149 checked    0 failed
   ...
   tmo_sync without reset                   s_axis_aclk     300 checked    0 failed
   tmo_reset_sync                           core_clk        600 checked    0 failed
   u_reset_ctrl.u_stream_reset_sync         s_axis_aclk     192 checked    0 failed
   ...
   u_reset_ctrl.u_core_reset_sync           core_clk        202 checked    0 failed
   u_reset_ctrl.u_core_reset_stream_sync    s_axis_aclk     200 checked    0 failed
   SYNC DEPTH PASS every output followed its input after 2 edges

``make sync-depth-bad`` applies ``tests/cases/mutants/core_reset_stream_sync.diff``
to a copy of the RTL and runs the same bench, which fails on the mutated
instance alone::

   1101.742 ns  u_reset_ctrl.u_core_reset_stream_sync: output followed its input after 1 edges of s_axis_aclk, 2 expected
   u_reset_ctrl.u_core_reset_stream_sync    s_axis_aclk     100 checked  100 failed
   SYNC DEPTH FAIL 100 changes out of depth

Hand-made copies with one flop in ``tmo_sync``, a third flop in ``tmo_sync``,
one flop in ``tmo_reset_sync`` and a synchronous clear in ``tmo_reset_sync``
each failed on every instance that they touch. These copies were not kept.

The bench also found a case that it accepts. With both resets low, a stream
reset released before the quiet flag reaches the core releases the core
reset request. When the quiet flag arrives at the second core edge after
that, the request falls again at the very edge at which ``core_reset_n``
would rise, and the RTL shows a release of zero width. It was seen in six
of eight seeds. No core edge falls inside such a pulse, so no core flop
leaves its reset. A netlist can show a short pulse on the internal core
reset there, which was not simulated.

Equivalence checker at 1800 s
=============================

The three jobs ran as in run 9, on four threads each and two at a time, with
only the budget raised::

   make -j2 mutant-equiv-expand_enough5 mutant-equiv-reduce4_word6 mutant-equiv-st2_select \
     BUILD=build/sync_depth MUTANT_EQ_BUDGET=1800

The make call took 1568 s with the synthesis of the copies. The verdicts are
listed below.

=================== ====== ======== ==== ====================================================
Mutant              Budget Wall     Exit Verdict
=================== ====== ======== ==== ====================================================
expand_enough5      1800 s 1403 s      2 no answer, no relation between the registers found
reduce4_word6       1800 s 1386 s      2 no answer, stage 4 macro address pins named
st2_select          1800 s  139 s      1 not equivalent at a macro pin, ``u_st2`` ``csb0``
=================== ====== ======== ==== ====================================================

Both jobs without an answer ended early with no relation found between the
registers of the two designs and no trace in which they part. The job of
``reduce4_word6`` named bits 6 to 8 of the address of the four group B
macros (``u_pyramid.u_lb4`` to ``u_lb7``) as differing. The job of
``st2_select`` found ``u_adapt.u_st2.u_macro.csb0`` differing. The
checker's lines are in ``tools/excerpts/mutant_equiv.txt``.

The checker compares each SRAM at its pins, and both ``st2_select`` and
``reduce4_word6`` change SRAM pins by construction. The first holds the chip
select of ``u_st2`` low in every cycle, and the second sets bit 6 of every
stage 4 word address. The difference at ``csb0`` therefore says nothing
about the block's ports, and no budget can make the checker prove either
mutant equivalent. That needs a model that holds the SRAM contents, which
was not built. Both stay open with the arguments of run 9.

Ready check of the expand
=========================

``enough5`` feeds only the expand's ready register. The mutant's next ready
differs from the original's exactly when the expand is about to be ready on
level 4's columns (``enough4``) and level 5 lacks one, outside a frame
start. An assertion of ``enough5`` in that case on the original expand alone
proves the mutant equivalent, if it holds (``tests/mutants/expand_ready_check.sv``).
The environment (``tests/mutants/expand_env.sv``) reduces the decoder and
the state update to these rules:

* A frame start is announced only with no beat on its way, and it loads a
  legal size. Beats are read only while the expand is ready.
* The written flags of the rows that the expand reads keep their values from
  the frame start through the frame. Each level's written rows run from
  row 0, and with r + 1 rows written at level 5, at least 2r + 3 are written
  at level 4 (level 5 row r follows input row 64r + 125, by which level 4
  row 2r + 2 has been produced).
* The state update reads one cell at a time, never on a macro that the
  expand reads or read in the previous cycle, at most once in eight
  advancing cycles, and not before the expand has finished line 0 of a new
  frame.

Two earlier environments failed. With free written flags the check failed
at step 9, where level 5 had to fetch words that level 4 did not need, and
the second rule excludes that. With state reads allowed at any time it
failed at step 13, where a read of ``u_st2`` delayed level 5's first fetch
of a frame by one cycle, so level 4 reached three columns one cycle before
level 5. The third rule excludes that trace, since the state update is idle
when a frame is announced and gets no new cell before input row 61. The same
delay at the start of a later line, where state reads do occur, is the case
that decides the mutant, and no bounded search reached it.

The runs on the final environment are listed below, one thread each.

========================================= ======================================= ================================
Run                                       Command                                 Result
========================================= ======================================= ================================
PDR, all legal sizes                      ``make mutant-proof-expand_enough5``    undecided at frame 14, 543 s
PDR, all legal sizes, longer              ``pdr -T 1440`` on the same model       undecided at frame 15, 1440 s
BMC, 64 x 16 frames, copy not kept        ``bmc3 -F 120 -T 1200``                 no failure in 30 cycles, 1200 s
Broken copy, level 5 queue of two columns ``make mutant-proof-expand-bad``        failure at step 10, 5 s
========================================= ======================================= ================================

ABC's last lines were::

   Reached timeout (1440 seconds) in frame 15.
   Property UNDECIDED.  Time =  1440.05 sec
   No output asserted in 30 frames. Resource limit reached (timeout 1200 sec). Time =  1200.04 sec
   Output 0 of miter "miter" was asserted in frame 10.  Time =     1.69 sec

``expand_enough5`` stays open. A line start that reaches the case needs more
than 40 cycles from a frame start at the smallest width, deeper than the
bounded search went. The checker's jobs took 1568 s and the expand proofs
about 52 minutes, with the trials of the earlier environments.

Survivors after this run
========================

The status of the four survivors before and after this run is given below.

========================= ======================================== ========================================
Mutant                    Run 9                                    Run 17
========================= ======================================== ========================================
core_reset_stream_sync    not equivalent, not killed               killed by ``make sync-depth``
expand_enough5            no answer in 60 s                        open, no answer in 1800 s, own proof
                                                                   undecided
reduce4_word6             no answer in 60 s, argument              open, differs at SRAM pins only by
                                                                   construction
st2_select                no answer in 60 s, argument              open, differs at SRAM pins only by
                                                                   construction
========================= ======================================== ========================================

What this run does not cover
============================

The sign-off mutant check runs the top-level testbench alone, so it still
counts ``core_reset_stream_sync`` as a survivor, and its figures of run 13
stand. The synchronizer bench runs in the simulator on the RTL only, where
a synchronizer flop never goes metastable. The three open survivors keep
the arguments of run 9, and no model with the SRAM contents was tried.
