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

Five mutants survived. Each is to get a better test.

* ``tmo_reduce.sv:215``, bit 6 of the stage 4 row address stuck at 1. This
  moves every stage 4 word by 64 addresses into a range that no other stage
  uses, so reads and writes stay consistent. No output can show it.
* ``tmo_reduce.sv:107`` and ``:156``, the reset of ``end_pending`` and
  ``hs_odd`` of reduce stage 3 removed. A core reset during the flush of
  stage 3 in vertical blanking would be needed to show them.
* ``tmo_pyramid.sv:303``, the binning read granted beside a binning write.
* ``tmo_sram_256x32.sv:23``, the read data gate of ``u_st2``.

Not run here: coverage (required from RTL freeze on) and the gate-level runs.
