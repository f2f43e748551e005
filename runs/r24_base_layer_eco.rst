.. ---------------------------------------------------------------------------
.. r24_base_layer_eco.rst : run 33, release 1.2 as an ECO in all layers
.. ---------------------------------------------------------------------------

##########################################################
Run record 24: release 1.2 as an ECO of release 1.1
##########################################################

Run records 21 to 23 left release 1.2's range limit open on release 1.1's
spares: the metal-only patch missed setup at ss_100C_1v60 by 0.646 ns on rev
A and 6.547 ns on rev B. Release 1.2 is now made as an ECO of release 1.1 in
all layers, with new cells of the library's ordinary sizes on release 1.1's
free sites (specification, section 14.4). Run 33 is the development of that
stage in the work area, at commits d272559 to 073bd0f, on both revisions,
with sign-off subsets and the project's own checks after each step. The
metal-only stage, its trials and their run records stay in the history and
rebuild at commit 28fddab.

Result: both revisions meet setup and hold at every corner with the change
in, with no release 1.1 cell moved, resized or removed and 221 and
224 cells added. The review of the changed plan found a real fault in
the range setting after a stream reset (R6-1), which the RTL now fixes.

RTL
===

The release 1.2 RTL changed twice before the stage was written, and RTL
freeze of release 1.2 is declared again at d272559.

1. A one-flop hold of the internal core reset (review R4-2): a ``core_clk``
   flop without reset, set from the internal core reset, joins the term of
   the reset request that the stream reset drives. The reset release test
   now fails on any early release. It runs 355 orders, among them the core
   reset first and the stream reset leading by up to 2 T_s with its earliest
   synchronizer release, and shows none on the synthesized and the routed
   netlists, with a least margin of 3.353 ns in unit delays before the
   synchronized stream reset rises. A copy whose hold is tied low fails on
   173 orders.
2. The range setting travels beside every beat (review R6-1). A stream reset
   that cuts a frame during a stall let the next frame's start of frame be
   read while the cut frame's first beat was still in the lanes, and that
   beat took the new setting. The luma stage now registers the active setting
   beside the start and end flags, lane 0 carries it as a third tag bit, and
   the output stage limits each beat by its own bit, with no register of its
   own. The ``full_range`` run gains that case (ten rounds, both directions
   of the change), and the mutant ``full_range_tag_bypass``, which restores
   the old connection, fails it; 10 of 10 range mutants are killed. Sign-off's
   bench, coverage and mutants pass on this RTL (``make function``).

The stage
=========

The stage is ``eco/range_cells.tcl``, followed by an extraction as sign-off
extracts and release 1.1's repair stage, ``flow/eco.tcl``, in a folder of its
own. It starts only from release 1.1's databases, whose SHA-256 sums equal
release 1.1's manifests::

    start build/flow/seabreeze_tmo/results/7_eco.odb sha256 2068e2be435e713d...,
      release 1.1 manifest 2068e2be435e713d...
    start build/revb/seabreeze_tmo/results/7_eco.odb sha256 d6b9e48d11b66609...,
      release 1.1 manifest d6b9e48d11b66609...

The registers that the synthesized release 1.2 netlist adds are found by
name, and the stage builds exactly those 26: the decoder's shadow and active
field, 23 twins of the start of frame registers (two in the luma stage and
21 tag stages of lane 0) and the core reset hold. Rerun on the same inputs,
rev A's stage wrote the same database, DEF and netlist byte for byte.

Three trials decided the final form, each judged on sign-off's ``slack``,
``electrical`` and ``clocks`` or on the project's clock pin slew check:

1. The first version built the setting as before, with the active flop at the
   decoder and a repaired net across the die into the output stage. Setup at
   ss was +0.101 ns, the design's worst path being release 1.1's, so the
   two-cycle exception was no longer needed (review R5-3). Review R6-1 then
   replaced that net by the carried tag bit.
2. A new flop's clock leaf was at first the nearest by distance. Only leaves
   of the ungated core clock tree are taken now, and a twin takes its
   original's leaf (review R6-2).
3. With the twins on their originals' leaves, five twins on one lane 0 leaf
   read 233 ps of clock pin slew at ss against release 1.1's worst of 184.4
   ps, and ``make clock-pin-slew`` failed. A leaf that would take three
   twins, or a twin more than 20 um from its other sinks, now gets a new
   leaf buffer of the leaf driver's kind on the driver's input net. The five
   twins then read 111.8 ps.

Figures
=======

