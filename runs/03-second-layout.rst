Second layout
=============

This run took the fixes of the first whole sign-off (runs/02-first-layout.rst) and was built from commit 3da84a0. The
whole sign-off command passed every check that had something to judge, except ``record``, which needs a committed row
of figures and is written by the next run.

Changes:

- every port is buffered at placement, and slew and load are repaired with 10% in hand after hold repair;
- the M9 straps are at half the pitch, 5.4 um for each net, with the M8 straps over the macros left at 10.8 um (at
  5.4 um the grid builder left the macros' VDD pins without a stack);
- each strap via stack is held to four cut columns;
- each SRAM clock pin gets its own buffer beside the nearest ungated leaf buffer; hung straight on a leaf net, a far
  bank slowed that leaf's registers and the skew rose to 91 ps;
- an extra 20 ps of hold margin at the SRAM inputs during repair, after the fast corner showed -12 ps there.

.. code-block:: text

   PASS   lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
   PASS   placement, macros, grid, routing, power, ir, drc, lvs
   PASS   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
   N/A    frozen, antenna, rebuilt, levels, faults
   ERROR  record       runs/signoff.csv has no row for lmus: run once with --record, and commit it

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - setup slack ``func`` SS / TT / FF (ps)
     - +33.2 / +248.8 / +332.4
     - +56.5 / +305.0 / +373.1
   * - hold slack ``func`` SS / TT / FF (ps)
     - +20.5 / +7.4 / +2.5
     - +25.8 / +14.5 / +8.5
   * - clock latency, skew (ps)
     - 258, 32
     - 249, 38
   * - static IR drop
     - 2.64% (18.5 mV)
     - 1.08% (7.6 mV)
   * - DRC markers judged, on the deck's sample of 10 um windows
     - 2,037
     - 0 (59 of the die's 294 windows)
   * - electrical misses
     - 1 slew, 33 unbuffered ports
     - 0
   * - placed cells, cell area, utilization
     - 58,682, 9,132 um2, 57.7%
     - 58,782, 9,135 um2, 57.7%
   * - wire length, vias
     - 477 mm, 744,795
     - 460 mm, 715,480
   * - power
     - 49.2 mW
     - 49.1 mW

Global routing left two gcell edges one track over the adjusted capacity, both in the register-file slices near
(55, 107), with free tracks on each, and detailed routing left no violation. Hold repair added 3,646 buffers at the
clock-tree stage, most of them on scan-chain hops, and about 70 more at routing.

Not judged: antenna rules (the kit has none). The SRAMs have no GDS in the platform and stay black boxes in the merged
GDS, so DRC and LVS see only their abstracts. The IR drop and the SRAM paths rest on typical-only, abstract SRAM
models and are estimates. The kit's DRC deck ran on 59 of the die's 294 windows.
