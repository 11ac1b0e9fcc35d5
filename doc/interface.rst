Lillooet-MUS interface
======================

The block has four functional interfaces: the Gram stream from the channel estimator, the group command and the result
stream of the scheduler core, and an AXI4-Lite port for the tables and status. Everything except the AXI4-Lite port
runs on ``clk_core``. The AXI4-Lite port runs on ``clk_cfg``, which is ``clk_core`` divided by two from the same
source, with rising edges aligned to every second ``clk_core`` edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 800 MHz (``lmus``) or 1 GHz (``lmus_1g``)
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, half the ``clk_core`` rate (400 or 500 MHz), divided from the source of ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration-domain reset, active low
   * - ``gram_valid``, ``gram_ready``
     - in, out
     - 1, 1
     - clk_core
     - Gram stream handshake
   * - ``gram_data``
     - in
     - 128
     - clk_core
     - Gram stream beat
   * - ``gram_last``
     - in
     - 1
     - clk_core
     - last beat of a Gram block
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - clk_core
     - group command handshake
   * - ``cmd_data``
     - in
     - 64
     - clk_core
     - group command
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk_core
     - result handshake
   * - ``res_data``
     - out
     - 64
     - clk_core
     - result beat
   * - ``res_last``
     - out
     - 1
     - clk_core
     - last beat of a result packet
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - 
     -
     - clk_cfg
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains 0 to 14 on ``clk_core``, chain 15 on ``clk_cfg``

Every valid/ready pair transfers a beat on a rising clock edge where both are high. A source must not withdraw valid or
change its data before the transfer. ``axi_awprot`` and ``axi_arprot`` are ignored, and so are address bits 1:0, since
every register and table word is 32 bits wide and written by byte strobes.

Gram stream
-----------

A Gram block carries one subband of one slot: a header beat and 34 data beats, 35 beats in all, with ``gram_last`` on
the last data beat. A slot of eight subbands is 280 beats. Blocks must arrive in slot order: every block of slot ``s``
before any block of a later slot.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - start code, ``0xC35A``
   * - 18:16
     - subband ``b``
   * - 23:19
     - exponent of the subband (carried, not used by the datapath)
   * - 39:24
     - sigma^2, 16-bit two's complement, must be positive
   * - 55:40
     - slot count ``s`` (16 bits)
   * - 127:56
     - ignored

Data beat ``t`` (1 to 34) holds Gram entries ``4(t-1)`` to ``4(t-1)+3``, entry ``e`` in bits ``32(e mod 4) + 31`` to
``32(e mod 4)``. An entry is ``{imaginary[15:0], real[15:0]}``. The 136 entries are the upper triangle of the 16-user pool in
row-major order, so pool pair ``(i, j)`` with ``i <= j`` is entry ``e = 16 i - i(i-1)/2 + (j - i)``.

A block must carry exactly 34 data beats. The block is framed by ``gram_last`` alone: data beats after the 34th are
dropped, and a block that ends early is completed with the entries it carried, the rest of the half keeping its old
contents. A good header beat with ``gram_last`` is a block of no data beats. Its tag, sigma^2 and block-complete flag
are set as for any accepted block, every entry keeps its old contents (unknown in a half that no block has written since
power-up), and the next beat is a header.

Each subband has its own bank, split into two halves by the low bit of the slot count. In a half, word ``w`` (0 to 67)
holds entries ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32), and word 127 holds the header.

A header waits until the block before it has been written, which ends with that block's header word. The header word
is written within 5 cycles after the block's last beat, plus one cycle for every cycle in which the loader reads the
same bank meanwhile (loading a subband of eight users reads its bank for 37 cycles in a row). A header that nothing
holds is taken within 6 cycles after the later of its offer and that write. The first header after a core reset counts
from the end of the reset window in place of the write. A held header (see Acceptance of a header) is taken within 64
cycles after the later of two transfers: the command that closes its half's slot, and beat 0 of the last result of
that slot.

Acceptance of a header
~~~~~~~~~~~~~~~~~~~~~~

Each bank half has a slot tag, a tag-valid flag and a block-complete flag. A header for subband ``b`` and slot ``s``
addresses half ``h = s mod 2`` of bank ``b``, whose tag is ``t``.

1. The header is bad, and the block is dropped through the next ``gram_last``, when the start code differs, sigma^2 is
   zero or negative, or the half holds a valid tag ``t`` for which ``s`` is not newer than ``t`` (a repeated or stale
   block). A bad header sets the status flag ``bad_header``.
