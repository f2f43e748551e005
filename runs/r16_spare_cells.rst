.. ---------------------------------------------------------------------------
.. r16_spare_cells.rst : spare cell groups in both revisions
.. ---------------------------------------------------------------------------

###################################
Run 16: spare cells in both layouts
###################################

The layouts of release 1.0 held no spare cells, so a late fix would have
needed every mask again. Run 16 added the spare stage of the specification's
section 14 (``flow/spare_cells.tcl``) between global placement and repair,
and built rev A (``make final``, commit 6aee94b) and then rev B (``make
revb-final``). Rev B was built three times: first with commit 9afb0ed,
then with the clock tree fix of commit 8efa774 (run record 18), and last
with commit 2be5327, whose spare stage keeps a margin below each region
budget. The synthesized netlist, the floorplan and the global placement of
rev A are those of release 1.0, byte for byte, because the stage follows
global placement, and rev A's final DEF and netlist came out the same with
commit 2be5327.

Insertion
=========

The stage cut each region into tiles of at most 170 um and put one group at
the logic of each tile that held 40 logic cells or more. No logic was left
beyond 150 um of a target, so the coverage rule added no group. Rev A took
83 groups of 17 cells, 1,411 cells and 11,213 um2 in all, 1.65% of the
final 679,941 um2 of standard cells. The stage's figures, on the global
placement, are listed below (``excerpts/3_3_spares.txt`` of the work folder).

::

   spare groups 83, 135.1 um2 each, 1079 cells created, limit 60.0% a region
   region       groups  density_%     with_%  worst_um   mean_um
   west_upper       11      55.23      56.77      83.9      39.5
   west_lower       12      57.42      59.10     110.5      39.9
   centre_upper     19      54.52      55.20     116.6      53.4
   centre_lower     18      51.75      52.39     126.7      55.7
   east_upper       12      54.04      55.72     131.6      38.4
   east_lower       11      53.65      55.20     133.4      38.7

Rev B found the 83 groups in rev A's netlist and moved them by the same
rule on its own global placement. Its centre upper region stood at 62.46%
before the spares, so it had room for 7 of its 18 groups below 62.75%, the
budget of 63% less the stage's margin of 0.25 points. The other 11 went to
the targets with the most logic in the regions that had room, so the centre
lower region holds 32 groups. The figures of the last build are listed
below.

::

   [WARNING] Spare cells: region centre_upper has room for 7 of its 18 groups under 62.75%.
   spare groups 83, 135.1 um2 each, 0 cells created, limit 63.0% a region
   region       groups  density_%     with_%  worst_um   mean_um
   west_upper       10      55.43      56.83     135.2      39.3
   west_lower       11      55.25      56.80     137.5      36.9
   centre_upper      7      62.46      62.75     258.6      95.9
   centre_lower     32      59.12      60.45     116.4      53.0
   east_upper       12      53.38      55.06      93.7      38.0
   east_lower       11      53.80      55.35     122.7      35.9

Budgets and coverage
====================

The table below compares the placed layouts of release 1.0 and of this run,
as the region check reads them (``make check-regions``, ``make
revb-check-regions``), with the spares counted.

.. table:: Region density at placement, synthesized cells and spares

   ============ ============ ============ ============ ============
   Region       Rev A 1.0    Rev A 1.1    Rev B 1.0    Rev B 1.1
   ============ ============ ============ ============ ============
   west upper   55.32%       56.68%       57.14%       56.77%
   west lower   57.46%       59.09%       58.74%       56.51%
   centre upper 54.54%       55.29%       62.92%       62.89%
   centre lower 51.79%       52.47%       59.20%       60.54%
   east upper   53.98%       55.70%       55.13%       54.76%
   east lower   53.83%       55.18%       55.57%       55.27%
   limit        60%          60%          63%          63%
   ============ ============ ============ ============ ============

The starting utilization with the spares, on the placed layout, is 54.82%
in rev A (53.83% without them) and 59.53% in rev B. The die is unchanged,
4,307,521 um2 for rev A and 4,198,216 um2 for rev B.

The spare coverage check on the final layouts (``make spare-coverage``,
``make revb-spare-coverage``) passed for both. Every listed spare is present
in both, every input is driven by a tie cell and no output drives a load.
Rev B's centre upper region holds 8 groups by the check's count, which
places a group by the mean of its cells, so its logic lies up to 268 um
from the nearest group, 96 um on average. The check reports that region as
held by its budget, since its final density of 63.34% leaves no room for
one more group.

.. table:: Spare coverage on the final layouts (distance to the nearest group)

   ============ ======== ========== ========= ======== ========== =========
   Region       Groups A Worst A um Mean A um Groups B Worst B um Mean B um
   ============ ======== ========== ========= ======== ========== =========
   west upper         10       79.4      39.5       10       75.1      39.5
   west lower         12       82.5      38.5       10       82.3      37.1
   centre upper       20      114.0      52.1        8      267.9      95.7
   centre lower       19      114.1      54.6       33      106.1      51.2
   east upper         12       84.3      36.9       11       91.7      37.0
   east lower         10       85.8      38.9       11       91.4      35.8
   ============ ======== ========== ========= ======== ========== =========

The check was also run on a copy of rev A's final layout without the 323
spare cells of its centre lower region (``make spare-coverage-bad``). It
failed, as it must, on the missing cells and on the coverage of that region.

Timing and routing
==================

The spares moved about 1,400 cells' worth of area into the rows before
repair, and the layout came out a little slower. At global routing the
flow read a setup slack of -0.69 ns on ``core_clk`` at ss (+0.37 ns in
release 1.0), and the repair at global routing stopped short of it. After
detailed routing the ECO stage found two SRAM data inputs of ``u_lb4`` below
zero on the sign-off parasitics (-0.326 ns at ``din0[22]``) and mended them
with 8 sized or new cells, leaving +0.098 ns. Global routing overflowed by
2,434 in its congestion table (2,455 in release 1.0), and detailed routing
ended with no violation. The last rev B build read -0.03 ns at global
routing, its congestion table totalled 6,536 (2,671 in its first build with
spares), with 6.4% of the die above what detailed routing can fill, and
detailed routing still ended with no violation. Its ECO stage found no
target on the sign-off parasitics.

Failed builds
=============

.. list-table:: Builds that stopped
   :header-rows: 1
   :widths: 25 35 40

   * - Build
     - Result
     - Cause and fix
   * - first trial of the stage, on a copy of rev A's global placement
     - stopped when a spare input was joined to its tie net
     - A net held with dont_touch takes no new pins. The tie nets are now
       held only once every input of the group is joined.
   * - rev B, first build
     - global placement's hook stopped on a dont_touch spare gate
     - The tie splitting after global placement gave every load of a tie
       net a tie of its own, the spare inputs too, which rev B brings from
       rev A. The spare ties now keep their nets (commit 9afb0ed).
   * - rev B with the clock tree fix (commit 8efa774)
     - region check failed: centre upper region at 63.09% placed
     - The stage had filled the region to 63.00% at global placement, and
       legalization moved cells across its edge. The stage now fills each
       region only up to 0.25 points below its budget (commit 2be5327).

Not checked
===========

The spares were not used for a change in this run, so no ECO has yet shown
that a fix can be routed to them in the metal layers alone.
