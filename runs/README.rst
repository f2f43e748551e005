.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

####
Runs
####

Every run that decided something is listed below, failed ones too, with a
record of its own. Timing is setup at ss_100C_1v60 with 5% OCV and 0.3 ns
of uncertainty, hold at ff_n40C_1v95. Utilization follows the specification's
definition (standard cells over core less macros). A dash means the stage was
not reached or the figure was not measured.

.. table:: Runs of rev A and rev B

   ===  ==================  =====================  ===============  ========  =========  ==============  ===  =============  ============================
   Run  Commit              Stage                  WNS (ns)         TNS (ns)  Hold (ns)  Overflow        DRC  Area           Record
   ===  ==================  =====================  ===============  ========  =========  ==============  ===  =============  ============================
   1    cbd98e1             synthesis              --               --        --         --              --   46,229 cells   `r01_first_synthesis.rst`_
   2    cbd98e1             placement              -0.12            -0.91     --         --              --   53.8% / 55.5%  `r02_first_placement.rst`_
   4    768e2b9             global route           +0.36 (tree)     0         +0.10      45,013          --   54%            `r04_routing_channels.rst`_
   5    33a9b94             GDS                    +0.15            0         +0.09      5,991           0    41.9%          `r05_first_route.rst`_
   6    33a9b94             sign-off               +0.133           0         +0.106     --              0    41.9%          `r06_first_signoff.rst`_
   7    be1cbd2 to d6dbc5d  GDS, sign-off subsets  -2.19 to +0.296  --        +0.081     4,534 to 9,312  0    38.8 to 42.6%  `r07_layout_iterations.rst`_
   8    d6dbc5d             sign-off, PASS         +0.296           0         +0.081     4,534           0    42.1%          `r08_signoff_pass.rst`_
   9    --                  mutant proofs          --               --        --         --              --   --             `r09_mutant_proofs.rst`_
   10   3f23b27             global route trials    -0.93 to +0.43   --        --         3,166 best      0    54.2%          `r10_utilization_attempts.rst`_
   11   9c14d05             sign-off, PASS         +0.296           0         +0.093     --              0    54.2%          `r11_reva_signoff.rst`_
   12   c616fa7             sign-off, 1 check      +0.421           0         +0.026     --              0    54.2%          `r11_reva_signoff.rst`_
   13   e45e256             sign-off, PASS         +0.358           0         +0.082     2,005           0    54.2%          `r11_reva_signoff.rst`_
   14   46c5eb4             rev B sign-off, PASS   +0.210           0         +0.098     3,060           0    59.9%          `r14_revb.rst`_
   15   --                  release, both PASS     +0.358, +0.210   0         --         --              0    --             `r15_release.rst`_
   16   6aee94b to 2be5327  GDS, spares, A and B   +0.098, --       0         +0.104     2,434, 6,536    0    54.8%, 59.5%   `r16_spare_cells.rst`_
   17   --                  mutant survivors       --               --        --         --              --   --             `r17_mutant_survivors.rst`_
   18   6aee94b             sign-off, PASS         +0.099           0         +0.104     2,434           0    54.8%          `r18_release_1_1.rst`_
   19   9afb0ed             rev B sign-off, PASS   +0.389           0         +0.100     2,671           0    59.5%          `r18_release_1_1.rst`_
   20   2be5327             make signoff, both     +0.099, +0.288   0         +0.104,    2,434, 6,536    0    54.8%, 59.5%   `r18_release_1_1.rst`_
                            PASS (clean clone)                                +0.094
   21   2be5327             release, both PASS     +0.099, +0.288   0         +0.104,    --              0    --             `r18_release_1_1.rst`_
                                                                              +0.094
   22   489d2f9             GDS, spare stage's     +0.099, +0.288   0         --         --              0    54.8%, 59.5%   `r19_spare_stage_database.rst`_
                            own database
   23   --                  reset release test     --               --        --         --              --   --             `r20_reset_release.rst`_
   24   4cee20a to ae867bb  patch trials, rev A    -13.32 to -3.21  --        --         --              0    --             `r21_full_range_patch.rst`_
   25   ae867bb             sign-off, patch,       -3.205           -68.05    +0.105     --              0    54.8%          `r21_full_range_patch.rst`_
                            slack and slew open
   26   ae867bb             rev B patch, netlist   --               --        --         --              0    59.5%          `r21_full_range_patch.rst`_
                            held to rev A's
   27   ae867bb             rev B sign-off, patch  -7.302           -221.2    +0.093     --              0    59.5%          `r21_full_range_patch.rst`_
   28   66d2906             make signoff, both     -3.205, -7.302   --        +0.105,    --              0    54.8%, 59.5%   `r21_full_range_patch.rst`_
                            OPEN (clean clone)                                +0.093
   29   ab76e52 to d6d393b  patch trials, A and B  -7.514 to        --        --         --              0    54.8%, 59.5%   `r22_range_patch_timing.rst`_
                                                   -0.646
   30   d6d393b             make signoff, both     -0.646, -6.547   -2.304,   +0.105,    --              0    54.8%, 59.5%   `r22_range_patch_timing.rst`_
                            OPEN (clean clone)                      -61.81    +0.093
   31   2abc67d             trial: changed nets    -7.860, --       -178.7,   --         --              0    54.8%, 59.5%   `r23_changed_nets_route.rst`_
                            routed alone, A and B                   --
   32   5a4e1bb             make signoff, both     -0.646, -6.547   -2.304,   +0.105,    --              0    54.8%, 59.5%   `r23_changed_nets_route.rst`_
                            OPEN (clean clone)                      -61.81    +0.093
   33   d272559 to 073bd0f  ECO in all layers, A   +0.099, +0.288   0         +0.104,    --              0    54.3%, 60.4%   `r24_base_layer_eco.rst`_
                            and B, sign-off                                   +0.094
                            subsets
   34   073bd0f             make signoff, both     +0.099, +0.288   0         +0.104,    --              0    54.3%, 60.4%   `r25_release_1_2.rst`_
                            PASS (clean clone)                                +0.094
   35   073bd0f             release, both PASS     +0.099, +0.288   0         +0.104,    --              0    --             `r25_release_1_2.rst`_
                                                                              +0.094
   36   a9b0a3d to af21eb5  metal-only ECO, A and  +0.099, +0.288   0         +0.104,    --              0    54.3%, 60.4%   `r26_metal_only_flag.rst`_
                            B, sign-off subsets                               +0.094
   37   e7252c3             make signoff, both     +0.099, +0.288   0         +0.104,    --              0    54.3%, 60.4%   `r26_metal_only_flag.rst`_
                            PASS (clean clone,                                +0.094
                            HOME empty)
   38   e7252c3             release, rev A PASS    +0.099           0         +0.104     --              0    --             `r26_metal_only_flag.rst`_
   39   e7252c3             release, rev B PASS    +0.288           0         +0.094     --              0    --             `r26_metal_only_flag.rst`_
   40   d59f2b4             simulation, start of   --               --        --         --              --   --             `r27_start_of_frame_wait.rst`_
                            frame wait
   ===  ==================  =====================  ===============  ========  =========  ==============  ===  =============  ============================

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst
.. _r04_routing_channels.rst: r04_routing_channels.rst
.. _r05_first_route.rst: r05_first_route.rst
.. _r06_first_signoff.rst: r06_first_signoff.rst
.. _r07_layout_iterations.rst: r07_layout_iterations.rst
.. _r08_signoff_pass.rst: r08_signoff_pass.rst
.. _r09_mutant_proofs.rst: r09_mutant_proofs.rst
.. _r10_utilization_attempts.rst: r10_utilization_attempts.rst
.. _r11_reva_signoff.rst: r11_reva_signoff.rst
.. _r14_revb.rst: r14_revb.rst
.. _r15_release.rst: r15_release.rst
.. _r16_spare_cells.rst: r16_spare_cells.rst
.. _r17_mutant_survivors.rst: r17_mutant_survivors.rst
.. _r18_release_1_1.rst: r18_release_1_1.rst
.. _r19_spare_stage_database.rst: r19_spare_stage_database.rst
.. _r20_reset_release.rst: r20_reset_release.rst
.. _r21_full_range_patch.rst: r21_full_range_patch.rst
.. _r22_range_patch_timing.rst: r22_range_patch_timing.rst
.. _r23_changed_nets_route.rst: r23_changed_nets_route.rst
.. _r24_base_layer_eco.rst: r24_base_layer_eco.rst
.. _r25_release_1_2.rst: r25_release_1_2.rst
.. _r26_metal_only_flag.rst: r26_metal_only_flag.rst
.. _r27_start_of_frame_wait.rst: r27_start_of_frame_wait.rst

The sign-off checks that need only the sources are recorded in
``r03_function_checks.rst``. The figures of the last whole sign-off runs are
kept in ``signoff.csv``, which they wrote with ``--record`` (run 37).
