.. ---------------------------------------------------------------------------
.. integration.rst : chip integration notes for both revisions
.. ---------------------------------------------------------------------------

####################################
Seabreeze-TMO Chip Integration Notes
####################################

Seabreeze-TMO is delivered as a hard block in two revisions on sky130hd. Rev
A is the base outline. Rev B is the same netlist, apart from sizing and
buffering by repair, in an outline 55.2 um narrower, which gives the video
encoder a full-height strip on the east side. Both revisions have the same
ports, clocks, resets, supplies and scan chains. The function and the ports
are specified in the Seabreeze-TMO Specification and the Seabreeze-TMO
Interface; these notes give what the chip floorplan, power grid, timing and
test need.

=========
1 Outline
=========

The outlines are given below in um. The origin is the lower left corner of
the die, and the block has no halo of its own beyond the margin between die
and core.

============== ================== ================== ==============
Revision       Die                Core               Die area mm2
============== ================== ================== ==============
Rev A          2175.34 x 1980.16  2144.98 x 1947.52  4.308
Rev B          2120.14 x 1980.16  2089.78 x 1947.52  4.198
============== ================== ================== ==============

The core starts at (15.18, 16.32) in both revisions. Rev B is rev A with the
east 55.2 um removed. The north, south and west sides are identical, so a
chip floorplan can place rev B where rev A stood and give the strip to the
encoder.

=========
2 Pin map
=========

Every signal pin is a rectangle on the die edge. The groups are listed
below, with the pin centres along the edge. In rev B the east pins keep
their heights, order and spacing on the new east edge at x = 2120.14 um, and
every other pin is exactly where it is in rev A.

========== ================================================ ====== ===== ========== ===========================
Edge       Pins                                             Layer  Count Pitch (um) Span of centres (um)
========== ================================================ ====== ===== ========== ===========================
West       ``s_axis_*``, ``s_axis_aclk`` at the top and     met3      79 1.36       y 1429.55 to 1535.63
           ``s_axis_tdata[0]`` at the bottom
East       ``m_axis_*``, ``m_axis_tvalid`` at the top and   met3      68 1.36       y 1437.03 to 1528.15
           ``m_axis_tdata[0]`` at the bottom
North      clock, reset and scan                            met2      20 0.92       x 699.82 to 717.30
South      none                                             --         0 --         --
========== ================================================ ====== ===== ========== ===========================

The north pins lie above the gap between the two north-west SRAMs, the only
free core that rev A and rev B share at that edge, so they are close
together. Their order from west to east is given by ``flow/floorplan.tcl``
and printed in each revision's pin table (``make pin-report``). The pin
comparison between the revisions (``make revb-compare-pins``) checks every
pin's name, edge, position, layer and size.

===================
3 Clocks and resets
===================

The clocks and resets are listed below (Seabreeze-TMO Specification,
sections 9.1 and 10.5).

=================== ================================ ===================================
Port                Function                         Requirement
=================== ================================ ===================================
``core_clk``        core clock                       9.434 ns (106 MHz), 40 ns in shift
``s_axis_aclk``     input stream clock               13.468 ns (74.25 MHz), asynchronous
                                                     to ``core_clk``, 40 ns in shift
``core_rst_n``      core reset, asynchronous, low    at least 5 T_s + 4 T_c (105.1 ns)
``s_axis_aresetn``  stream reset, asynchronous, low  at least 2 T_s (26.9 ns)
=================== ================================ ===================================

Both trees are built inside the block. At ss_100C_1v60 the core clock
reaches its registers 3.53 ns after the port in rev A and 3.94 ns in rev B,
whose tree was built again for its new placement (release 1.1, run record
18). The port budgets below are referred to the clock at the registers, so
the chip's clock tree must deliver ``core_clk`` to the block's pin that much
earlier than to the encoder's registers, or the encoder must take the
difference from its own budget. The two revisions differ by 0.41 ns, and
the tree builder's latency moves with the placement, so the chip's tree is
balanced again for each revision and release. The latency of each corner
is in each revision's Liberty views.

==============
4 Port budgets
==============

