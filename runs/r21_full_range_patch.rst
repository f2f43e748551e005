.. ---------------------------------------------------------------------------
.. r21_full_range_patch.rst : runs 24 to 27, release 1.2 on the spares
.. ---------------------------------------------------------------------------

########################################################
Run record 21: the range limit on the spare cells
########################################################

Release 1.2 adds the ``FULL_RANGE`` field (specification, section 8.3) as a
metal-only change on release 1.1's databases. The RTL, model and testbench
change is ``eco/full_range.patch``, applied by ``make eco-src`` to a copy,
and the layout change is the stage ``8_patch`` (``eco/full_range.tcl``),
which starts from each revision's ``7_eco`` after checking its SHA-256
against release 1.1's hand-off manifest. These runs were made at commits
4cee20a to ccf6c5d and on the working tree that followed them; the trials
of run 24 ran on layouts that are not kept.

Result: the patch is in both revisions with no cell added, removed, moved or
resized, it is proved equal to the patched RTL, and every sign-off check but
slack and electrical passes on rev A. Those two miss at ss_100C_1v60 because
the spares near the output stage cannot hold the patch with short enough
nets, and release 1.2 is not signed off. They stand in ``signoff/pending``
with their figures.

The patch
=========

The limit is applied to the lanes' beat ahead of the skid entry and the
port register, so that ``m_axis_tready``, which arrives with 0.44 ns of
slack at those registers (release 1.1, ss), reaches no new gate. A first
form on the port register's data input would have put five gate levels
after ``m_axis_tready``. The setting is held in three registers: the
shadow and active copies in the decoder, and the lanes' copy in the output
stage, loaded with each beat that leaves the lanes.

The patch takes the cells listed below in each revision (the stage's report,
``results/8_patch_report.txt``). Three-input gates with a tied input stand
in for 25 NAND and NOR gates, and NANDs with joined inputs for 9 inverters
in rev A (8 in rev B). Thirteen tie cells drive a new tie-high net for the
three-input gates used as NOR.

========================= ====== ====== =====================================
Spare cell                Rev A  Rev B  Used as
========================= ====== ====== =====================================
``nand2_1``                   33     32  compare, and inverters
``nor2_1``                    36     36  compare, limit
``a21oi_1``                   18     18  end of the compare, NAND and NOR
``o21ai_1``                   13     13  NAND and NOR
``inv_2``                     31     32  bits to and from far windows
``mux2_1``                    16     16  limited bits 1 and 0, setting
``xor2_1``                     6      6  limited bit 2
``buf_2``                     13     13  selects, setting, long nets
``sdfrtp_1``                   3      3  shadow, active and lanes' setting
Total                        169    169  in 21 groups
========================= ====== ====== =====================================

The estimate of 100 to 150 two-input gates and 2 to 4 flops held for the
logic: 84 two-input gates, 6 AND-OR-inverts, 18 muxes and XORs and 10
cells for the setting, with 3 flops. The other 48 cells are inverters and
buffers that drive the nets between the spares and the lanes.

The spare flops take their clock from the nearest leaf of the core clock
tree that clocks a register of the core chains, and join the chain in front
of a register on that leaf: ``u_decoder.armed_q`` and
``u_decoder.shadow_height_q[3]`` (chain 1) and ``u_output.skid_q[0]``
(chain 6). Chains 1 and 6 grow by two and one registers, and the scan shift
simulation passes on both revisions with the new lengths (1,525 and 1,524).
Rev B takes the same three spare flops, so that the registers keep their
names, and joins them in front of the same registers; its gates are its own
nearest spares.

Where the patch lands
=====================

Each channel's compare and output gates lie in a window of three
neighbouring groups, chosen by the stage. Windows more than 250 um from
their lane take all ten bits through spare inverters near the registers and
send the three limited bits back through spare inverters. The windows of
the final patch are listed below.

======== ===================== ============== ===================== ==============
Channel  Rev A groups          A from lane    Rev B groups          B from lane
======== ===================== ============== ===================== ==============
0        66, 67, 70            18.5 um        49, 53, 54            43.9 um
1        50, 57, 59            340.4 um       39, 44, 46            335.1 um
2        48, 58, 60            470.6 um       36, 45, 47            595.0 um
3        79, 80, 81            71.2 um        65, 67, 70            57.0 um
4        74, 76, 78            210.0 um       60, 61, 66            222.7 um
5        61, 62, 71            484.7 um       48, 52, 57            507.2 um
======== ===================== ============== ===================== ==============