The cells that the stage added are listed below by kind (``make eco-cells``
and ``make revb-eco-cells``; fill as added and removed). No release 1.1 cell was removed, moved or resized, and fill
left only where a new cell took its sites.

==================== ============ ============
Cell                 Rev A        Rev B
==================== ============ ============
``a21oi_1``          6            6
``a22o_1``           8            8
``and2b_1``          6            6
``and4_1``           12           12
``buf_1``            1            1
``buf_12``           0            3
``buf_2``            6            6
``buf_4``            6            6
``buf_6``            1            0
``buf_8``            1            1
``clkbuf_16``        0            1
``conb_1``           30           30
``inv_1``            1            1
``inv_2``            12           12
``inv_4``            12           12
``mux2_1``           20           20
``nand2_1``          6            6
``nand2_2``          6            6
``nand3_1``          6            6
``nor2_1``           12           12
``nor3_1``           6            6
``nor4_1``           12           12
``o21ai_1``          6            6
``or2_1``            1            1
``sdfrtp_1``         10           10
``sdfxtp_1``         21           21
``sdfxtp_2``         1            0
``sdfxtp_4``         0            1
``xor2_1``           12           12
``fill_1``           +99 -40      +104 -46
``fill_2``           +56 -45      +56 -61
``fill_4``           +27 -67      +29 -72
``fill_8``           +0 -199      +0 -201
Cells added          221          224
Area added, um2      2,090.8      2,167.1
==================== ============ ============

The stage's figures on both revisions are listed below.

=============================================== ================ ================
Figure                                          Rev A            Rev B
=============================================== ================ ================
Registers built (synthesized netlist's new)     26               26
New logic cells, of them leaf and repair        89, 2 and 1      92, 5 and 1
buffers
New spare cells (six groups)                    132              132
Release 1.1 cells moved, resized, removed       0, 0, 0          0, 0, 0
Release 1.1 fill removed, new fill              351, 182         380, 189
Nets the stage routed again                     245              249
Nets routed again in all (``route-change``)     466              615
Utilization by the specification's count,       54.17%, 54.30%   60.25%, 60.40%
release 1.1 and 1.2 (``eco-regions``)
Worst region, release 1.1 and 1.2               west lower       centre upper
                                                57.85%, 57.85%   63.34%, 63.50%
Setup at ss, first extraction of the stage      +0.098 ns        +0.288 ns
Targets for the repair stage after it           none             none
Clock pin slew of the new flops at ss, worst    182.9 ps         166.1 ps
Release 1.1's worst clock pin slew at ss        184.4 ps         222.3 ps
=============================================== ================ ================

The nets that the router changed are listed below by layer (``make
route-change``). A net counts on each layer whose wire length changed. met5
and via4 are unchanged, as the frozen check holds.

====== ================ ================
Layer  Rev A            Rev B
====== ================ ================
met1   269              369
met2   275              366
met3   166              250
met4   63               109
met5   0                0
====== ================ ================

Where the new cells lie
=======================

Each new cell stands beside what it serves. The distances from the place
that the stage aimed at (the original for a twin, the mean of the connected
pins for the others) to the legalized place are listed below.

============================== ================ ================
Cells                          Rev A, mean/max  Rev B, mean/max
============================== ================ ================
Channel limits (54)            5.4, 11.3 um     6.9, 18.8 um
Twins and their hold gates     16.4, 46.6 um    28.1, 73.9 um
(25)
Decoder field (4)              27.3, 48.0 um    32.9, 53.6 um
Core reset hold (3)            5.1, 13.2 um     2.1, 3.2 um
============================== ================ ================

The decoder and the lanes are crowded, so some cells found their sites tens
of microns away. The six spare groups lie 5.1 to 75.4 um from the lanes'
output registers in rev A and 27.2 to 46.0 um in rev B, all in the east
upper region.

The output stage's channel between ``u_lb2`` and ``u_lb3`` (``make
channel-use``) carried 61.7% of its met3 capacity in rev A's release 1.1
and carries 63.3% after the ECO; met1 goes from 32.0% to 32.8%, met2 from
33.6% to 34.6% and met4 from 19.1% to 19.6%. Rev B's channel goes from 58.0%
to 59.5% on met3. The specification, section 12.2, gives both revisions and
what a later floorplan should reserve there (review R5-2).

What was not run
================

The reset release test runs with unit delays, so the delay from the
assertion of the internal core reset to the hold's setting is not a timed
figure. The core-first order of section 10.5 cannot show its failure in that
simulation, and its rule rests on the timing argument of section 10.5.
