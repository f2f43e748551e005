.. ---------------------------------------------------------------------------
.. r01_first_synthesis.rst : first synthesis of the whole RTL
.. ---------------------------------------------------------------------------

#############################
Run 1: first synthesis
#############################

The whole RTL (22 files, ``LANES`` = 2) was synthesized at the real clock of
9.434 ns against ss_100C_1v60, with the SRAM views last and the instantiated
clock gates kept (``make synth``). The RTL was that of commit cbd98e1.

Cell count
==========

The count by unit is given in the next table. The pyramid and the
adaptation unit include their SRAM macros (8 and 3).

.. table:: Cells at the first synthesis

   ===============  ======  ============
   Unit             Cells   Planned
   ===============  ======  ============
   u_pyramid        17,620  15,000
   u_lane0           9,498  31,000
   u_lane1           9,479  31,000
   u_expand          3,662   2,000
   u_input_fifo      2,289   3,000
   u_adapt           1,471   2,500
   u_luma            1,122   2,000
   u_decoder           742   2,000
   u_output            290   1,000
   top, reset          56     500
   Total            46,229  90,000
   ===============  ======  ============

The total holds 12,042 flip-flops and 35 instantiated clock gates. The
standard-cell area is 538,400 um2, and 613,900 um2 once every flop is replaced
by its scan twin after the floorplan.

Finding
=======

The count is about half the planned 90,000, far below the 135,000 at which
the plan asks for a report before layout. The difference is in the lanes.
Each lane is 9,500 cells, not 31,000, because the log2, exp2 and reciprocal
steps each use a 64-entry table with linear interpolation, and the multiplies
are narrow (16 x 7, 12 x 25, 12 x 16). No unit was left out or shrunk, and
``LANES`` stays at 2. The planned size is corrected to 46,000 cells, and the
floorplan follows the real area (run 2). The locked cell limit of 180,000 is
unaffected.

Not checked here: equivalence of this netlist with the RTL, which is a later
step.
