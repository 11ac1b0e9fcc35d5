ECO stage on a routed database with hold misses
===============================================

The ECO stage (``flow/lib/eco.tcl`` with the block's settings in ``flow/lmus/eco.tcl``) runs between routing and the
final database. It was run twice at commit db9fe18 and its fix of the removed-cell count, once on the flow's own routed
database and once on a scratch routed database built to miss hold. All figures below are the flow's own timing
(extracted with the kit's rules, both corners, ``report.tcl``), not the sign-off command's.

Clean route
-----------

On ``build/flow/route/route.odb`` the stage found nothing to repair and wrote the database unchanged::

   eco: routed slow setup 47.0 hold 25.4 fast setup 356.5 hold 6.4 slow shift_hold 25.4 fast shift_hold 6.4 slew 0 capacitance 0 fanout 0
   eco: no violation at either corner, the routed database passes unchanged

Scratch build with hold misses
------------------------------

The first scratch build took away only the memories' extra hold margin (``macro_hold_margin 0``) in the clock-tree and
routing stages. Its routed database no longer misses hold at the memories: the fast corner held +7.3 ps, since the
memories' clocks now hang on leaf buffers of their own beside the pins. The -12 ps miss that led to the margin (runs/03)
does not come back, so it could not serve.

The second scratch build also set the general hold margin to -10 ps, which ends hold padding 10 ps short of zero. It
started from the flow's placed database, with a setup file in the scratch folder that sources ``flow/lmus/setup.tcl``
and overrides two values. That setting was not committed as the flow's::

   source flow/lmus/setup.tcl
   set macro_hold_margin 0
   set hold_margin -10

The clock-tree stage then added 914 hold buffers instead of 3,646, and the routed database missed hold at the fast
corner on 426 endpoints, mostly in ``u_seq`` and at the AXI input registers (``u_axil.wdata_q``, ``word_q``)::

   u_axil.wdata_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  160.89  155.30   -5.59 (VIOLATED)
   u_axil.wdata_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  160.88  155.95   -4.93 (VIOLATED)
   u_axil.word_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    162.99  158.15   -4.84 (VIOLATED)

The ECO stage, with the committed settings (5 ps of hold margin, no extra margin at the memories), repaired hold in
``func`` and again with the scan enable free, placed only the new and resized cells, and routed the touched nets again::

   eco: routed slow setup 20.4 hold 2.5 fast setup 329.7 hold -5.6 slow shift_hold 2.5 fast shift_hold -5.6 slew 0 capacitance 0 fanout 0
   eco: repairing hold
   eco: 3087 cells new or resized, 0 removed
   eco: 5970 nets routed again
   eco: after repair slow setup 20.5 hold 24.9 fast setup 329.8 hold 8.4 slow shift_hold 24.9 fast shift_hold 8.4 slew 0 capacitance 0 fanout 0
   eco: 0 cells moved that were neither new nor resized

.. list-table:: Scratch routed database before and after the ECO stage
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - ``func`` setup WNS, SS / FF
     - +20.4 / +333.6 ps
     - +20.5 / +333.7 ps
   * - ``func`` hold WNS, SS / FF
     - +2.5 / -5.6 ps
     - +24.9 / +8.4 ps
   * - ``func`` hold TNS, FF
     - -207.1 ps
     - 0
   * - ``shift`` hold WNS, SS / FF
     - +2.5 / -5.6 ps
     - +24.9 / +8.4 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - cells added
     - 
     - 2,684 BUFx2 and 80 BUFx4 (RVT)
   * - cells resized
     - 
     - 323 port and hold buffers (132 BUFx3 SLVT to BUFx2 RVT, 38 to BUFx4 RVT, 153 BUFx2 to BUFx4 RVT)
   * - other cells moved
     - 
     - 0
   * - router violations after the incremental route
     - 0
     - 0
   * - sliced registers on their sites (``make slice-check``)
     - 
     - 2,808, worst 0.000 um
   * - SLVT share (``make slvt-share``)
     - 8.56% of 54,836 cells
     - 7.85% of 57,600 cells

The stage took 70 s on four threads, with the four timing reports. Hold repair pads every endpoint under its margin,
so it added buffers on far more endpoints than missed, and the slow corner's hold rose with them.

Not run: the sign-off command was not run on the scratch database, so the figures are the flow's own. How the flow's
timing compares with the sign-off command's on the final database is given in the closing run's record.
