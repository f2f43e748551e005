.. ---------------------------------------------------------------------------
.. r22_range_patch_timing.rst : runs 29 to 31, timing of the range patch
.. ---------------------------------------------------------------------------

############################################
Run record 22: timing of the range patch
############################################

Run record 21 left release 1.2 with setup missed by 3.205 ns at
ss_100C_1v60 on rev A and by 7.302 ns on rev B, and with slew and
capacitance misses at ss. This record covers the second mapping of the
patch onto the spares, made at commits ab76e52 to d6d393b, and its
sign-off. The RTL patch, the cells' kinds and the checks of run record 21
are unchanged unless stated.

Result: rev A's setup miss at ss fell from 3.205 to 0.646 ns and its slew
and capacitance misses from 93 and 23 pins to 40 and 12, with tt and ff
met. Rev B's miss fell from 7.302 to 6.547 ns. Both stay open, so release
1.2 is still not signed off. ``make signoff`` on a clean clone of d6d393b
(run 30) gave SIGNOFF OPEN for both revisions, with every other check
passing.

Cause
=====

Every path that missed in run 25 started at the active setting's spare flop
by the decoder, about 1 mm west of the output stage, and crossed two spare
buffers, the beat's setting mux and a channel window on its way to the skid
entry or the port register::

    spare_g026_sdfrtp_0/Q    103.5 fF   1.629 ns    5.347
    spare_g042_buf_0/X       133.6 fF   1.338 ns    6.685
    spare_g061_buf_0/X        54.8 fF   0.862 ns    7.547
    spare_g067_mux2_0/X      132.8 fF   1.709 ns    9.256
    ...
    u_output.m_axis_tdata[20]$_DFFE_PN0P_/D        15.505   slack -3.205

The setting changes only at the start of a frame, some 24 cycles before the
output stage reads it, so this is not a one-cycle path. With the setting
taken out, the data paths from the lane registers through a far window and
back still missed by up to 2.72 ns. There the lane registers and the NAND
gates that stood in for inverters drove nets of 100 to 180 fF, because the
input inverters had been placed at 30% of the way to the window.

Changes
=======

Each change was judged on ``signoff run --only slack,electrical`` (with
``clocks`` from trial 8) of a scratch stage, ``8_try``, built by the same
script.

1. The paths from the active setting into the output stage get two cycles
   for setup (``constraints/seabreeze_tmo_range.sdc``, specification,
   section 8.3). A checker bound into the patched output stage asserts in
   all 12 bench runs that the setting never changes at the edge before the
   stage takes a frame's first beat (``make eco-setting-check``). In the
   ``full_range`` run the fewest cycles between a change and such a beat
   were 24; the other eleven runs never change the setting. A run that
   flips the setting at that edge fails it (``make eco-setting-check-bad``).
2. The spare flops are chosen for both revisions, since rev B must keep rev
   A's register names. The shadow and active setting take group 19, 133 um
   from rev A's decoder and 301 um from rev B's, and within 11 um and 6 um
   of a core clock leaf's pin. The lanes' setting takes group 67, 158 um
   and 255 um from the middle of lane 0 and the output stage, on a leaf pin
   61 um and 18 um away. Run 25's flops lay 780 to 880 um from rev B's
   decoder. The leaf is the one with the nearest pin, since the new branch
   starts there. The decoder's two muxes sit beside the flops.
3. The windows are chosen for the shortest longest way, from a lane's
   registers through the window to the loads of the changed bits, over all
   720 orders of the six channels, on Manhattan distance.
4. A far window's input inverters are taken within 160 um of the lane
   register, bits 9 to 2 first and the farthest window first, and a NAND
   standing in for an inverter counts as 200 um further away.
5. A repeater pass estimates each changed net at 0.32 fF/um of half
   perimeter and 3 fF a pin, the upper tenth of sign-off's extraction of run
   25, and splits each net above two thirds of its driver's limit with a
   free spare buffer, or a group's two inverters, that lies on the way to
   the loads it takes. A net of the design is judged on the load that the
   patch adds to release 1.1's.
6. Rev B takes rev A's choice of the channels whose bits cross on
   inverters, so that its netlist equals rev A's apart from buffering, and
   its window search keeps the other channels near their lane.

Trials (run 29)
===============