Before the patch was written, nine groups of rev A lay within 150 um of the
lanes' output registers (six by lane 0, three by lane 1), with 99 gates in
all and 54 NAND, NOR or three-input gates, and twelve lay within 200 um,
with 72 such gates, against the 91 that the compare needs. Three windows
therefore lie 340 to 485 um away. This is a finding on the spare plan,
recorded in the specification, section 14.3.

The active setting is loaded with the start of frame read, not with the
frame announce that loads the decoder's other fields, so the announce net
that ends rev A's worst path of release 1.1 (``u_pyramid.u_reduce2.out_valid``
to ``u_decoder.cfg_height``) gets no new load.

After the patch the spare coverage check passes on both revisions with
the free spares as before. The patch leaves 62 of the 83 groups with a free
spare of every kind. Measured against those, as the check reports without
failing, the regions below lose their reach of 150 um; the other four
regions of each revision keep it.

============ ========== ======================= ======================
Revision     Region     Cells beyond 150 um     Farthest
============ ========== ======================= ======================
Rev A        east upper all 5,292               923.5 um
Rev A        centre     4,191 of 18,089         295.8 um
             upper
Rev B        east upper all 5,227               978.3 um
Rev B        centre     14,841 of 17,879        631.0 um
             upper
============ ========== ======================= ======================

Trials (run 24)
===============

The way the gates were given to spares was judged on ``signoff run
--only slack,electrical`` after each change. The figures below are those
runs' at ss_100C_1v60, on rev A.

====================================== ========= ============= ============== =========
Trial                                  Setup ss  Setup tt      Slew, cap pins Cells
====================================== ========= ============= ============== =========
1 nearest spare to each channel        -11.917   -1.072        251, 77        127
2 windows along the lanes, 3 groups    -13.039   -2.129        264, 59        121
3 output gates by their loads, far     -13.322   -1.839        64, 21         151
  windows fed by inverters
4 windows of a row, shared groups      -10.339   -0.318        88, 29         143
5 windows of three whole groups        -6.657    met           80, 21         151
6 whole channel in its window          -8.025    met           110, 28        160
7 setting gates off the row            -8.157    met           129, 27        160
8 windows grown from the nearest       -5.352    met           64, 24         157
  group, selects buffered
9 compare halves in a group each       -3.382    met           67, 15         169
10 inverters placed on the way to      -3.205    +2.743        93, 23         169
   far windows (final)
====================================== ========= ============= ============== =========

Every trial leaves the same cause: the weak spare outputs at the far
windows and the lane registers that feed them drive nets of 100 to 250 fF
at ss, against limits of 45 to 115 fF. The final trial meets the limits at
ff and all but one capacitance at tt.

Sign-off of rev A (run 25)
==========================

``signoff run signoff/seabreeze_tmo.toml`` on the final patch took 30
minutes: 28 checks passed, ``slack`` and ``electrical`` are open (listed in
``signoff/pending``) and ``record`` failed on the figures that the patch
moved, which a recording run of those checks then renewed. The figures
that matter for the ECO are below, with release 1.1's (run 20).

================================= ================ ================
Figure                            Release 1.1      Release 1.2
================================= ================ ================
Setup at ss, func                 +0.099 ns        -3.205 ns
Setup at tt, func                 --               +2.743 ns
Hold at ff                        +0.104 ns        +0.105 ns
Clock latency at ss               3.531 ns         3.534 ns
Clock skew at ss                  0.298 ns         0.294 ns
Static IR drop, worst rail        0.45%            0.46%
Power at tt, workload             188.4 mW         189.0 mW
Cells added, removed, moved       --               0, 0, 0
Cells resized                     --               0
Nets rerouted                     --               1,180
DRC, LVS                          clean            clean
================================= ================ ================

``frozen`` compares the final layout with release 1.1's ``7_eco``: the same
cells in the same places, fill and taps included, the same pins and
outline, and no change on via4 and met5 (the power grid). ``equiv`` proves
the routed netlist equal to the synthesis of the patched RTL, and ``rtl``
matches it to the patched RTL, with the same 1,058 points left to random
cycles as in release 1.1. The project's equivalence checker also proves the
routed netlist equal to the patched RTL (``make eco-equiv``).