2. Otherwise, when the tag is valid, the header is held (``gram_ready`` low) until slot ``t`` is closed and no queued or
   running group belongs to it. Slot ``t`` is closed once a command of a newer slot has been accepted, or once ``t`` is
   retired. A group has ended once its last subband has been eliminated, whether or not its result has been taken.
3. The header is then accepted. The half's tag becomes ``s``, tag-valid is set and block-complete is cleared at once.
   The data beats are written, the header word is written last, and block-complete is set with that write.

Slot counts
~~~~~~~~~~~

Slot counts are 16 bits wide and wrap. The block keeps the newest count ``n`` that it has received since the core reset,
from a header with a good start code or from a command that is neither malformed nor old. Every such count, and the
count of every command, must lie within 32767 slots of the ``n`` that the block holds when it takes the count, older or
newer. A command is taken at its transfer, and a header when it is checked, two cycles after the later of its offer and
the write of the block before it. The block places each count on that side of ``n``: ``a`` is newer than ``n`` when
``(a - n) mod 2^16`` lies in 1 to 32767, and older when it lies in 32769 to 65535. Every comparison of slot counts in
this description treats them as positions on that line.

Two sources meet the rule in whatever order their transfers arrive when each of them skips less than 32767 slots, and
the last header and the last command sent are for slots less than 32768 apart at every moment. A source that stops while
the other goes on must therefore resume within that distance, or after a core reset.

A stored count is retired once ``n`` is 32768 or more slots past it. This applies to the tag of each half, the newest
header seen, the slot of a checked header that waits to be accepted, the last accepted command and the slot of each
queued or running group. A retired count is older than every count that is not retired, and equal to none of them. A
good header is therefore never stale against a retired tag, and a retired slot is closed. A group whose slot is retired
before its last subband has started ends with ``missing_block``. This needs commands 32768 slots ahead of a waiting
group, and whether such a group is computed or ends so depends on timing. A running group of a retired slot holds every
half whose tag is retired until it has ended.

A bank write that meets a loader read of the same bank waits one cycle, and ``gram_ready`` is low while it waits.

Group command
-------------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - pool indices, position ``k`` in bits ``4k + 3`` to ``4k``
   * - 35:32
     - user count ``n``, 0 to 8
   * - 39:36
     - reserved, must be 0
   * - 47:40
     - tag, returned in the result
   * - 63:48
     - slot count ``s``

A command with ``n = 0`` is a slot marker. It closes every slot older than ``s`` and returns a result with no rates.
The scheduler sends one at the start of a slot that has no group ready, so that the blocks of slot ``s + 1`` are not held
behind slot ``s - 1``.

A command is malformed when ``n > 8``, the reserved field is not 0, or two of its first ``n`` indices are equal. A command
is old when its slot is older than the slot of the last command accepted since the core reset. Both kinds return an
error result and are otherwise ignored (an old command closes nothing). A command can be both, and then carries both flags.

Commands enter a queue of four, and ``cmd_ready`` is high whenever the queue has room. At acceptance the block copies
the eight-bit user identifiers of the ``n`` pool indices out of the pool table of slot ``s mod 4``. A later change of
the table does not affect the command.

A group needs, for every subband ``b``, half ``s mod 2`` of bank ``b`` with tag ``s`` and block-complete set. It waits
until then, unless the block can no longer arrive. When a header of a slot newer than ``s`` has been seen on the stream
(accepted, held, or bad for its sigma^2 or its slot; a beat without the start code does not count) while the block of
``(b, s)`` is not complete, or once slot ``s`` is retired, the group ends at once with the ``missing_block`` error, and
its remaining subbands are skipped.

Result
------

Every command returns exactly one result packet of six beats, ``res_last`` on the sixth, in command order, errors
included.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - slot count of the command
   * - 23:16
     - tag of the command
   * - 27:24
     - user count ``n`` as received
   * - 28
     - ``malformed``
   * - 29
     - ``old_slot``
   * - 30
     - ``missing_block``
   * - 31
     - 0
   * - 63:32
     - metric, unsigned with 6 fractional bits

Beats 1 and 2 hold the rate sums ``R_k`` (13 bits, zero-extended to 16), position ``k`` in beat ``1 + k / 4``, bits
``16 (k mod 4) + 15`` to ``16 (k mod 4)``. Beats 3 to 5 hold a 192-bit vector ``O``, beat ``3 + i`` being bits
``64 i + 63`` to ``64 i``. ``O[24 b + 3 j + 2 : 24 b + 3 j]`` is the position decoded ``j``-th in subband ``b``. Positions
``k >= n`` and orders ``j >= n`` are 0. In a marker or an error result (``missing_block`` included), everything after
beat 0 is 0, and so is the metric.