The figures are setup slack and the pins over the slew and capacitance
limits at ss_100C_1v60 and tt_025C_1v80. Every trial met both at
ff_n40C_1v95 on rev A.

======================================= ========= ======== ============ ==========
Trial                                   Setup ss  Setup tt Slew, cap ss Slew, cap
                                                                        tt
======================================= ========= ======== ============ ==========
Run 25, rev A                           -3.205    +2.743   93, 23       0, 1
A1 changes 1 and 2 (group 27), inputs   -3.502    +2.731   55, 17       0, 0
at the register, repeaters anywhere
A2 changes 3 and 4 on the way,          -1.361    +2.734   46, 11       0, 0
repeaters on the way
A3 input inverters within 160 um        -1.090    +2.743   50, 13       0, 0
A4 repeaters judged on the added load   -0.976    +2.739   52, 15       0, 0
A5 NAND for an inverter penalised       -1.165    +2.740   40, 12       0, 0
A6 every channel on inverters           -7.514    +0.677   265, 73      144, 38
A8 flops in groups 19 and 67 (final)    -0.646    +2.740   40, 12       0, 0
A10 the idle inverter by the valid      -1.211    +2.735   34, 10       0, 0
register, not kept
Run 27, rev B                           -7.302    +0.836   174, 41      43, 10
B5 its own far channels                 -4.850    +2.145   126, 35      22, 7
B7 rev A's far channels                 -7.225    +0.989   128, 39      45, 12
B8 near channels kept near              -6.723    +1.480   157, 42      15, 5
B9 flops in groups 19 and 67 (final)    -6.547    +1.744   152, 41      15, 5
======================================= ========= ======== ============ ==========

A5 was kept over A4 for its fewer electrical misses. A6 took the inverters
of the near lane groups for channels that did not need them. B5 failed the
``frozen`` logic check against rev A's trial, on the 18 port and skid
registers of the three channels whose bits crossed on inverters in one
revision and not in the other. B7 and later pass it. A10 put the idle flag's
inverter by ``u_lane0.valid_q[20]``, which lies 400 um west of lane 0, and
lost 0.57 ns on the nets that followed it.

The clean clone of efd2fab (group 27, A5 and B8) stopped the trials: ``make
signoff`` failed rev A's ``clocks`` check, with a clock pin slew of 201 ps
at tt (150 ps allowed) on ``spare_g027_sdfrtp_1/CLK`` and 21 pins of that
leaf over, since group 27 lies 118 um from the nearest leaf pin. The run was
stopped there. The landing test on a clean clone of the same commit passed
(``44 passed, 0 failed`` in 69 minutes), the placement checks of release
1.1's layout with the new constraints file among them.

Where the patch lands
=====================

Rev A takes 183 spares: 3 flops, the 166 gates of run record 21 and 14
repeater cells (8 buffers and 3 pairs of inverters), in 23 groups. Rev B
takes 179 in 22 groups: 3 flops, 166 gates and 10 repeater cells (8
buffers and 1 pair). The windows are
listed below, with the distance of the window's centre from the lane's
registers; far windows take their bits through inverters.

======== ============ ======== ===== ============ ======== =====
Channel  Rev A groups A (um)   Far   Rev B groups B (um)   Far
======== ============ ======== ===== ============ ======== =====
0        60, 58, 48   447.1    yes   52, 46, 47   370.0    yes
1        59, 57, 50   340.4    yes   39, 28, 36   558.5    yes
2        66, 62, 61   98.0     no    49, 48, 44   173.0    no
3        80, 81, 79   71.2     no    65, 60, 61   224.3    no
4        71, 70, 67   387.0    yes   57, 54, 53   387.4    yes
5        76, 78, 74   210.6    no    70, 67, 66   54.5     no
======== ============ ======== ===== ============ ======== =====

Near rev A's lane 0 the patch now uses every logic spare of groups 61, 62,
66, 67, 70, 71 and 74 except five XORs and one OR-AND-invert, and 14 of the
30 bits that cross to far windows still start on a NAND standing in for an
inverter or on an inverter more than 160 um from the lane register. That is
the remaining cause of the misses below.

Sign-off on a clean clone (run 30)
==================================

