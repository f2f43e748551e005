.. ---------------------------------------------------------------------------
.. r18_release_1_1.rst : sign-off of both revisions with spares, release 1.1
.. ---------------------------------------------------------------------------

################################################
Runs 18 to 21: sign-off with spares, release 1.1
################################################

Run 18 is the whole sign-off of rev A's layout of run 16
(``signoff/seabreeze_tmo.toml``, ``--record``). Run 19 is the whole
sign-off of rev B's first layout with spares (commit 9afb0ed), which passed
but was replaced once its clock tree was found at fault (section "Clock
trees"). Run 20 is ``make signoff`` on a clean clone of commit 2be5327, which
rebuilt both revisions from the sources and ran the whole sign-off of each
with ``--record`` and every own check. Run 21 is ``make release``,
``signoff run --release`` on both configurations, in the same clone.

Results
=======

Runs 18 and 19 gave SIGNOFF PASS with 29 and 30 checks. Run 20 gave::

   SIGNOFF PASS seabreeze_tmo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seabreeze_tmo_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   20 passed, 0 failed

The ``lock`` check is not applicable in the clone, which has no copy of the
specification's locked limits beside it, so it compared nothing there; it
passed in runs 18 and 19 in the work area, on the same limits file. Rev A's final DEF,
netlist and GDS of run 20 are byte for byte those of run 16, so runs 18 and
20 signed off the same rev A layout, with the same figures. The figures
below come from the ``figures`` of each run's report, with those of release
1.0 (runs 13 and 14) beside them.

.. table:: Release 1.0 and 1.1

   ==============================  =============  =============  =============  =============  =============
   Figure                          Rev A, run 13  Rev A, 18, 20  Rev B, run 14  Rev B, run 19  Rev B, run 20
   ==============================  =============  =============  =============  =============  =============
   Setup at ss, func (ns)          +0.358         +0.099         +0.210         +0.389         +0.288
   Hold at ff (ns)                 +0.082         +0.104         +0.098         +0.100         +0.094
   Recovery at ss, shift (ns)      +14.708        +16.059        +14.892        +14.879        +15.366
   Clock latency at ss (ns)        3.630          3.531          5.130          3.657          3.945
   Clock skew at ss (ns)           0.248          0.298          0.314          0.267          0.291
   Static IR drop, worst rail      0.46%          0.45%          0.51%          0.52%          0.51%
   Power at tt, workload (mW)      189.2          188.4          191.3          190.0          190.0
   Cell area (um2)                 679,059        680,124        689,452        690,157        689,125
   Placed cells                    55,013         55,964         55,824         56,439         55,517
   Wire length (mm)                2,898          2,884          2,861          2,825          2,853
   Die area (um2)                  4,307,521      4,307,521      4,198,216      4,198,216      4,198,216
   ==============================  =============  =============  =============  =============  =============

Rev A lost 0.26 ns of setup slack against release 1.0, and rev B gained
0.08 ns. Neither follows from the spare cells alone: the spares change the
cells that repair and legalization see after global placement, and the
worst paths that result are other paths than in release 1.0, as the next
section shows.

Worst paths
===========

The paths below were read from each run's ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` with ``flow/worst_paths.py``, rev A's from run 18 and rev B's from run 20. Each entry gives the slack,
the start and end, and the stage that takes the most delay. In the shift
mode the worst checks are the recovery checks of the asynchronous resets.

.. list-table:: Rev A (run 18), three worst paths in each mode
   :header-rows: 1
   :widths: 14 10 46 30

   * - Check
     - Slack (ns)
     - Start and end
     - Largest stage
   * - setup, func, ss
     - +0.099
     - ``u_pyramid.u_reduce2.out_valid`` to ``u_decoder.cfg_height[1]``
     - 0.974 ns, an ``or2b_4`` driving 123 fF
   * - setup, func, ss
     - +0.102
     - same start, ``u_decoder.cfg_height[3]``
     - same
   * - setup, func, ss
     - +0.104
     - same start, ``u_decoder.cfg_height[9]``
     - same
   * - recovery, shift, ss
     - +16.059
     - ``core_rst_n`` to the reset pin of ``u_pyramid.u_reduce4.end_odd``
     - 0.843 ns, a ``bufbuf_16`` of the reset tree
   * - recovery, shift, ss
     - +16.104
     - same start, ``u_reduce4.end_pending``
     - same
   * - recovery, shift, ss
     - +16.108
     - same start, ``u_reduce4.next_column[9]``
     - same
   * - hold, ff
     - +0.104
     - ``u_pyramid.u_lb6.rdata[21]`` to ``u_reduce3.history[0][12]`` (scan data pin)
     - 0.200 ns, the launching flop
   * - hold, ff
     - +0.105
     - ``s_axis_tuser[1]`` to ``u_input_fifo.beat1_q[73]``
     - 0.131 ns, a hold delay cell
   * - hold, ff
     - +0.105
     - ``s_axis_tdata[22]`` to ``u_input_fifo.beat1_q[22]``
     - 0.142 ns, a hold delay cell

.. list-table:: Rev B (run 20), three worst paths in each mode
   :header-rows: 1
   :widths: 14 10 46 30

   * - Check
     - Slack (ns)
     - Start and end
     - Largest stage
   * - setup, func, ss
     - +0.288
     - ``u_pyramid.u_reduce5.tree_high`` to ``u_pyramid.u_lb4.u_macro/din0[18]``
     - 0.736 ns, the launching ``sdfrtp_1``
   * - setup, func, ss
     - +0.299
     - ``u_pyramid.u_reduce4.u_queue.count[0]`` to a data pin of ``u_lb4``
     - 0.922 ns, the launching ``sdfrtp_2``
   * - setup, func, ss
     - +0.422
     - ``u_decoder.pix_data[27]`` to ``u_luma.red_blue_q[0][16]``
     - 1.001 ns, the launching ``sedfxtp_1``
   * - recovery, shift, ss
     - +15.366
     - ``core_rst_n`` to the reset pin of ``u_lane1.valid_q[12]``
     - 0.732 ns, a ``buf_12`` of the reset tree
   * - recovery, shift, ss
     - +15.366
     - same start, ``u_lane1.valid_q[13]``
     - same
   * - recovery, shift, ss
     - +15.369
     - same start, ``u_lane1.valid_q[10]``
     - same
   * - hold, ff
     - +0.094
     - ``u_adapt.u_st0.rdata[1]`` to ``u_lane0.color_q[15][35]``
     - 0.230 ns, the launching flop
   * - hold, ff
     - +0.099
     - ``s_axis_tdata[1]`` to ``u_input_fifo.beat1_q[1]``
     - 0.164 ns, a hold delay cell
   * - hold, ff
     - +0.099
     - ``s_axis_tuser[0]`` to ``u_input_fifo.beat1_q[72]``
     - 0.159 ns, a hold delay cell

Rev A's worst setup path is the frame-end condition that loads the
decoder's pending configuration. It starts at the output valid flag of the
second reduce stage, crosses from the pyramid logic in the centre to the
decoder at the west mouth of C1 through nine repair buffers (3.3 ns of its
8.1 ns data path), and ends on a scan flop with 0.686 ns of setup time. The
launching flop sits behind ``u_reduce2``'s clock gate and is clocked at 3.68
ns, the capturing flop at 3.34 ns, so 0.34 ns of skew works against the
path. The next step is to delay the clock of the decoder's configuration
registers by about 0.3 ns with a buffer on their leaf net after the tree,
where their hold slack allows it, or to place the decoder's frame-end logic
beside the pyramid control.

Rev B's worst setup paths end at the write data pins of ``u_lb4`` in the
west column. They start at the tree select flag of the fifth reduce stage
and at the queue count of the fourth, pass 30 stages of select and
write-data logic in the centre, and reach the macro through four repair
cells, the last 1.8 ns of the path, with 200 fF on one of them. The
launching flop sits behind ``u_reduce5``'s clock gate and is clocked at
4.17 ns, the SRAM at 3.68 ns, so 0.49 ns of skew works against the path.
Balancing the gated branches of the pyramid against the SRAM clock pins
would gain most of that, and placing the write-data mux of group B nearer
the west column would shorten the last stretch. In run 19, on another
placement of the same netlist, the worst path was the horizontal five-tap
sum of the fourth reduce stage (+0.389 ns), three full adders in a row
limited by logic rather than wire.

The worst recovery paths of the shift mode run from ``core_rst_n`` through
the reset tree and have 14.9 to 16.1 ns of slack at the 40 ns shift period,
which needs no work. Hold is at +0.09 to +0.10 ns in both revisions because the flow
repairs hold to a margin of 0.10 ns. The read data registers beside each
SRAM feed the next flop of their scan chain directly, and the input stream
registers take hold delay cells. A larger hold margin would cost more delay
cells and is not needed.

Clock trees
===========

Release 1.0's rev B tree was 1.5 ns longer than rev A's at ss (5.13 against
3.63 ns). Run 19, built before the fix below, had 3.66 ns against rev A's
3.53 ns. The cause was read from the tree reports of both builds and from
trials on run 14's placement, which replayed run 14 byte for byte before
anything was changed.

Release 1.0's rev B tree was not lengthened by its outline. ``core_clk``
enters at the same place in both revisions (702.6, 1979.9 um), and its root
wire runs straight down the west gap on met4 to the root buffer at the foot
of ``u_lb0`` (y 1542.2 um). The gap is 20.24 um wide in rev B against
47.38 um in rev A, and the root wire is 39 um shorter in rev B. The first
branch is reached 0.13 ns later in rev B, so 1.37 ns of the 1.50 ns accrue
below it.

Rev B's tree of run 14 is built of ``clkbuf`` cells alone, with 13 to 16
cells from the port to a register, where rev A's mixes ``buf``, ``inv``,
``clkbuf`` and ``clkinv`` cells in 11 to 15. The router's log states that
it kept the tree to the ``clkbuf`` family, at an estimated 25% more latency
(``tools/excerpts/revb_clock_tree.txt``). It took that choice on the clock
network that rev B's floorplan script hands it. The script removes rev A's
tree buffers and reconnects their loads upwards, but leaves rev A's 54
antenna diodes and rev A's repaired clock gates in the netlist. Two of the
diodes end on ``core_clk`` itself (``ANTENNA_2`` from rev A's root net,
``ANTENNA_22`` from ``clknet_4_3__f_core_clk``), so the tree has 10,671
sinks against 10,669, and the 35 gates are ``sdlclkp_4`` (34) and
``sdlclkp_2`` (1) where rev A's tree was built on 35 ``sdlclkp_1``. This is
a fault of the rev B build.

Arrivals below were read at ss on an extraction made as sign-off makes it
(the kit's maximum rules and cut resistances), with the functional
constraints' port driver and derates, midway between early and late. They
come out 0.09 ns under sign-off's clock latency in runs 13, 14, 18 and 19
alike. The trees of runs 13 and 14 are compared below with rev B's tree
built on run 14's placement after the fix that follows.

==================================  ===============  ===============  ===============
Figure                              Rev A (run 13)   Rev B (run 14)   Rev B, fix
==================================  ===============  ===============  ===============
Sinks of ``core_clk``               10,669           10,671           10,669
Tree buffers, leaf buffers          1,596, 1,292     912, 686         1,134, 854
Cells from port to register         11 to 15         13 to 16         13 to 16
Cell families                       four             ``clkbuf``       five
Router's latency estimate           3.16 to 3.22 ns  4.57 to 4.68 ns  3.10 to 3.16 ns
Root wire (on met4)                 488.5 (437.3)    449.2 (435.4)    445.7 (435.4)
Root wire across x                  695.8 to 724.9   695.8 to 702.6   698.0 to 702.6
First branch                        1.14 ns          1.27 ns          1.12 ns
Clock gates (19), mean              2.584 ns         3.615 ns         2.469 ns
Registers (10,658), mean            3.540 ns         5.035 ns         3.447 ns
Registers, least and most           3.460, 3.708 ns  4.912, 5.225 ns  3.359, 3.592 ns
SRAM ``clk0`` (11), mean            3.612 ns         5.090 ns         3.499 ns
Registers against rev A             0                +1.495 ns        -0.093 ns
``s_axis_aclk`` estimate            1.57 to 1.59 ns  2.13 to 2.23 ns  1.54 to 1.57 ns
Setup slack at ss, before the ECO   +0.36 ns         +0.21 ns         +0.18 ns
Hold slack at ff, before the ECO    +0.08 ns         +0.10 ns         +0.08 ns
Sign-off clock latency              3.63 ns          5.13 ns          not run
==================================  ===============  ===============  ===============

Root wire lengths are in um. Rev A's four cell families are ``buf``,
``inv``, ``clkbuf`` and ``clkinv``, and the fixed tree adds ``bufbuf``. All
three trees had the same bounds, 0.20 ns of skew and 0.15 ns of slew. The rev B runs replayed run 14 from its
placement on 4 threads, which gave run 14's tree database and routed DEF
byte for byte before the fix was put in.

Trials
~~~~~~

The choice of a single family is marginal on run 14's placement. Each
change to the clock network below avoided it (router's estimate of
``core_clk``).

==========================================  =================  ============
Clock network at the tree                   Latency estimate   ``clkbuf``
                                                               only
==========================================  =================  ============
As in run 14                                4.57 to 4.68 ns    yes
The two diodes on ``core_clk`` removed      3.11 to 3.17 ns    no
Gates back to ``sdlclkp_1``                 3.25 to 3.34 ns    no
Every diode removed, gates ``sdlclkp_1``    3.10 to 3.16 ns    no
As in run 14, skew bound 0.21 ns            3.24 to 3.32 ns    no
==========================================  =================  ============

Both revisions were also placed again from release 1.0's databases with
five placement seeds, with main's present flow on 4 threads. The router's
estimates are listed below, the last two columns on the same placements.

=====  ================  ================================  ================
Seed   Rev A             Rev B as built                    Rev B, fix
=====  ================  ================================  ================
1      3.21 to 3.29 ns   3.14 to 3.21 ns                   3.27 to 3.32 ns
2      3.37 to 3.41 ns   3.86 to 4.01 ns, ``clkbuf`` only  3.41 to 3.47 ns
3      3.14 to 3.20 ns   3.85 to 3.89 ns                   3.28 to 3.34 ns
4      3.51 to 3.56 ns   3.60 to 3.63 ns                   3.84 to 3.90 ns
5      4.09 to 4.13 ns   2.97 to 3.02 ns                   3.01 to 3.09 ns
=====  ================  ================================  ================

With the fix no rev B tree was kept to one family. The tree builder still
moves by almost 1 ns with the placement, in rev A as much as in rev B, so
no change to its inputs can hold every placement of rev B to 0.3 ns of rev
A. Run 19 met that by its placement, and the fix removes the single-family
tree that run 14 took.

Fix
~~~

Rev B's floorplan script (commit 8efa774) now removes rev A's antenna
diodes with the fill and taps, and returns every clock gate to
``sdlclkp_1``, the size that synthesis wrote and rev A's tree was built on.
Routing adds the diodes that its own wires need, and repair sizes the gates
again against the new tree. The logic is kept. Rev A's flow is not changed.
In the release build the script removed 73 diodes and resized 35 gates, the
tree reached all 10,669 sinks of ``core_clk`` and was not kept to one
family, and the router's estimate was 3.47 to 3.52 ns. Sign-off read 3.945
ns for that build in run 20, against rev A's 3.531 ns. The difference of
0.41 ns is over the 0.3 ns that the review asked for. No single-family tree
is left to remove, and the trials above show the tree builder moving by
almost 1 ns with the placement in rev A as much as in rev B (run 19's rev B
came out 0.13 ns from rev A, run 20's 0.41 ns), so the remaining difference
is recorded here and not fixed. The chip's tree must be balanced for each
revision, with the latency that each revision's Liberty views give. The trials on the other placements
were made with the same clearing in the clock tree hook, which leaves the
placement as it was, so their figures are close to but not those of the
release flow.

Power and IR
============

The power check ran the workload test of the testbench on the final netlist
at tt_025C_1v80. It reported 188.4 mW for rev A (runs 18 and 20) and 190.0 mW for
rev B (run 20), and its note reads::

   note: the power of sky130_sram_2kbyte_1rw1r_32x512_8,
   sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and
   power.macro_mw state, if anything, so power and IR drop are estimates

The SRAMs take 119.5 mW of this (``macro_power_mw`` in the report). The
figure has two parts. The typical SRAM views state a fixed energy for each
edge of the port 0 clock (13.81 pJ for the 512-word macro, 9.59 pJ for the
256-word one) and a leakage, which at 106 MHz gives 2.95 mW and 2.04 mW,
31.5 mW for the eleven. The ``[power]`` table of the limits then adds 8.0
mW to each instance of both macros, 88 mW in all. The IR analysis takes its
instance powers from the same sum, so it draws 10.95 mW for each 512-word
macro and 10.04 mW for the 256-word one, 2 to 3 mW more than the 8 mW that
the specification counts. The power split below comes from the reports of
run 20.

.. table:: Power at tt_025C_1v80 on the workload

   ==============================  ==========  ==========
   Part                            Rev A       Rev B
   ==============================  ==========  ==========
   Standard cells                  68.9 mW     70.5 mW
   SRAMs, from their views         31.5 mW     31.5 mW
   SRAMs, 8 mW each added          88.0 mW     88.0 mW
   Total                           188.4 mW    190.0 mW
   Static drop, worst rail         0.45%       0.51%
   ==============================  ==========  ==========

Earlier versions of the README and the integration notes read that the
SRAMs take 119.5 mW "each counted at 8 mW", which eleven macros at 8 mW (88
mW) cannot give.

Equivalence
===========

Three checks compare the routed netlist, and they prove different things.

.. table:: Equivalence checks of the routed netlists

   ===============================  ==================================  ===============  ===================================
   Check                            Compares                            Points           Not proved
   ===============================  ==================================  ===============  ===================================
   Sign-off ``rtl``                 routed netlist with the RTL,        36,867           1,058 (rev A), 1,059 (rev B), left to 64
                                    register by register                                 random runs of 20,000 cycles
   Sign-off ``equiv``               routed netlist with the             12,046           none
                                    synthesized netlist, register by    registers and
                                    register                            the outputs
   Equivalence checker              routed netlist with the RTL at the  820              none
   (``make equiv-layout``)          outputs, SRAM inputs and clock
                                    gate inputs, registers not paired
   ===============================  ==================================  ===============  ===================================

The sign-off ``rtl`` check passed in runs 18 and 20 with this note on rev A,
and with 1,059 points on rev B in run 20::

   note: not a full proof: 1058 of 36867 compare points rest on 20000 random
   cycles (u_adapt.step_size[0], u_adapt.step_size[10],
   u_adapt.step_size[11] and 1055 more)

The unproved registers hold the results of multipliers, dividers and adder
trees and the pipelines behind them, among them all 16 bits of
``u_adapt.step_size``. The equivalence checker proved both routed netlists
equal to the RTL at the block's 68 outputs, the 647 SRAM input pins and 105
inputs of sequential cells (three for each of the 35 clock gates), with
``scan_en`` and ``scan_mode`` held at 0 (``make equiv-layout``, 24 s on rev
A's database of run 16 and 27 s on rev B's of commit 2be5327).
It does not pair registers. It proves that every power-up state of the
netlist acts as some power-up state of the RTL at those points, and its
certificate was checked. No point was left open or decided by simulation;
its verdict lines are kept in ``tools/excerpts/``. So the bits of
``u_adapt.step_size`` are proved through what they drive, since the cell
value that adds or subtracts them is written to the state SRAMs at pins
that the checker compares. Neither tool proves those 1,058 registers one by
one.

Clean-checkout sign-off
=======================

Run 20 cloned the repository at commit 2be5327 into an empty folder and ran
``make signoff`` there with an empty ``HOME``, as a new user would, on 15
cores with nothing else of its size beside it (the landing test ran in
another clone at the same time). It took 85 minutes (5,105 s) and ended
with ``20 passed, 0 failed``. Its steps and times are listed below.

.. list-table:: Steps of run 20
   :header-rows: 1
   :widths: 35 12 53

   * - Step
     - Time (s)
     - Result
   * - rev A, synthesis to GDS and ECO
     - 619
     - pass
   * - rev A, whole sign-off
     - 1657
     - SIGNOFF PASS, 28 checks
   * - own checks of rev A
     - 85
     - pass: latency, four-state, scan shift, floorplan, regions, pins, cuts, SRAM slew, spare coverage
   * - rev B, floorplan to GDS and ECO
     - 363
     - pass
   * - rev B, whole sign-off
     - 2239
     - SIGNOFF PASS, 29 checks
   * - own checks of rev B
     - 137
     - pass: floorplan, regions, pin comparison, SRAM slew, cuts, scan shift, spare coverage

The worst SRAM input slews at ss were 0.417 ns in rev A (``u_lb0``
``din0[13]``) and 0.344 ns in rev B (``u_lb7`` ``din0[25]``), under the
0.5 ns of the SRAM views. The pin comparison found no difference. Both
final DEFs and GDS files of the clone are byte for byte those of the work
area. The review of release 1.0 had reported 56 minutes for the same
command on commit e2d8303. This run rebuilt rev A in full, which the
review's run also did, and its rev B sign-off took 37 minutes against 28 for
rev A, mostly in the DRC and RTL comparison checks.

Release
=======

Run 21 is ``make release`` in the clone of run 20, right after it:
``signoff run --release`` on each configuration, which applies the release
bars, fails on any open item and compares the figures with the record that
run 20 wrote. Both passed, in 58 minutes (3,455 s)::

   SIGNOFF PASS seabreeze_tmo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seabreeze_tmo_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   2 passed, 0 failed

The ``record`` check passed with 16 of 16 items on each configuration, and
rev B's ``frozen`` check passed again against rev A's final database. The
figures of runs 20 and 21 are in ``runs/signoff.csv``, copied from the
clone.

Not checked
===========

The layout has not been simulated with cell delays at the gate level beyond
sign-off's own ``gatesim`` check. The synchronizer test of run 17 found that
the RTL can release the internal core reset for zero time when both resets
are low and the stream reset is released before the quiet flag reaches the
core. No core flop leaves reset in the RTL simulation, but a short pulse on
the reset net of the netlist was not looked for.