The budgets are those of the Seabreeze-TMO Interface, section 2, and are met
at every corner in both revisions. The written SDC of each mode gives them
as resolved delays at the block's pins.

=============================================== ================ ====================================
Ports                                           Clock            Budget
=============================================== ================ ====================================
``s_axis_tdata``, ``_tuser``, ``_tlast``,       ``s_axis_aclk``  input delay 6.1 ns
``_tvalid``
``s_axis_tready``                               ``s_axis_aclk``  output delay 6.7 ns
``m_axis_tdata``, ``_tuser``, ``_tlast``,       ``core_clk``     output delay 4.7 ns
``_tvalid``
``m_axis_tready``                               ``core_clk``     input delay 3.8 ns
=============================================== ================ ====================================

The SDCs of the hand-off hold these delays at the slow corner. For hold at
the fast corner the chip should time the block from its Liberty view of that
corner, whose clock-to-output and hold arcs are the fast ones.

=====================
5 Power and IR budget
=====================

The block has one supply, ``VDD`` (``vccd1`` of the SRAMs), and one ground,
``VSS``, at 1.8 V nominal. Each is brought out as 10 um met5 pins at the
west and east ends of the block's horizontal met5 straps, 1.6 um wide at a
pitch of 27.2 um, so the chip grid joins the block on met5 at both side
edges. The north and south edges carry no supply pins.

Power at tt_025C_1v80 on the sustained workload of the testbench is
188.4 mW in rev A and 190.0 mW in rev B (run 20 of the run records). It divides
as in the table below.

.. table:: Power at tt_025C_1v80 on the workload

   ==============================  ==========  ==========
   Part                            Rev A       Rev B
   ==============================  ==========  ==========
   Standard cells                  68.9 mW     70.5 mW
   SRAMs, from their views         31.5 mW     31.5 mW
   SRAMs, 8 mW each added          88.0 mW     88.0 mW
   Total                           188.4 mW    190.0 mW
   ==============================  ==========  ==========

The kit's typical SRAM views state only a fixed energy for each clock edge
and a leakage, so each 512x32 macro takes 2.95 mW and the 256x32 macro
2.04 mW whatever the workload reads and writes. The specification counts each
SRAM at 8 mW for the IR analysis, and sign-off adds these 8 mW to each macro
on top of the power from its view. A chip budget that takes the SRAMs from
their views alone can use 100.4 mW for rev A and 102.0 mW for rev B.

The static drop is computed with the same instance powers, so each 512x32
macro draws 10.95 mW (6.1 mA at 1.8 V) and the 256x32 macro 10.04 mW
(5.6 mA), more than the 8 mW that the specification counts. Fed at the
block's pins, the drop is 0.45% of the supply in rev A and 0.51% in rev B,
against the 3% of the specification, which the chip shares between its own
grid and the block's. These figures rest on the SRAMs' typical views and
are estimates.

=========================
6 Keep-outs and routing
=========================

The block uses met1 to met4 for signals and met4 and met5 for its grid,
and covers its whole die. The chip must not route over the block on met1 to
met5, and its met5 straps must meet the block's supply pins at the west and
east edges rather than cross the block. The abstract LEF closes met1 to met4
over the core and gives the met5 straps as obstructions between the supply
pins.

======
7 Scan
======

The block has full scan in eight chains, entered and left at the north pins
(Seabreeze-TMO Specification, section 11.1). Chain 7 holds the 1,388 flops
of ``s_axis_aclk``, and chains 0 to 6 share the ``core_clk`` flops, 1,522 or
1,523 each. ``scan_mode`` at 1 bypasses the reset synchronizers and
``scan_en`` at 1 shifts. Each chain's input and output has a buffer at its
pin. The chains shift at 25 MHz, and the shift mode's SDC times them.

=======
8 Views
=======

``make views`` builds the hand-off views of a revision from its signed-off
database, into ``build/views/``, with a manifest of sizes and hashes. They
are not committed.

=============================== ================================================================
View                            Made by
=============================== ================================================================
GDS                             the flow's merge of the final DEF, with the pin shapes on the
                                pin datatype
LEF abstract                    the router's abstract, with met1 to met4 closed over the core
                                and the met5 straps as obstructions between the supply pins
