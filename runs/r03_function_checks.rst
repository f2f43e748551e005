.. ---------------------------------------------------------------------------
.. r03_function_checks.rst : testbench, mutants and latency on the RTL
.. ---------------------------------------------------------------------------

#########################################
Run 3: testbench, mutants and latency
#########################################

The sign-off checks that need only the sources were run on the RTL of commit
6654050 with ``signoff run signoff/seabreeze_tmo.toml --only lock,design,bench``
and ``--only mutants -j 4``. The own latency test ran in the simulator
(``make latency``).

Results
=======

The results are listed in the next table.

.. table:: Function checks

   ==========================  ======================================  ======
   Check                       Figure                                  Result
   ==========================  ======================================  ======
   lock, design                2 and 14 items                          PASS
   bench, 12 runs              148.65 Mpixel/s (goal 148.4)            PASS
   mutants, all                29 of 30 caught, 96.7% (bar 85%)        PASS
   mutants, control            16 of 20 caught, 80.0% (bar 70%)        PASS
   latency, FIFO read to port  25 core cycles (limit 26)               PASS
   ==========================  ======================================  ======

The bench took 43 s in Verilator, build included. The mutant run took 423 s
on 4 threads. The latency test also fails, as it must, when its limit is
lowered to 24 cycles (``make latency-bad``).

Survivors
=========

Five mutants survived the default draw. The testbench was then extended
(packets cut by pixel beats, frames of 1920 x 16 and 64 x 1080, core resets
across the grid flush in blanking, grid updates under backpressure), which
raised coverage to 99.85% of lines and 99.87% of branches, and caught three
more of the 150 compiled candidates of the draw (124 against 121). The same
five survived, and four survived the draw of ``--seed 2`` (all 29 of 30,
control 17 of 20). Each is argued equivalent below. None is proved by a tool.

* ``tmo_reduce.sv:215``, bit 6 of the stage 4 word address stuck at 1. Stage 4
  stores at most 30 words a row, so the mutant moves every stage 4 read and
  write by 64 words into 256 to 285, which no other stage uses.
* ``tmo_reduce.sv:107`` (``end_pending`` of stage 3) and ``tmo_pyramid.sv:377``
  (``read_last_b``, seed 2), reset removed. ``advance`` is high during a
  reset and the internal reset lasts at least two core edges, so both flops
  load 0 from their already cleared inputs. The bench reached a reset with
  ``end_pending`` set.
* ``tmo_reduce.sv:156`` (``hs_odd`` of stages 3 and 2), reset removed. It is
  read only while ``hs_valid`` is high, which stays low until the next frame
  start clears it.
* ``tmo_pyramid.sv:303``, a binning read granted beside a binning write. With
  legal streams the two are never requested in one cycle. None was counted in
  any run.
* ``tmo_sram_256x32.sv:23``, ``u_st2`` always selected. An access outside a
  real request is either a read that is never captured or, during a stall, an
  early copy of the same state write.
* ``tmo_reset_sync.sv:15`` (seed 2), the first stage of the stream copy of the
  core reset stuck at 1. The stream side releases one cycle early, while the
  quiet echo holds ``s_axis_tready`` low much longer.
* ``tmo_expand.sv:157`` (seed 2), ``enough5`` stuck at 1. The expand was short
  of columns only at frame starts, where level 4 was never ready before level
  5. This argument is the weakest: no input was found that makes level 5 the
  limit, and none was proved impossible.

Not run here: the gate-level runs of the testbench.
