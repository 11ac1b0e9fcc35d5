Integration notes
=================

Lillooet-MUS is delivered as one hard macro. The SoC places four copies, one per component carrier, each beside the
channel estimator that feeds its Gram stream and below the scheduler core that sends its commands.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS, LEF
     - ``make views``, from the final database
   * - netlist, SPEF
     - ``make views``, from the final database and its extraction
   * - Liberty, slow and fast
     - ``make views``, one timing model per corner, each written in a session with that corner alone
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - slice placement script and site list
     - ``flow/lmus/slices.tcl`` and the site list that it writes

Pins and supplies
-----------------

The Gram stream pins are on the east edge, the command pins on the west half of the north edge, the result pins on its
east half, and the AXI4-Lite pins on the south edge. Clocks, resets and scan pins are at the southwest corner. The
supplies are the M8 and M9 straps of the block's grid. The block routes signals on M2 to M7 and uses no layer above M7 for
signals.

Clocks
------

``clk_core`` and ``clk_cfg`` must come from the same source, ``clk_cfg`` divided by two with its rising edges aligned to
every second ``clk_core`` edge. The block is timed for up to 25 ps of skew between the two pins, early or late. The SoC
must hold its divider and clock spine to that, at every corner. Both pins are at the southwest corner, where the SoC's
clock spine ends beside the divider.

Resets and restart
------------------

The two reset pins are asynchronous and may be asserted independently. The block synchronizes each to its own clock, so
each clock must run for at least two edges while its reset is asserted and after it is released. A port can still complete
a transfer in the first two edges after its reset pin falls (doc/interface.rst, Resets).

After a core reset, the channel estimator must restart the Gram stream at a block boundary, and the scheduler core must
restart the result stream at a packet boundary and resend every command that had no complete result. Both tables in the
core domain must be written again after a core reset: the pool table is cleared, and the throughput table keeps its
contents but is not known after power-up.

Scheduler protocol
------------------

The scheduler sends commands in slot order. When a slot has no group ready at its start, it sends a slot marker
(``n = 0``) for that slot, so that the Gram blocks of the next slot but one are not held. It reads one result per
command, in command order, and matches them by tag. A result with ``missing_block`` means that a Gram block of that slot
was dropped (its header was bad) and the slot moved on.

Power
-----

For the SoC's IR analysis each Gram bank counts 2.5 mW and the throughput table 1.5 mW. The block's own static drop is
held to 2% of the supply with its straps fed at the block pins, and the SoC's grid drop to those pins comes on top.