The patch touched 316 nets, which were routed again. The router moved
another 864 nets by a track or so to make way, among them branches of the
lanes' clock trees; holding them dont_touch had no effect. Routing of the
changed nets alone was therefore not met. The clock latency moved by 3 ps.
Compared layer by layer in the two DEFs, the nets whose wires changed and
the wire that they gained are listed below; via4 and met5 are unchanged.

======== ============== ================ ============== ================
Layer    Rev A nets     Rev A wire um    Rev B nets     Rev B wire um
======== ============== ================ ============== ================
met1     959            +10,954          1,491          +13,138
met2     944            +8,492           1,408          +16,735
met3     537            +17,085          885            +20,411
met4     304            +8,790           564            +17,339
======== ============== ================ ============== ================

The worst paths that end on the patch are listed below, from sign-off's
timing (setup at ss) and from the project's own timing of the same
databases with sign-off's parasitics and 5% OCV (ff).

========================== ============================== ========= =========
Check                      Path                           Rev A     Rev B
========================== ============================== ========= =========
Setup at ss_100C_1v60      active setting's spare flop    -3.205    -7.302
                           to ``m_axis_tdata[20]``
Setup at ff_n40C_1v95      lanes to the port register     +3.705    +3.954
Hold at ff_n40C_1v95       into the port register and     +0.226    +0.243
                           the skid entry
========================== ============================== ========= =========

Rev B (runs 26 and 27)
======================

Rev B's stage routed its 316 nets in under three minutes with no violation.
``signoff/seabreeze_tmo_revb_netlist.toml`` (``make revb-netlist``) holds
rev B's patched netlist to rev A's with the ``frozen`` logic check and
passed, with the gates on different spares in the two revisions and the
registers on the same. The pin comparison of the two patched layouts
passes, and the scan shift simulation passes on rev B's chains.

``signoff run signoff/seabreeze_tmo_revb.toml --record`` took 33 minutes:
28 checks passed, ``slack`` and ``electrical`` failed, and they now stand in
``signoff/pending``. Rev B's windows lie up to 595 um from their lane, and
the two decoder flops, which are rev A's so that the registers keep their
names, lie 780 to 880 um from rev B's decoder; the active setting's flop
drives 354 fF against its 115 fF limit.

================================= ================ ================
Figure                            Release 1.1      Release 1.2
================================= ================ ================
Setup at ss, func                 +0.288 ns        -7.302 ns
Setup at tt, func                 --               +0.836 ns
Hold at ff                        +0.094 ns        +0.093 ns
Slew and capacitance at ss        met              174 and 41 over
Clock latency at ss               3.945 ns         3.952 ns
Static IR drop, worst rail        0.51%            0.51%
Power at tt, workload             190.0 mW         190.6 mW
Cells added, removed, moved       --               0, 0, 0
Cells resized                     --               0
Nets rerouted                     --               1,846
DRC, LVS                          clean            clean
================================= ================ ================

The patch lengthens neither tree by more than 7 ps: rev A's clock latency
is 3.534 ns against 3.531 ns, and rev B's 3.952 ns against 3.945 ns, so rev
B stays 0.42 ns above rev A (review case R4-3).

Clean clone (run 28)
====================

``make signoff`` on a clean clone of commit 66d2906 took 86 minutes on 15
cores, beside a CI run of the landing test on another clone. It rebuilt
release 1.1's layouts, both patches and the patched sources, and ended
``27 passed, 0 failed``, with these verdicts::

    SIGNOFF OPEN seabreeze_tmo (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN seabreeze_tmo_revb (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

The ``lock`` check has no locked limits beside a clone to compare with, and
``record`` is not applicable in a recording run; both passed in the work
area. The patched DEF, database and GDS of rev A and the DEF of rev B are
byte for byte those of runs 25 and 27, and rev B's release 1.1 database
equals its manifest. The figures equal those above, and ``runs/signoff.csv``
holds this run's. The landing test on a clean clone of commit 45431e0 gave
``42 passed, 0 failed`` in 62 minutes, rev B's patch stage included.

Not checked
===========

The early release of the core reset (run record 20) is unchanged by the
patch. ``signoff run --release`` was not run, and no hand-off package of
release 1.2 was made, since release 1.2 is not signed off.
