Release 1.3: spare cells in both grades
=======================================

Release 1.3 adds 972 spare cells to the base layout of both grades (specification, Spare cells) and answers the review
of release 1.2. The RTL, the constraints, the outline and every target are those of release 1.2.

Development runs
----------------

The first population had 48 sites of ten gates and a tie cell and 27 groups of four flops (663 cells), with keep-outs
of 4 um around the macro halos and the slice band. Its 800 MHz flow, from the global placement of release 1.2 on,
passed the sign-off's logic, timing and power groups (``--only logic,timing,power``): structure, equivalence with the
synthesized netlist and the RTL, crossings, slack (+88.3 ps setup at SS, +3.4 ps hold at FF), 30.40 mW. The spares
needed no entry in the sign-off configuration. The spare check then failed its own limits of the plan as it stood (30 um
from a core site, 40 um for a fix): the east strip beside the outer banks lay 64 um from the nearest spare gate, and a
fix in the ingest found its sixth site 91 um from its farthest register. The keep-outs had emptied the strip and the
bands above and below the bank stack, where ingest, rate and pivot registers sit. The plan's reviewer found the same
from the geometry alone (S1 in the review table).

The plan was changed as the specification now gives it: keep-outs of 1 um, candidates only among placed logic, six
sites among each control unit's registers before the fill, 60 sites, an XOR beside the XNOR in every site (S4), eight
flops a group and four ``clk_cfg`` groups spread over the ``clk_cfg`` registers, which stand both at the south edge
and beside the table. The reach limits were derived again from the candidates' area (70 um for 95% of a unit's
registers, 100 um for any, 75 um from any core site, 50 um for ``clk_cfg`` flops). At 1 GHz this population's whole
sign-off passed every check but the record (the development configuration has none), at 8.56 mW outside the memories.

With six ``clk_core`` groups on the last and farthest fill sites, the 800 MHz tree had 621 clock buffers against 595
with all groups among the units' registers, and clock power read 2.35 against 2.25 mW; power outside the memories
was 6.91 mW against 6.77. The groups now stand among registers only (commit 597206b).

Two of the project's own steps stopped on the unused spare flops, whose clock no edge reaches, since their gate is held
off: the flow's ``check_setup`` in continuous integration (224 unclocked register pins) and the hand-off constraints'
mean clock arrival (no arrival at ``spare_00_core_flop_0/CLK``), which stopped the first record run before sign-off.
Both now pass those pins alone: a functional register with a held clock still fails the flow's check (third bad
constraint file), and the stage reports and the clock-tree check leave out a spare flop only while no clock reaches it.
The tree builder put a buffer between each spare gate and its eight flops; the spare check follows the clock through
the builder's buffers.

Hold buffers by cause (R5-1)
----------------------------

``make breakdown`` now sorts hold buffer chains by where they end. Release 1.1 was rebuilt from 4071410 (55,064 cells,
its release figure) and read with the same script; release 1.2's split by end was not recorded and its database was
not rebuilt, so only its three causes from runs/17 stand.

.. list-table::
   :header-rows: 1

   * - hold buffers, by cause and end
     - 1.1, 800 MHz
     - 1.2, 800 MHz
     - 1.3 with six flop groups on fill sites
     - 1.3, ``lmus``
     - 1.3, ``lmus_1g``
   * - functional: memory inputs
     - 69
     -
     - 328
     - 88
     - 156
   * - functional: AXI bridge, ``clk_core`` registers
     - 94
     -
     - 187
     - 160
     - 158
   * - functional: AXI bridge, ``clk_cfg`` registers
     - 75
     -
     - 96
     - 104
     - 100
   * - functional: other registers
     - 249
     -
     - 154
     - 86
     - 128
   * - functional: unnamed logic
     - 201
     -
     - 371
     - 384
     - 392
   * - functional, in all
     - 688
     - 786
     - 1,136
     - 822
     - 934
   * - ports
     - 628
     - 800
     - 403
     - 359
     - 780
   * - scan hops
     - 39
     - 40
     - 39
     - 38
     - 33
   * - all
     - 1,355
     - 1,626
     - 1,578
     - 1,219
     - 1,747

The bridge's ``clk_core`` registers took 64 to 93 buffers more than in release 1.1 in every 1.3 run. That is the
24 ps that hold repair keeps on the crossing since release 1.2 (R4-2), a margin the specification sets from
measurement. Every other end moves by up to 240 buffers between two runs of the same RTL and constraints whose only
difference is where six spare flop groups stand: the memory inputs from 328 to 88, the ports the other way. The
memories' clock gates hang a tree level ahead on twins of the buffers near them, so their inputs' hold depends on which
buffers the tree puts where, and the port registers' likewise. The 271 buffers of release 1.2 are of that kind and
size, so no cause-level fix of the flow is plain, and the flow was not changed for them. Release 1.3 places 1,219 at
800 MHz, 136 fewer than release 1.1.

Release runs
------------

Both runs used clean clones with the folder of locked limits and the locked testbench beside them, on eight threads.

- Record run: a clone of cc541a6 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with the own checks left out
  (``GRADE_CHECKS=`` and ``SHARED_CHECKS=``). It built every stage of both grades to the GDS and stopped at the
  hand-off constraints, on the spare flops that no clock reaches. The clone was then moved to 9502cc0, which changes
  the constraint writer and the flow's checks but no input of a flow stage, so the same command kept the stage
  databases (each stage reruns only when the checksum of its inputs changes), wrote the views and ran the whole
  sign-off: SIGNOFF PASS for ``lmus`` and for ``lmus_1g``, 28 passed each with the record not applicable. Its rows of
  ``runs/signoff.csv`` and its layout pictures are commit 3b31b0a.
