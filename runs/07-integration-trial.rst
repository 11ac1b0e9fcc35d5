Integration trial of the release 1.0 views
==========================================

``make integration-trial`` ran in the release 1.0 build (runs/06-release-1.0.rst) on the views in
``build/flow/views``, in a scratch folder of its own, as an integrator would read them. The router's database took the
kit's technology LEF and the block's LEF, and then the netlist with the kit's cell LEFs and Liberty and the block's
SPEF. OpenSTA timed a top that holds one instance of the block, by each of the four Liberty models, under the
hand-off SDC of the same mode and corner. The block's own timing of the same ports came from the final database in the
router, with the same SDC. The trial ended ``integration-trial: PASS, every gap within 5 ps``, with 93 items passed.

.. list-table:: Views against each other and the RTL
   :header-rows: 1

   * - item
     - result
   * - pins: LEF, netlist and each Liberty model against the RTL ports
     - 413 bits each, names, directions and bus widths equal
   * - LEF size against the final die
     - 136.188 x 204.390 um, equal
   * - supply pins
     - VDD and VSS on M8 and M9 in the LEF, the same two in every Liberty model
   * - netlist
     - 58,791 instances linked against the kit's cells, no fill or tap cell
   * - SPEF
     - 73 drivers without parasitics, the same 73 as on the final database
   * - GDS
     - one top cell, ``lmus``, of the die's size
   * - SDCs
     - all four self-contained, every name matched in the top and on the database
   * - Liberty conditions
     - SS 0.63 V 100 C (PVT_0P63V_100C) and FF 0.77 V 0 C (PVT_0P77V_0C), as the kit's libraries state them

Each port group's worst setup and hold slack, and its latest and earliest clock-to-output, were compared between the
model and the block in each mode at each corner: 64 items, four groups (Gram, command and result, AXI, scan). The
tolerance is 5 ps, below the 8 ps hold uncertainty, so a gap that passes cannot turn a met hold check into a miss
unnoticed. The gaps ran from -0.6 to +0.9 ps.

.. list-table:: ``func``, model against block (worst over each group)
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - clock-to-output SS, late
   * - Gram
     - +261.7 / +261.7 ps
     - +75.8 / +76.2 ps
     - +487.0 / +486.9 ps
     - +25.5 / +25.9 ps
     - 702.8 / 702.1 ps
   * - command and result
     - +182.8 / +183.0 ps
     - +70.3 / +70.6 ps
     - +391.2 / +391.2 ps
     - +23.2 / +23.5 ps
     - 667.2 / 666.2 ps
   * - AXI
     - +886.6 / +886.6 ps
     - +25.2 / +25.1 ps
     - +1047.4 / +1047.4 ps
     - +6.9 / +6.8 ps
     - 501.3 / 500.9 ps
   * - scan
     - +364.6 / +364.6 ps
     - +56.4 / +56.3 ps
     - +476.8 / +476.8 ps
     - +19.2 / +19.1 ps
     - 604.1 / 603.3 ps

Fixed at the cause during the trial's development, on the same layout:

- The first hand-off SDCs carried the slow corner's mean clock arrival only. Timed at FF, ``gram_ready`` hold read
  -16.7 ps, where sign-off reads +70 ps. Each mode now has an SDC per corner with that corner's means.
- Those SDCs took the midway mean of early and late arrival for both sides, which read setup about 20 ps optimistic at
  SS against sign-off (``gram_data[5]``, 491.8 against 471.0 ps). The late mean now serves ``-max`` and the early mean
  ``-min``.

Left as they are, and stated in the integration notes:

- The hand-off SDCs read within a few ps of sign-off, on the safe side at the worst ports: the Gram inputs' setup
  +261.7 ps against sign-off's +267.4, and the AXI inputs' hold at FF +6.8 ps against +8.5. Sign-off counts from one
  reference register; the SDCs count from the mean over all registers.
- The reset pins are bounded by a maximum delay that ignores clock latency, which a timing model can only hold as a
  setup check from its clock pin. The model's reset slack is 130 to 230 ps larger than the block's, so the SoC must
  bound those two wires itself. The trial prints them as notes, not as items.
- The models' delays carry no derate of their own, so the SoC must apply its derates to the block's instance too.
- ``axi_araddr[1:0]``, ``axi_awaddr[1:0]`` and the protection inputs, which the block does not read, and ``scan_en``,
  which case analysis holds, are untimed in both the model and the block.

Not tried: the SoC's connection to the block's M9 straps in a top-level layout, and the views in any tool other than the
router and OpenSTA. A copy of the views with ``gram_last`` renamed in the LEF made the trial fail on that one item
(``make test-integration-trial``, in the same run).
