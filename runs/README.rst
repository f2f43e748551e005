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

.. table:: Runs of rev A

   ===  =======  =========  ========  ========  =========  ========  ===  =============  ==========================
   Run  Commit   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area           Record
   ===  =======  =========  ========  ========  =========  ========  ===  =============  ==========================
   1    cbd98e1  synthesis  --        --        --         --        --   46,229 cells   `r01_first_synthesis.rst`_
   2    cbd98e1  placement  -0.12     -0.91     --         --        --   53.8% / 55.5%  `r02_first_placement.rst`_
   ===  =======  =========  ========  ========  =========  ========  ===  =============  ==========================

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst

The sign-off checks that need only the sources are recorded in
``r03_function_checks.rst``.