Liberty at ss, tt and ff        the router's timing model, each corner in a session of its own
                                with that corner's sign-off parasitics
Netlists                        the routed netlist, with and without supply pins
SPEF at ss, tt and ff           the sign-off extraction of the final layout
SDC for func and shift          the project's SDC with every computed delay written as a number,
                                so that it stands alone in an integrator's tool
=============================== ================================================================

For rev B the command is ``make views VIEWS_REVISION=revb
VIEWS_WORK=build/revb/seabreeze_tmo
VIEWS_SPEF_DIR=build/signoff/seabreeze_tmo_revb/parasitics``.

==================
9 Hand-off package
==================

``make handoff`` gathers the deliverables of each revision into
``build/handoff/reva/`` and ``build/handoff/revb/``. It builds the views of
section 8 where they are out of date and reads the routed databases and
sign-off parasitics in the work area, so ``make final``, ``make
revb-final`` and both sign-off runs must come first. Each package is
gathered afresh and ends with a file ``MANIFEST``, which lists every other
file with its size in bytes and its SHA-256 sum. The header of the manifest
names the commit that built the package.

The folders of a package are listed below.

=========== =================================================================
Folder      Contents
=========== =================================================================
layout      the routed database of the final stage (7_eco at release 1.1,
            8_patch at release 1.2, 9_flag from release 1.3) in the router's
            own format,
            the same layout as DEF for other tools, and the GDS
views       the abstract LEF, both netlists, Liberty and SPEF at
            ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of the
            func and shift modes
floorplan   the floorplan, gap blockage and power grid scripts, the flow
            settings, the die and core size that the floorplan wrote, the
            pin table of the routed DEF (``seabreeze_tmo.pins.txt``) and,
            for rev B, its own floorplan script
runs        the run records
=========== =================================================================

The manifests of a release are committed as
``doc/handoff/release_N/seabreeze_tmo_reva.manifest`` and
``seabreeze_tmo_revb.manifest``. ``make handoff-record HANDOFF_RELEASE=N``
copies them from the packages, and their first line says that they are
generated. A package, received or rebuilt, is checked against them with
``make handoff-check HANDOFF_RELEASE=N HANDOFF_DIR=FOLDER``, where
``FOLDER`` holds ``reva`` and ``revb``. The check names every file that is
missing, not listed, or different in size or SHA-256, and it ends with
``HANDOFF PASS`` or ``HANDOFF FAIL``. ``make handoff-check-bad`` shows it
failing on a copy of rev A's package in which one byte of the ff Liberty
view is altered.

Two packages made from the layouts and parasitics of release 1.0, each in a
build folder of its own with its own views, agreed in every file. Their
abstract, netlists and Liberty views were also equal to those that ``make
views`` had built for that release. The SPEF carries the time of the
extraction in its ``*DATE`` line, so a package whose SPEF was extracted
again fails the check on the SPEF files even when the layout is unchanged.
The GDS is written without time stamps from release 1.1 on. Release 1.0's
GDS held the write time in the header of the library and of every cell.
The routed databases, DEF and GDS files listed in the manifests of release
1.1 are byte for byte those that ``make signoff`` rebuilt on a clean clone
(run 20 of the run records), so a package rebuilt with the flow's pinned
thread counts matches them in every file but the SPEF. The same holds for
release 1.2 (run 34) and release 1.3 (run 37), whose final databases and GDS
files in the work area of run 36 were also equal to the manifests' byte for
byte. Release 1.3's package was built at commit e7252c3 with the sign-off
figures of run 37 in its ``runs/signoff.csv``, which its manifest header
reports as a local change.

================================
10 Differences between revisions
================================

The differences are listed below. Everything else, the ports, clocks,
resets, budgets, supplies, scan chains and the logic, is the same.