AXI4-Lite registers and tables
------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4D5553
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - bit 0 ``bad_header``, bit 1 ``malformed``, bit 2 ``old_slot``, bit 3 ``missing_block``, sticky
   * - 0x008
     - ``RESULTS``
     - RO
     - result packets sent since the core reset, wrapping
   * - 0x100 to 0x13C
     - pool table
     - RW
     - word ``0x100 + 16 t + 4 q`` holds the identifiers of pool indices ``4q`` to ``4q + 3`` of table ``t`` (slot
       mod 4), one byte each, index ``4q`` in bits 7:0; byte strobes apply
   * - 0x400 to 0x7FC
     - throughput table
     - RW
     - word ``0x400 + 4 u``: inverse average throughput of user ``u``, bits 15:0 in unsigned 4.12. Bits 31:16 are
       stored and read back, and not used. A write needs all four strobes.

In ``STATUS``, ``bad_header`` is set by the ``clk_core`` edge at which its header beat is taken, ``malformed`` and
``old_slot`` by the second edge after the command's transfer, and ``missing_block`` before beat 0 of its result.
``RESULTS`` counts a packet within two edges of the transfer of its last beat. A read samples both registers once,
between its address handshake and its response.

Every other address, a write to ``ID`` or ``RESULTS``, and a throughput-table write with partial strobes, completes
with SLVERR and no effect. A read answered SLVERR returns 0. The ``ID`` register lives in the ``clk_cfg`` domain. All
others live in the core domain and are reached through a bridge that holds its request until the core side
acknowledges it. The port handles one access at a time. A write is taken when both ``axi_awvalid`` and ``axi_wvalid``
are high. When a write and a read are both pending, the write is served first. An access is answered within 8
``clk_cfg`` cycles of its address handshake, throughput-table accesses included. The first access after a configuration
reset may in addition wait until the core side has finished an access that the reset cut off.

Contention
----------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - a Gram bank
     - loader read and ingest write in one cycle
     - the read is served, the write waits a cycle and ``gram_ready`` is low for that cycle
   * - the throughput table
     - rate-unit read and AXI access in one cycle
     - the rate unit is served, the AXI access waits for a free cycle, up to 8 ``clk_core`` cycles
   * - the throughput table
     - AXI write and a group's metric
     - the metric reads the words after the group's last subband has been eliminated, so a write between the
       command's transfer and beat 0 of its result may or may not be seen
   * - the pool table
     - AXI write and command acceptance in one cycle
     - the command copies the old identifiers. A command accepted between the write's address handshake and its
       response may copy either, and one accepted after the write response copies the new ones.
   * - a bank half
     - a Gram block and groups of the slot that the half holds
     - the header is held until that slot is closed and its groups have ended, a group having ended once its last
       subband has been eliminated, whether or not its result has been taken (see Acceptance of a header)
   * - the AXI port
     - a write and a read pending together
     - the write is served first
   * - ``STATUS``
     - a W1C write and a new event of the same bit in one cycle
     - the bit stays set

Resets
------

Each reset pin passes a two-stage synchronizer in its own domain. A domain is in reset from the second rising edge of
its clock after the pin falls until the second rising edge after the pin rises. Up to two edges after the pin falls, a
port may still complete a transfer. From then on, every ready and valid output of the domain's ports is low, so no port
accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - empties the command queue and every context, clears all bank tags and block-complete flags, forgets the last
       accepted slot, the newest header seen and the newest slot count received, drops a partly received Gram block and
       a partly sent result packet, clears the pool tables, ``STATUS`` and ``RESULTS``. ``gram_ready``, ``cmd_ready``
       and ``res_valid`` are low. The Gram banks and the throughput table keep their contents. AXI accesses to the
       core-domain registers and tables complete with SLVERR; ``ID`` still reads. An access that meets either edge of
       the window may complete with OKAY or SLVERR, and a write answered SLVERR may have taken effect.
   * - ``rst_cfg_n``
     - resets the AXI4-Lite port and the configuration side of the bridge. Every AXI ready and valid output is low. The
       core keeps running on the tables it holds. An access in flight when the reset arrives may or may not be completed
       in the core, and its response is lost. The accesses after it are served like any other.

After a core reset the Gram source must restart at a block boundary and the result receiver at a packet boundary: the
first beat of either after the reset is a header beat or beat 0.

The clock pins
--------------

``clk_cfg`` must reach its pin within 25 ps of ``clk_core``, early or late. The block's timing allows for that much
skew between the two pins on every path between the domains.
