First layout and whole sign-off
===============================

The flow ran every stage to a merged GDS for the first time, from commit ba7106f, and the whole sign-off command ran on
that layout. The clock tree came out at 280 to 300 ps of insertion at the slow corner, and hold repair added 3,845
buffers in ``func``. Timing was met in both modes at all three corners, and the router left no violation.

.. code-block:: text

   FAIL   mutants  with no mutant on, run test=workload of lmus_tb does not pass on the RTL as Yosys reads it
   FAIL   structure  10 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
   FAIL   ir       drop/VDD - 2.641 % (at most 2), 18.5 mV at g_bank[0].u_bank.u_macro (91, 33.36)
   FAIL   drc      rule/M7.W.2 - 2037 of 'Max. horizontal width of M7 : 640nm' at (31.86, 107.19) ...
   FAIL   electrical  slew/func/SS - 1 pins over; worst hold12108/Y 0.3455 ns (at most 0.32)
   FAIL   electrical  port_buffers - 33 ports meet logic with no buffer or pad between: axi_araddr[10], ...
   FAIL   record   runs/signoff.csv has no row for lmus
   PASS   gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, power, lvs, corners,
          parasitics, slack, clocks, sdc, constrained, exceptions, goals

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +33.2 / +248.8 / +332.4 ps
   * - hold slack, ``func``, SS / TT / FF
     - +20.5 / +7.4 / +2.5 ps
   * - clock latency, skew (sign-off's measure)
     - 258 ps, 32 ps
   * - placed cells, cell area, utilization
     - 58,682, 9,132 um2, 57.7%
   * - wire length, vias
     - 477 mm, 744,795
   * - power at the workload (typical corner)
     - 49.2 mW, of which 42.1 mW in the macros
   * - static IR drop
     - 2.64% on VDD
   * - DRC markers of the kit's deck, on its sample of the die's 10 um windows
     - 2,037, all M7.W.2 (the count of windows was not kept)
   * - coverage, lines and branches
     - 99.4%, 97.8%

Diagnosis and fixes:

- mutants: the Yosys-based reader that the mutant check uses misread one variable-base part-select write in
  ``lmus_rate`` (the decoding order), so its copy of the design failed the workload run with no mutant on. The write
  is now a loop over the eight ranks, the same function in a form that every reader takes alike (commit ec5fc25).
- structure: the ten inputs are the AXI protection bits and address bits 1:0, which the interface description now
  states are ignored. They are listed under ``[[allow]]`` with that reason.
- ir: the worst drop sat at bank 0. Its current ran along the bank's M4 supply pins to the nearest via stack, 10.8 um
  away, rather than through the M8 straps. The next run halves the M9 strap pitch.
- drc: every marker is an M7 shape wider than 640 nm across the layer, at the via stacks from the 1.6 um M9 straps
  down to the rails. The next run caps each stack at four cut columns.
- electrical: one hold buffer drove a long wire, and the AXI ports reached logic directly. The next run buffers every
  port and repairs slew after hold repair.

Not run in this pass: the record check (no row yet), antenna rules (the kit has none), frozen, levels and faults (no
entries).