- Release run: a fresh clone of 3b31b0a ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in an empty build
  folder. It rebuilt every stage of both grades, ran the whole sign-off of each
  under the release bars with the checks of that grade's layout, the spare check and the integration trial on its
  views among them, and then the checks of the RTL and of the checks themselves. It gave SIGNOFF PASS for both grades,
  29 passed each with the record among them, and every own check passed with its bad input caught. The run exited 0
  after 77 minutes of wall time.

.. code-block:: text

   lmus     PASS  lock, placement, size, structure, bench, design, grid, crossings, coverage, equiv, macros, parasitics,
                  electrical, corners, slack, lvs, rtl, gatesim, mutants, drc, exceptions, constrained, clocks, sdc,
                  power, routing, ir, goals, record
            N/A   frozen, rebuilt, antenna, levels, faults
            SIGNOFF PASS lmus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lmus_1g  PASS  the same 29 checks
            SIGNOFF PASS lmus_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
~~~~~~~~~~

In each grade the release run ran ``make reset-xcheck-netlist``, ``slvt-share`` (6.08% and 12.83%), ``slice-check``
(2,808 registers, worst 0.000 um), ``spare-check``, ``scan-shift`` (16 chains, 9,935 flops, the 224 spare flops in
none), ``clock-tree`` and ``clock-tree-final`` at SS and FF, the late-memory case that the clock-tree check must
fail, and ``integration-trial`` on the grade's views (every gap within 5 ps). All passed, and the late memory was
caught. Then, once for both: ``make reset-xcheck``, ``memory-gating``, ``step-length``, ``lanes-range``, every check's
bad input (``make test-checks``, the two bad inputs of the spare check among them, ``test-integration-trial``),
``mutant-proof`` and ``mutant-equivalence`` with their bad mutants. All passed.

The spare check on the final layouts, from each unit's registers (95th percentile and farthest, in um):

.. list-table::
   :header-rows: 1

   * - unit
     - ``lmus``
     - ``lmus_1g``
   * - ``u_axil``
     - 59.5, 60.9
     - 59.2, 60.6
   * - ``u_seq``
     - 39.2, 56.0
     - 39.3, 55.7
   * - ``u_rate``
     - 58.9, 63.7
     - 59.2, 63.7
   * - ``u_ingest``
     - 62.5, 66.2
     - 62.8, 66.4
   * - ``u_loader``
     - 40.8, 42.6
     - 40.8, 42.5
   * - ``u_pivot``
     - 46.7, 73.0
     - 47.3, 74.5
   * - nearest spare of any gate kind, from any core site
     - 55.4
     - 52.7
   * - nearest ``clk_core`` flop from any core site, nearest ``clk_cfg`` flop from any ``clk_cfg`` register
     - 63.4, 29.4
     - 71.0, 20.9

The limits are 70 and 100 um for a fix, 75 um from a core site and 50 um for the ``clk_cfg`` flops. The ingest's
registers in the east strip and the pivot unit's below the bank stack are the farthest, as the specification
expects. Outside ``make signoff``, ``make clock-gating`` on the 1.3 databases of both grades found 454 clock gates,
each of which clocks a register or memory, and 9,666 of 9,935 registers behind a gate (97.29%), the 972 spares left
out.

Release 1.2 and 1.3 side by side
--------------------------------

Release 1.2's figures are from its release run (runs/18-release-1.2.rst), 1.3's from the release run above.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 ``lmus``
     - 1.3 ``lmus``
     - 1.2 ``lmus_1g``
     - 1.3 ``lmus_1g``
   * - spares: gates, ties, clock gates, flops
     - none
     - 660, 60, 28, 224
     - none
     - 660, 60, 28, 224
   * - placed cells
     - 55,400
     - 55,841
     - 56,787
     - 58,167
   * - of which spares, hold buffers, clock buffers
     - 0, 1,626, 550
     - 972, 1,219, 595
     - 0, not recorded, not recorded
     - 972, 1,747, 547
   * - cell area
     - 8,905 um2
     - 9,072 um2 (159 in spares)
     - 9,066 um2
     - 9,268 um2 (159 in spares)
   * - power at the workload, outside the memories
     - 30.36 mW, 6.67 mW
     - 30.46 mW, 6.77 mW
     - 37.90 mW, 8.57 mW
     - 37.80 mW, 8.47 mW
   * - clock power (sign-off)
     - not recorded
     - 2.25 mW
     - not recorded
     - 2.61 mW
   * - setup ``func`` at SS, hold at FF
     - +74.6 ps, +5.3 ps
     - +81.1 ps, +5.4 ps
     - +35.4 ps, +8.4 ps
     - +31.6 ps, +8.6 ps
   * - ``clk_core`` insertion at SS, skew at SS with the memories
     - 253.2 ps, 63.3 ps
     - 273.8 ps, 54.6 ps
     - 263.7 ps, 56.1 ps
     - 260.2 ps, 34.6 ps
   * - wire length
     - 456,794 um
     - 457,710 um
     - 462,669 um
     - 465,632 um

Each grade's spares are 972 cells, 159 um2 and, by the sign-off's power table, about 9 uW at the workload: the clock
pins of the 28 gates and leakage. The rest of each difference comes from the tree and repair around them. At 800 MHz
the tree took 45 clock buffers more (28 of them between a spare gate and its flops, which never switch) and 0.10 mW
more outside the memories, while repair placed fewer cells; at 1 GHz the grade drew 0.09 mW less. The LEF of each
grade is line for line that of release 1.2, so the pins and obstructions that the SoC sees are unchanged.
