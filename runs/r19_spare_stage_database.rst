.. ---------------------------------------------------------------------------
.. r19_spare_stage_database.rst : spare stage with a database of its own
.. ---------------------------------------------------------------------------

######################################
Run 22: the spare stage's own database
######################################

The spare stage of run 16 (``flow/spare_cells.tcl``) read
``3_3_place_gp.odb`` and wrote its result back to the same file. Every
build therefore lost the global placement's database, and the stage run
again alone read its own output, with its groups already in the netlist.
Repair could not be restarted from the global placement either.

Fix
===

The stage now writes ``3_3_spares.odb`` and leaves ``3_3_place_gp.odb`` as
global placement wrote it. Repair (``3_4_place_resized``) runs through
``flow/place_repair.tcl``, which opens the spare database and then sources
the flow's own repair script. That script names the global placement's
database, but it opens nothing while a design is open, so it repairs the
spare database. ``make place-spares`` and ``make place-repair`` run either
step again alone, each from the database of the step before it.

Run 22 built both revisions from the working tree of release 1.2's
preparation, on top of commit de80608, in a work folder of its own on 4
threads: ``make final`` for rev A with ``NUM_CORES=4`` and ``JOBS=4``, then
``make revb-final`` on that rev A. The change to the spare stage was then
committed as 489d2f9.

Results
=======

The final databases of both revisions are byte for byte those of release
1.1. Their SHA-256 sums were compared with the layout entries of the
release 1.1 manifests (``doc/handoff/release_1.1``), as listed below. The
release 1.2 patch stage checks the same sums before it starts from
``7_eco``, so it is not affected by the change.

.. table:: Final databases of release 1.1 and run 22

   ===============  ================================================================  ======
   File             Release 1.1 manifest (SHA-256)                                    Run 22
   ===============  ================================================================  ======
   rev A 7_eco.odb  2068e2be435e713d580dc994daf7d32d707c5e642b5254b1efff8b56b98470f3  equal
   rev A 7_eco.def  725427327c19db6ef841fedf68943bf7943ebde673cca3589769fba423688407  equal
   rev A 7_eco.gds  e90c2b28ac1ab962a9319d2c702035aad9328194075eef342164b039f62c9335  equal
   rev B 7_eco.odb  d6b9e48d11b66609c88a614f682a44eed4dbb72c2223b2c495d5bb5f4759aea4  equal
   rev B 7_eco.def  5b048046789c43227148359df5d3c44997dc51e62a7378b4872abcc7aae9d571  equal
   rev B 7_eco.gds  3593a8ea4166bb4e37064a19291bbd5570efb70afd99f8bb87e1ace15de7c712  equal
   ===============  ================================================================  ======

The placement databases are compared below by the first eight digits of
their SHA-256 sums. In both revisions the new ``3_3_spares.odb`` equals the
``3_3_place_gp.odb`` of the release 1.1 work folder, which had held the
spare stage's output.

.. table:: Placement databases before and after the fix

   ======================  ===========================  ===========================
   Revision and file       Release 1.1                  Run 22
   ======================  ===========================  ===========================
   rev A 3_3_place_gp.odb  0c5c3b16, with the spares    ff24a466, global placement
   rev A 3_3_spares.odb    not written                  0c5c3b16
   rev B 3_3_place_gp.odb  b15e543c, with the spares    773fb9ea, global placement
   rev B 3_3_spares.odb    not written                  b15e543c
   ======================  ===========================  ===========================

``make place-spares`` and ``make place-repair`` were then run again alone
on each revision in the same work folder. They wrote the same
``3_3_spares.odb``, ``3_4_place_resized.odb`` and ``spare_cells.txt``
(equal SHA-256 sums) and left ``3_3_place_gp.odb`` untouched. The stage
reported::

   rev A   Spare cells: 51151 logic cells placed, 0 groups in the netlist.
   rev B   Spare cells: 51066 logic cells placed, 83 groups in the netlist.

Rev A found no group, so the stage read the global placement and not its
own output. Rev B found rev A's 83 groups, because its netlist is rev A's
(run record 16).

The times of run 22 are listed below.

.. table:: Steps of run 22

   ==========================================  ============
   Step                                        Time
   ==========================================  ============
   rev A, synthesis to ``7_eco``               12 min 37 s
   rev B, floorplan to ``7_eco``               11 min 2 s
   rev A, spare stage and repair alone         6.9 s
   rev B, spare stage and repair alone         6.7 s
   ==========================================  ============

Rev A ran from synthesis in the new work folder. Its synthesized netlist
and floorplan database came out equal to those of release 1.1.

Weaknesses and what was not checked
===================================

No sign-off was run on the databases of run 22. They are byte for byte the
databases that runs 20 and 21 signed off.

``flow/place_repair.tcl`` relies on the flow's load step leaving an open
design alone. If a later version of the flow loads the named database
anyway, repair will start from ``3_3_place_gp.odb`` without the spares, and
nothing in the stage stops it. The spare coverage check would then fail on
the final layout, because ``spare_cells.txt`` lists cells that are not in
it.

The input stamps hold the paths of the files as well as their hashes, so a
work folder that is moved or copied under another path is rebuilt from
synthesis even when no input has changed.