======================= ============================= =============================
Item                    Rev A                         Rev B
======================= ============================= =============================
Die width               2175.34 um                    2120.14 um
East pins               on x = 2175.34 um             on x = 2120.14 um, same heights
East column of SRAMs    x = 1477.06 um                x = 1421.86 um
Centre column of SRAMs  x = 745.66 um                 x = 718.52 um
Gaps between columns    47.38 and 48.30 um            20.24 um
Utilization             54.8% with the spares         59.5% with the spares
Placement, tree, wires  its own                       placed, built and routed again
Spare groups            83, up to 114 um from logic   the same 83, 8 of them in the
                                                      centre upper region, up to
                                                      268 um from logic there
Clock latency at ss     3.53 ns                       3.94 ns
======================= ============================= =============================

The utilization figures are the specification's, on the placed layout.

==============
11 Spare cells
==============

Both revisions carry 83 groups of spare cells from release 1.1 for a fix in
the metal and via layers after the base layers are released. Each holds two
NAND2, two NOR2, two inverters, an AND-OR-invert, an OR-AND-invert, a 2:1
mux, an XOR, a buffer and two reset scan flops. Release 1.2 adds six groups
beside the lanes' output registers, ``g084`` to ``g089``, with more NAND,
NOR and three-input gates and x2 and x4 drivers (Seabreeze-TMO
Specification, sections 14.1 and 14.3). Every input of a spare is tied low
by its group's own tie cells and every output is open. The cells are named
``spare_g<group>_<cell>_<index>`` and listed with their masters in
``results/8_patch_spare_cells.txt`` of each revision's work folder, and
both revisions hold the same instances. The free spare flops are outside
the scan chains, and their clock pins are tied low, so a fix that uses one
must join its clock pin to a leaf of the tree. A metal-only fix keeps the
block's pins and outline, so the chip sees only new views. Release 1.2 uses
no spare.

=================================
12 Output range from release 1.2
=================================

Release 1.2 adds the configuration field ``FULL_RANGE`` (beat 1, bit 16 of a
configuration packet). After a core reset it is 0, and every 10-bit output
channel then lies between 4 and 1019, which keeps the codes 0 to 3 and 1020
to 1023 free for the timing references of the encoder's serial link. At 1
the output is release 1.1's 0 to 1023. A new value takes effect with the
first beat of the next frame at the output port and holds for the whole
frame (Seabreeze-TMO Specification, section 8.3). The ports, latency,
throughput and pins are those of release 1.1.

Release 1.2 is a base-layer revision: its new cells stand on release 1.1's
free sites, and every mask changes against release 1.1, so the chip takes
release 1.2's GDS whole, with its new views. The pins, the outline, the SRAM
places, the power grid and every release 1.1 cell's place are those of
release 1.1 in each revision. The setting travels with the start of frame
beat through the lanes, and no path of it has a timing exception. Release
1.2 also holds the internal core reset once it has asserted until
``core_rst_n`` rises (specification, section 10.4), and ``core_rst_n``
keeps its minimum of 5 T_s + 4 T_c.


13 Range flag and masks of release 1.3
======================================

From release 1.3 on, bit 60 of ``m_axis_tdata`` is the range flag: the
``FULL_RANGE`` setting with which the beat was limited, 0 for codes 4 to 1019
and 1 for 0 to 1023 (Seabreeze-TMO Interface, section 5.1). The encoder can
take the full-range flag of its stream from the first beat of each frame
(``m_axis_tuser`` high), since the bit is constant over a frame. Bits 63:61
stay zero, and bit 60 is zero while ``m_axis_tvalid`` is low. Port timing,
latency and throughput are those of release 1.2, and so are the port budget
of ``m_axis_tdata[60]`` and its pin. An encoder that ignores bit 60 sees
release 1.2's beats.

Release 1.3 is a metal-only revision of release 1.2 in both revisions. Its
base layers are release 1.2's, and the masks that change for the chip are
mcon, met1, via, met2, via2, met3, via3 and met4, by the layer comparison
of each revision's GDS (run 36 of the run records). li1, via4, met5 and
every layer below li1 are unchanged. The chip takes release 1.3's GDS and
views whole. The pins, the outline, the SRAM places, the power grid and
every cell's place, master and orientation are release 1.2's. The change
uses two spare cells of the output stage's groups, ``spare_g087_mux2_0``
and ``spare_g084_buf_1`` in both revisions, which are no longer free for a
later fix.
