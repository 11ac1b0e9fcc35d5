Release 1.1: memory clock gates, hold buffers and cell count
============================================================

The layout of release 1.1 was closed in twelve development runs of the flow, each from synthesis to the final
database on the working tree between commits 931105a and 85326a8, eight threads from the fourth run on (four before),
in a build folder of their own. Each run took about two minutes. The figures below are the flow's own (ECO-stage timing
on the flow's extraction, ``make breakdown`` on the final database) unless a sign-off run is named. Release 1.0 is the
baseline (runs/13-breakdown-1.0.rst). Two sign-off runs with ``--only`` judged the layouts that decided something.

.. list-table:: Development runs
   :header-rows: 1
   :widths: 6 40 10 10 10 24

   * - run
     - change
     - setup SS, ps
     - hold FF, ps
     - placed cells
     - what it showed
   * - 1.0
     - release 1.0
     - +47.0
     - +6.4
     - 58,782
     - 5,015 hold buffers, 3,010 of them on scan hops
   * - 1
     - memory clock gates in the wrappers (x1 gate, hung in the place of the memory's leaf buffer)
     - +36.4
     - +7.2
     - not run
     - ECO stage stopped on 9 slew violations, 380 ps at each gate's output; 5,353 hold buffers at the tree stage
   * - 2
     - memory gates sized ``ICGx8DC``
     - +25.7
     - +6.7
     - 58,852
     - slew met; setup lost on a lane product path whose capture clock came 44 ps early
   * - 3
     - setup repaired to a 30 ps margin at the tree and routing stages
     - +44.7
     - +6.5
     - 58,966
     - sign-off ``--only power,placement,size,goals``: 30.73 mW, 7.034 mW outside the macros, placed cells over the
       55,500 goal
   * - 4
     - reciprocal pipeline gated; release 1.0's outline kept
     - +43.6
     - +8.8
     - not run
     - 3,519 hold buffers at the tree stage
   * - 5
     - chains stitched again by leaf after the tree; hold margin 12 ps, setup margin 43 ps, from the measurement below
     - +78.1
     - +9.1
     - 56,032
     - scan-hop hold buffers 3,356 to 75
   * - 6
     - memory gates a tree level ahead
     - +64.3
     - +9.1
     - 55,487
     - hold buffers at the memory inputs about 590 to 106
   * - 7
     - synthesis's dead scan-out buffers and tie cells removed
     - +56.3
     - +9.9
     - 55,828
     - hold buffers at the inputs 635 to 1,107 with a changed placement; sign-off ``--only slack,clocks,electrical``:
       setup +69.7 ps, and 14 slew violations up to 346 ps on the scan enable's tree
   * - 8
     - scan enable's tree repaired for slew with its case analysis lifted
     - +56.3
     - +9.1
     - 55,832
     - 
   * - B
     - trial, not kept: the inputs' hold left to the ECO stage
     - +59.7
     - +10.9
     - 55,927
     - the ECO stage added 1,231 hold buffers at the inputs, more than the stages before it had
   * - 9
     - stream and command input registers' gates a tree level ahead
     - +63.4
     - +9.8
     - 55,614
     - hold buffers at the inputs 1,107 to 685; skew at SS 69.4 ps
   * - 10
     - hold margin 10 ps, 22 ps more at the memories
     - +87.0
     - +9.7
     - 55,586
     - 
   * - 11
     - trial, not kept: no hold margin at the tree stage
     - +57.0
     - +8.6
     - 55,555
     - within the spread of runs 9 and 10
   * - 12
     - hold repair only on the ends that miss their margin
     - +63.7
     - +1.4
     - 55,064
     - sign-off ``--only slack,clocks,electrical,power,placement,size,goals``: every check and goal passed (the
       throughput goal not judged), setup +74.5 ps, hold +2.9 ps, 30.58 mW, 6.883 mW outside the macros

Memory clock gates
------------------

The wrapper's ``ICGx1`` drives the memory's clock pin, which takes 25 fF. In the first run its output slew was
380 ps at SS, against the 320 ps limit, and the memory's clock came 160 ps after the registers around it. The routed
database kept 9 slew violations, which the ECO stage cannot repair on a clock net::

   eco: routed slow setup 36.4 hold 20.9 fast setup 367.2 hold 7.2 ... slew 9 capacitance 0 fanout 0
   g_bank[4].u_bank.u_clock_gate.u_cell/GCLK  320.00  387.06  -67.06 (VIOLATED)

The late memory clock also took about 1,700 more hold buffers at the memory inputs. The tree stage now gives each
memory's gate ``ICGx8DC``, which drives the pin with a 44 ps slew. The memories' inputs then still needed about 590
hold buffers, for the memory's 50 ps hold time, with 289 ps of setup slack at SS at the worst of them. Run 6 hung each
memory gate one tree level higher, which brought the memories' clocks 20 to 30 ps ahead and their hold buffers to 106.
The memories' clock pins are held to the insertion and skew limits by ``make clock-tree-final``.

Setup
-----

In run 2 the worst path at SS was a lane product, ``g_lane[0].u_lane.scale_re_q[2]`` to ``quotient_q[0][17]``, at
+25.7 ps, with a capture clock 44 ps ahead of the launch. Release 1.0 had reached +47.0 ps on the same kind of path only
because its setup repair, which aims at zero, overshot. The stages now repair to a margin: first 30 ps (run 3), then
the measured 43 ps (run 5).

Hold buffers
------------

The measurement of the hold margins (specification, Margins) compared every endpoint's hold slack in three ways on
release 1.0's databases: placement estimate, global-route estimate and extraction. It set 12 ps at first, and 10 ps
from run 10, once the AXI port's registers were seen to make the tail and the ECO stage to catch them.

Scan hops. Stitched by location, 6,438 of the 9,919 hops crossed between leaf buffers, and the ``func`` pass of hold
repair padded them, since the SI pin's hold check in the kit's Liberty has no condition on SE. Stitched again after
the tree in its own order, 725 hops cross leaves, and 56 of them need padding.

Inputs. The stream and command input registers sit behind their gates at the far end of the tree, 30 to 40 ps after
the mean arrival that the input delays count from. Each stream bit took four to seven hold buffers. Leaving their
hold to the ECO stage (run B) made it worse, since the ECO stage, on the extraction, padded them more. Hanging their
four gates a level higher (run 9) cut the input hold buffers from 1,107 to 685. The registers behind those gates then
launch earlier, and the hold buffers on their own paths rose by about 180. The skew at SS rose from 45 to 69 ps,
inside the 80 ps limit.

Padding of ends that meet the margin. After each hold pass the router pads the ends that meet the margin narrowly,
for coupling and variation (117 ends in run 11's routing stage). The measured margins cover that, so the flow keeps
the repair to the ends that miss (tools/README.rst names the option). Run 12 placed 1,355 hold buffers instead of
1,799.

.. list-table:: Hold buffers by cause (``make breakdown``)
   :header-rows: 1

   * - cause
     - release 1.0
     - run 12
   * - scan hops
     - 3,010
     - 39
   * - input ports
     - 739
     - 628
   * - functional
     - 1,266
     - 688
   * - all
     - 5,015
     - 1,355

The scan enable's tree
----------------------

Both modes hold ``scan_en`` constant by case analysis, so the flow's timer sees no transition on its buffer tree and
``repair_design`` leaves it alone. The sign-off times that tree as a switching net. In run 7 one ``INVx2`` drove 13
inverters over 65 um with a 346 ps slew at SS::

   fail slew/func/SS: 14 pins over; worst rebuffer487/A 0.3456 ns (at most 0.32), rebuffer4232/A 0.3451 ns (at most 0.32)

The flow now lifts the case analysis for its slew and load repair at the tree and routing stages and for the ECO
stage's electrical count, and the sign-off run of run 12 passed every electrical item.

Other
-----

The stitching of the chains after global placement disconnects the scan outputs that synthesis had tied low through
16 buffers from tie cells. Those cells drove nothing in release 1.0, and the flow now removes them.

The rate check (``make rate-check``) did not decide the comparison with the masked rate unit in 30 minutes once the
table's wrapper held its clock gate (``rate-check: FAIL, rate-check: no answer (code 2)``, at two and at eight
threads). With the wrapper as a box compared at its pins, as the table macro was before, it is equivalent again in a
minute, and the bad rate unit is still found not equivalent.

Power recovery. After release 1.1's runs, one more development run of commit 4735c4c added a power recovery pass to the
routing stage, after its repairs and held to the 43 ps setup margin, to downsize what the repairs had enlarged. It
changed no cell: every move that it tried was taken back (``1sx``, ``2bx``, ``3rx``, ``30fx`` in its table, nothing
resized or removed), and the routed database read within 3 ps of the release layout's slack. The pass is not in the
flow.

Not run: the development runs had no whole sign-off. Their sign-off runs left out the function, DRC, LVS and IR checks,
which the release run made (runs/15-release-1.1.rst).
