Trial placement
===============

The first synthesis of the whole block, with ``LANES = 2``, gave 49,225 cells, 9,935 of them registers, about 2.5%
above the requirements' estimate of 48,000 and well under the locked ceiling of 96,000. That count fixed the planned
size and the outline. One lane cannot hold the 16-cycle step (the column assertion fires), and three lanes would add
about 3,000 cells for no throughput that the target asks for, so ``LANES`` stays at 2.

The floorplan script sized the core from the scan-inserted netlist: 8,259 um2 of standard cells (every flop counted as
its scan twin) and 5,969 um2 of macros over 26,383 um2 of core, 53.9% starting utilization. The die is 136.188 by
204.390 um, aspect 1.5008, with the core inset by 2.16 um on every side.

.. list-table:: Placed design, slow corner, ideal clocks (RTL at commit f143894)
   :header-rows: 1

   * - item
     - figure
   * - placed standard cells
     - 52,744, plus 3,943 taps
   * - utilization after placement
     - 55.0% (55.4% with taps)
   * - SLVT share
     - 7.6% after synthesis, 9.4% after placement
   * - ``func`` WNS, TNS
     - +29.0 ps, 0
   * - ``shift`` WNS, TNS
     - +4489 ps, 0
   * - hold, unrepaired, ideal clocks
     - -6.5 ps
   * - scan
     - 16 chains, 656 or 657 flops on each ``clk_core`` chain, 89 on the ``clk_cfg`` chain
   * - slices
     - 2,304 register-file bits and 504 lane registers on their sites, 0.000 um off

The worst ``func`` path ended in the lane-0 product registers, as the lane's single-stage multiply predicts. No RTL
change was needed to come within 5% of the period. Hold and the clock tree were left to the next run.

Not checked in this run: clock tree, routing, extraction, IR drop, DRC and LVS.
