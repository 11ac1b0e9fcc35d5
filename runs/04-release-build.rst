Release build from a clean checkout
===================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 948edfe with an empty build folder.
It rebuilt every stage from synthesis to the GDS and the hand-off views, ran the whole sign-off command with
``--record``, and then every own check with its bad input. It took 38.6 minutes of wall time. The layout is the same as
the second layout's (runs/03-second-layout.rst): every figure of the sign-off report agrees with that run's, and the
layout picture is identical.

.. code-block:: text

   PASS  size, placement, structure, design, bench, grid, coverage, crossings, macros, equiv, mutants, parasitics,
         electrical, slack, corners, gatesim, lvs, rtl, drc, power, routing, exceptions, clocks, constrained, sdc, ir,
         goals
   N/A   lock         (no folder of locked files beside the clean clone, so nothing was compared)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmus: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean clone stood apart from the folder of locked limits, so the lock check had nothing to compare there. It passed
in the second layout's run and passes in every continuous-integration run, where the locked files stand beside the
checkout. ``runs/signoff.csv`` holds the recorded figures, and later whole runs are held within 2% of them.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack ``func`` SS / TT / FF
     - +56.5 / +305.0 / +373.1 ps
   * - hold slack ``func`` SS / TT / FF
     - +25.8 / +14.5 / +8.5 ps
   * - setup slack ``shift`` SS
     - +4.52 ns
   * - clock latency, skew, slew (sign-off's measures)
     - 249 ps, 38 ps, 31.6 ps
   * - synthesized cells, registers
     - 49,216, 9,935
   * - placed cells, cell area, utilization
     - 58,782, 9,135 um2, 57.7%
   * - die, core
     - 136.188 x 204.390 um, 131.868 x 200.070 um (26,383 um2)
   * - power at the workload, of which macros
     - 49.1 mW, 42.0 mW
   * - static IR drop
     - 1.08% (7.6 mV)
   * - router and DRC violations
     - 0, 0 (DRC on the deck's sample of the die's 10 um windows; this run's count of windows was not kept, and the
       same layout gave 59 of 294 in the second layout and in release 1.0)
   * - coverage, lines and branches
     - 99.4%, 97.9%
   * - mutants caught
     - 29 of 30 (2 more proved equivalent), 20 of 20 in control logic

.. list-table:: Own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - ``reset-xcheck`` (RTL and synthesized netlist)
     - every control output known from the release of reset, every output after the first result
   * - ``step-length``
     - longest step 16 cycles over every step of the workload; 640.0 cycles per group between the first and last of
       24 results
   * - ``slvt-share``
     - 7.49% of 58,782 cells
   * - ``slice-check``
     - 2,808 registers on their sites, worst 0.000 um
   * - ``scan-shift``
     - 16 chains, 656 or 657 flops on each ``clk_core`` chain, 89 on the ``clk_cfg`` chain, 128 bits through each
   * - ``clock-tree`` on the routed database, SS
     - insertion 262.4 ps max, 244.6 ps mean; skew 40.4 ps; clk_cfg 8.3 ps behind clk_core at the bridge
   * - ``clock-tree`` on the routed database, FF
     - insertion 159.4 ps max, 147.8 ps mean; skew 23.3 ps; clk_cfg 6.1 ps ahead at the bridge
   * - ``clock-tree`` on the clock-tree database, SS / FF
     - insertion 283.8 / 175.5 ps max; skew 36.5 / 24.1 ps
   * - every check's bad input
     - caught

The surviving mutant is a lane-issue pick in ``lmus_seq`` that can only delay one column entry from step cycle 1 to
cycle 2, still inside the column window. Side-by-side simulation of the original and the mutated design over the nine
runs and 26 stress runs showed no output difference on any edge, but no proof finished, so it is listed as a survivor,
not as equivalent.

Not covered: the SRAMs have no GDS in the platform, so DRC and LVS see their abstracts, and their timing, power and IR
drop rest on typical-only views (estimates). The kit has no antenna rules and no LVS deck, so LVS traced the GDS's metal
to the cells' pins without extracting devices.