``make signoff`` on a clean clone of commit d6d393b took 89 minutes and
ended ``28 passed, 0 failed``. It rebuilt release 1.1's layouts from the
sources, checked them against the hand-off manifests, built both patches,
and ran both sign-off configurations with ``--record``, which wrote
``runs/signoff.csv``::

    SIGNOFF OPEN seabreeze_tmo (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN seabreeze_tmo_revb (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

The patched netlists are those of trials A8 and B9, byte for byte. The own
checks passed: the setting checker on all 12 bench runs, the range mutants,
latency and four-state checks on the patched RTL, the equivalence of rev
A's routed netlist with the patched RTL, the reset release test, the scan
shift on both revisions (chains 0 and 6 now hold 1,524 registers each),
spare coverage, the pin comparison, and the ``frozen`` logic check of rev
B's netlist against rev A's. The landing test on a clean clone of the same
commit gave ``44 passed, 0 failed`` in 68 minutes.

================================= ================ ================ ================
Figure                            Rev A, run 25    Rev A, run 30    Rev B, run 30
================================= ================ ================ ================
Setup at ss, func                 -3.205 ns        -0.646 ns        -6.547 ns
Endpoints missing at ss           37               9                37
Setup at tt, func                 +2.743 ns        +2.740 ns        +1.744 ns
Setup at ff, func                 +3.705 ns        +3.666 ns        +3.632 ns
Hold at ff                        +0.105 ns        +0.105 ns        +0.093 ns
Slew and capacitance at ss        93 and 23        40 and 12        152 and 41
Slew and capacitance at tt        0 and 1          0 and 0          15 and 5
Slew and capacitance at ff        0 and 0          0 and 0          3 and 1
Clock latency at ss               3.534 ns         3.533 ns         3.950 ns
Clock pin slew at tt              --               149.5 ps         118.7 ps
Static IR drop, worst rail        0.46%            0.46%            0.51%
Power at tt, workload             189.0 mW         189.0 mW         190.7 mW
Cells added, removed, moved       0, 0, 0          0, 0, 0          0, 0, 0
Cells resized                     0                0                0
Nets rerouted                     1,180            1,205            1,854
DRC, LVS                          clean            clean            clean
================================= ================ ================ ================

The release 1.1 latencies are 3.531 ns (rev A) and 3.945 ns (rev B), so
the patch adds 2 ps and 5 ps, and rev B stays 0.42 ns above rev A (review
case R4-3). Rev A's clock pin slew of 149.5 ps is 0.5 ps inside its limit,
on the lanes' setting flop, whose leaf pin lies 61 um away. The router
routed 339 changed nets on rev A and moved 866 others by a track or so.

The worst path of rev A starts on a lane register whose bit crosses to
channel 1's window on a NAND standing in for an inverter::

    u_lane0.out_pixel[12]$_DFF_P_/Q   75.7 fF   1.472 ns    5.255
    spare_g062_nand2_1/Y             102.2 fF   1.790 ns    7.044
    spare_g050_o21ai_0/Y               6.7 fF   0.896 ns    7.940
    spare_g050_nand2_1/Y              48.6 fF   0.844 ns    8.783
    spare_g059_nor2_1/Y                3.2 fF   0.403 ns    9.186
    spare_g059_a21oi_0/Y               3.9 fF   0.155 ns    9.342
    spare_g059_nor2_0/Y                3.2 fF   0.249 ns    9.590
    spare_g059_buf_0/X                87.0 fF   0.721 ns   10.311
    spare_g059_xor2_0/X                9.5 fF   0.597 ns   10.908
    spare_g059_inv_0/Y               113.0 fF   0.601 ns   11.508
    u_output._201_/X                   3.1 fF   0.601 ns   12.109
    u_output._202_/X                   2.1 fF   0.504 ns   12.613
    u_output.m_axis_tdata[12]$_DFFE_PN0P_/D              slack -0.646

From the inverters on the same path (0.60 ns at 113 fF), an x2 inverter in
place of the NAND would take about 1 ns off it; no run tried that, since no
inverter within reach of the lane register was left. Rev B's worst path has the same shape, with a NAND driving
288 fF to a window 559 um from lane 0.

Not checked
===========

``signoff run --release`` was not run, and no hand-off package of release
1.2 was made, since release 1.2 is not signed off. A patch that closes
timing on these spares was not found; mappings that spread a channel over
more, nearer groups were estimated from the group positions alone (the six
far half-compares would lie 516 to 884 um away, Manhattan) and not built.
