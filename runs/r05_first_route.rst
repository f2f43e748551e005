.. ---------------------------------------------------------------------------
.. r05_first_route.rst : first routed rev A with 200 um channels
.. ---------------------------------------------------------------------------

###########################################
Run 5: first routed rev A, 200 um channels
###########################################

The whole flow ran from the RTL to GDS (``make final``, 8 threads) on the
inputs of commit 33a9b94: the advance flop kept once for each unit group,
the core tall enough for two 200 um channels, and a repair setup margin of
0.1 ns. A first attempt of the same run with a margin of 0.35 ns failed
global routing (6,904 overflow, 158% at the mouth of the gap between
``u_lb4`` and ``u_lb5``), so the margin went back to 0.1 ns.

Results
=======

The flow's own figures at each stage are given in the next table. They use
the platform's RC, which run 4 found about 0.4 ns more optimistic than the
sign-off extraction on a long net.

.. table:: Flow figures, rev A

   ==============  =========  =========  ==========  ========  =====  ===========
   Stage           WNS ss     TNS ss     Hold ff     Overflow  DRC    Utilization
   ==============  =========  =========  ==========  ========  =====  ===========
   clock tree      >= 0       0          --          --        --     41.2%
   global route    --         --         --          5,991     --     --
   detailed route  --         --         --          --        0      --
   final           +0.15 ns   0          +0.09 ns    --        0      41.9%
   ==============  =========  =========  ==========  ========  =====  ===========

The floorplan script reports 38.4% at the floorplan. Repair and the clock
tree bring the cells to 52,981 and 667,025 um2. The router needed 9 passes,
from 7,857 violations to none, and antenna repair added 132 diodes with no
violation left. The wire is 2.84 m (met1 0.83, met2 0.93, met3 0.68, met4
0.39). The worst setup path at ss runs through the reduce stage 3 recovery
check from the internal core reset. The core clock tree has 3.2 to 3.7 ns of
insertion delay, with its gated branches up to 2.0 ns apart at setup.

Own checks on this database: the scan shift simulation passed through all
eight chains (1,522 flops in chains 0 to 6 and 1,388 in chain 7) and failed
as it must on the netlist with two links swapped. The equivalence check
proved the routed netlist, with scan held off, equal to the RTL in 30 s.

Not checked by the flow: the sign-off extraction, DRC and LVS decks and IR
drop, which the whole sign-off run of the same database judges (run 6).
