Lillooet-MUS specification
==========================

Lillooet-MUS ranks candidate uplink user groups for one component carrier of a 64-antenna cell. For each group of up
to eight users drawn from a 16-user pool, it loads G + sigma^2 I from the stored Gram matrix of each of eight subbands,
runs a pivoted LDL decomposition, turns every pivot into a post-cancellation rate, and returns a proportional-fair
metric with the per-user rates and the decoding order of every subband. The block is one flat ASAP7 macro with eight
256x64 Gram banks and one 256x32 throughput table, in two speed grades of the same RTL, function and outline:
``lmus`` clocked at 800 MHz and ``lmus_1g`` at 1 GHz. Four instances serve the four component carriers of the SoC.

The ports, the stream and register formats, and the behaviour at resets and on contention are in the interface
description (doc/interface.rst). This document fixes the arithmetic, the units and their schedule, the floorplan, the
clocks and the budgets.

Arithmetic
----------

All results are bit-exact against the reference model (``model/lmus_model.py``), which implements exactly the rules
below.

Notation
~~~~~~~~

``rhe(v, n)`` divides the integer ``v`` by 2^n and rounds half to even. For n = 0 it returns ``v``. For n > 0, with
``q = floor(v / 2^n)`` and ``r = v - q 2^n``, it returns ``q + 1`` when ``r > 2^(n-1)``, or when ``r = 2^(n-1)`` and ``q``
is odd, and ``q`` otherwise. Negative values round the same way (``rhe(-3, 1) = -2``, ``rhe(-5, 1) = -2``).

``sat18(v)`` clamps ``v`` to the signed 18-bit range, -131072 to 131071.

Every product is rounded once, by ``rhe``, and then saturated to 18 bits. Sums are formed exactly and saturated once at
the end, never rounded.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - Gram entry, sigma^2
     - 16
     - two's complement integer, common per-subband exponent
   * - working entry (real, imaginary)
     - 18 + 18
     - two's complement integer, LSB = half a Gram LSB
   * - diagonal
     - 18
     - as a working entry, real only
   * - scaled column entry ``l``
     - 18 + 18
     - two's complement, 17 fractional bits (Q1.17)
   * - reciprocal mantissa ``m``
     - 18
     - unsigned, 17 fractional bits, value in [0.5, 1]
   * - reciprocal exponent ``s``
     - 5
     - unsigned, 0 to 16
   * - rate
     - 10
     - unsigned 4.6, 0 to 10.0 (640)
   * - rate sum per user
     - 13
     - unsigned 7.6
   * - inverse average throughput ``w``
     - 16
     - unsigned 4.12, bits 15 to 0 of the table word
   * - metric
     - 32
     - unsigned, 6 fractional bits

The exponent of a subband is common to G and sigma^2, so it cancels in d / sigma^2 and the datapath never uses it. It is
stored with the block for software.

Loading
~~~~~~~

A group lists ``n`` pool indices ``x_0`` to ``x_(n-1)``. The group's Hermitian matrix ``A`` has, for positions
``k <= m``:

- off the diagonal, ``A[k][m] = 2 G[x_k][x_m]``, taken from the stored upper triangle of the pool. When ``x_k > x_m``
  the stored entry is ``G[x_m][x_k]`` and the loader conjugates it (negates the imaginary part, saturated: -(-32768) is
  +32768, which fits 18 bits after the doubling as 65536).
- on the diagonal, ``d_k = 2 Re(G[x_k][x_k]) + 2 sigma^2``. The imaginary part of a stored diagonal entry is ignored.

The working sigma^2 is ``s2 = 2 sigma^2``. Neither sum can overflow 18 bits.

Elimination
~~~~~~~~~~~

Elimination runs ``n`` steps on the set ``R`` of remaining positions, which starts as all ``n``.

1. The pivot ``p`` is the position in ``R`` with the largest diagonal (signed compare). Ties go to the lowest position.
   ``p`` is removed from ``R``, and ``d_p`` is the pivot value of this step.
2. Reciprocal. For ``d_p <= 0``, ``m = 0`` and ``s = 0``. Otherwise ``s = floor(log2 d_p)`` and
   ``x = d_p 2^(17-s)`` (18 bits, bit 17 set). The seed is ``y0 = T[k]`` with ``k = x[16:10]`` and
   ``T[k] = floor((2^26 + D) / (2 D))``, ``D = 257 + 2k``. One Newton step follows:
   ``t = rhe(x y0, 17)``, ``u = 2^18 - t``, ``m = min(rhe(y0 u, 17), 2^17)``. Then 1/d_p is close to
   ``m 2^(-17-s)``.
3. Column. For every ``i`` in ``R``, ``c_i = A[i][p]``, read as ``conj(A[p][i])`` where ``p < i``; that conjugate saturates, so an imaginary part of -131072 reads as 131071. The scaled column
   is ``l_i = sat18(rhe(c_i m, s))`` for the real and the imaginary part alike, so that ``l_i`` is close to
   ``c_i / d_p`` in Q1.17.
4. Diagonals. For every ``i`` in ``R``: ``d_i = sat18(d_i - P(l_i.re, c_i.re) - P(l_i.im, c_i.im))``, with
   ``P(a, b) = sat18(rhe(a b, 17))``. This is ``d_i - |c_i|^2 / d_p``.
5. Off-diagonal entries. For every ``i < j`` in ``R``:
   ``A[i][j].re = sat18(A[i][j].re - P(l_i.re, c_j.re) - P(l_i.im, c_j.im))`` and
   ``A[i][j].im = sat18(A[i][j].im - P(l_i.im, c_j.re) + P(l_i.re, c_j.im))``. This is
   ``A[i][j] - l_i conj(c_j)``.

A pivot that is not positive gives a zero reciprocal, so its step changes nothing. Since it is the largest remaining
diagonal, every later pivot of the subband is not positive either, and all of them get rate 0.

The diagonal update uses the scaled column ``l_i``, which keeps 17 fractional bits relative to the pivot, and never
squares a column entry on its own. A squared entry rounded to 18 bits would step by 2^16 at full scale and lose the whole
cancellation term of two weak, correlated users (sigma^2 = 64, diagonals 224 and a cross term 160 in working units give
110 here, against 109.7 exactly, where the squared form leaves 224). The test case ``weak_pair`` holds these figures.

Rate
~~~~

The rate of pivot ``d`` against the working sigma^2 ``s2`` is ``log2(d / s2)`` in unsigned 4.6, capped at 10:

- for ``d <= 0`` the rate is 0.
- otherwise ``rate = min(max(rhe(L(d) - L(s2), 2), 0), 640)``.

``L(x)`` is log2 of a positive integer below 2^18 with 8 fractional bits: with ``e = floor(log2 x)`` and
``z = x 2^(17-e)``, ``L(x) = 256 e + LT[z[16:9]]``, where ``LT[k] = floor(256 log2(1 + (2k + 1) / 512) + 1/2)``
(9 bits, 0 to 256). The table is generated by ``model/gen_tables.py`` into ``rtl/lmus_tables_pkg.sv``. Its largest
error against log2 is below 0.0045, under a third of the rate LSB.

The rate of subband ``b`` goes to the pivot's user. The decoding order of subband ``b`` is the pivot order read
backwards: position ``j`` of the order (``j = 0`` is decoded first) holds the pivot of step ``n - j``.

Metric
~~~~~~

``R_k`` is the sum of the eight subband rates of position ``k`` (13 bits, no saturation needed). ``w_k`` is bits 15 to 0
of the throughput-table word of the user's identifier, and the metric is the sum over ``k < n`` of
``rhe(R_k w_k, 12)`` (at most 20 bits).

Working width
~~~~~~~~~~~~~

The working width follows the noise-propagation method of *Finite Wordlength Analysis of Mixed-Radix FFT Processors for
Pulsed-OFDM* (section 3): every rounding point is a white, uniform noise source of power q^2/12 at its own LSB ``q``,
the sources are uncorrelated, and their powers add along the path to the output, weighted by the gain of each path.

- Headroom. The loaded diagonal is the sum of two 16-bit values, so it needs one bit above the Gram width. Pivoting on
  the largest diagonal of a positive definite matrix keeps every ``|l_i| <= 1`` and makes every later entry no larger
  than the largest loaded diagonal, so no further growth occurs. That gives 17 bits.
- Resolution. An entry is updated at most seven times. Each update rounds two products, and the scaled column that it
  uses carries its own rounding of up to half an LSB of Q1.17, which a full-scale column entry turns into as much noise
  again. So up to 28 sources of power q^2/12 reach an entry. With one bit below the Gram LSB (q = 1/2 Gram LSB) their sum
  is 28 (1/4) / 12 = 0.58 Gram LSB^2, of the order of the rounding that the input already carries (1/12 Gram LSB^2 on
  each part of an entry). Without that bit the elimination noise would be four times larger, 2.3 Gram LSB^2, and would
  dominate. That gives the 18th bit.
- The reciprocal keeps 18 bits after one Newton step from an 8-bit seed (about 16 correct bits), so its error reaches
  the entries only through ``l`` and is below the rounding of ``l`` itself.

The model's test ``test_width_noise`` measures the mean square error of the final pivots against double precision over
random well-conditioned groups and compares it with this estimate.

Products
~~~~~~~~

Every product is written as ``*`` on operands of its exact width and signedness, and synthesis builds it for the
grade's period from the timing: radix-4 digits or rows of AND gates, a tree of adders and one carry network at its end.
Where the period leaves time it builds small forms. In release 1.1 at 800 MHz the first Newton product spent 240 ps
recoding its operand, 650 ps in a chain of full adders and 105 ps in the last adder, and met the clock by +74.5 ps. With
the 1 GHz constraints the same RTL gets faster forms, and every product of the elimination step meets 1 GHz within 22 to
32 ps on the clock-tree database (runs/16-grade-1g-release-1.1-rtl.rst).

A form written out in the RTL was built and measured before it was adopted: radix-4 digits of the narrower operand, each
row's sign bit inverted with a constant row to take the inversions back, a tree of carry-save adders taking three rows
at a time, and a Kogge-Stone adder. It was bit-exact against ``*`` for every signedness and width that was tried. For an
18 x 18 product between registers it took 1,211 cells against synthesis's 800 at 1 GHz, and at a 400 ps target it
reached 592 ps against 513 ps without wires; with synthesis's adder at its end it took 1,128 cells and 552 ps
(runs/17-grade-1g-closure.rst). Nineteen such products would have cost the 800 MHz block its ceiling on placed cells
and the 1 GHz grade power and time, so the products of both grades are built by synthesis.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - function
   * - ``lmus_ingest``
     - ``u_ingest``
     - Gram stream into the banks, header check, slot tags and block-complete flags, header hold
   * - ``lmus_loader``
     - ``u_loader``
     - bank ports and their arbitration, reads of a group's subband, 16 to 18-bit conversion, diagonal loading
   * - ``lmus_regfile``
     - ``u_regfile``
     - two contexts of 36 entries of 18 + 18 bits, read by both lanes every cycle
   * - ``lmus_lane``
     - ``g_lane[i].u_lane``
     - off-diagonal update ``a - l conj(c)``, four rounded products, saturating sums
   * - ``lmus_pivot``
     - ``u_pivot``
     - pivot comparator, reciprocal, column scaling, diagonal update (the only writer of the diagonals)
   * - ``lmus_seq``
     - ``u_seq``
     - command queue and checks, pool table, slot closing, context allocation, step scheduling and lane issue
   * - ``lmus_rate``
     - ``u_rate``
     - rates, two sets of sums and orders, metric, throughput table, result packing in command order
   * - ``lmus_axil``
     - ``u_axil``
     - AXI4-Lite slave, ``ID``, the bridge to the core domain, ``STATUS`` and ``RESULTS``
   * - ``lmus_sram_256x64``
     - ``g_bank[b].u_bank``
     - wrapper of one ``fakeram_256x64`` Gram bank and the clock gate of its clock
   * - ``lmus_sram_256x32``
     - ``u_rate.u_table``
     - wrapper of the ``fakeram7_256x32`` throughput table and the clock gate of its clock
   * - ``lmus_clock_gate``
     -
     - wrapper of an ``ICGx1_ASAP7_75t_R`` clock gate
   * - ``lmus_reset_sync``
     - ``u_core_reset``, ``u_cfg_reset``
     - two-stage reset synchronizer

Size
~~~~

The requirements estimated about 48,000 placed cells, and the plan about 54,000 with the repair and the tree. The first
synthesis of the whole block, with two lanes, gave 49,225 cells and 9,935 registers (runs/01-trial-placement.rst), and
that count is the planned size. The locked ceiling is twice the estimate, 96,000. The units below were each
synthesized alone with the project's synthesis settings while the RTL was written. Those counts are estimates, since
flat synthesis optimizes across the units' edges, and no make target repeats them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``lmus_pivot``
     - 19,557
     - 3,208
   * - ``lmus_regfile``
     - 9,449
     - 2,304
   * - ``lmus_seq``
     - 8,128
     - 1,794
   * - ``lmus_rate``
     - 4,324
     - 1,116
   * - ``lmus_lane``, each of two
     - 3,050
     - 277
   * - ``lmus_ingest``
     - 1,829
     - 733
   * - ``lmus_loader``
     - 951
     - 147
   * - ``lmus_axil``
     - 702
     - 205

The pivot unit is larger than the plan's 12,000 because it keeps two sets of column and scaled-column buffers (2,304
flops) for the overlap of one step's late updates with the next step's column, and their lane operand multiplexers.
The register file holds 2,304 bits rather than 2,592, since a diagonal entry stores its real part only. A third lane
would add about 3,000 cells and no throughput that the target asks for, so ``LANES`` is 2. Placement adds the taps, the
port buffers, the clock tree and about 3,700 hold buffers, most of them on scan-chain hops, for about 58,800 placed cells
and 9,135 um2 of cell area (runs/03-second-layout.rst). Release 1.1 stitches the chains again in the clock tree's order
and sets its hold margins from measurement (Margins), and places 1,355 hold buffers, 55,064 cells and 8,907 um2
(runs/15-release-1.1.rst). Release 1.2 places 55,400 cells and 8,905 um2 at 800 MHz, with 1,626 hold buffers, the 24 ps
that the crossing keeps and the new clock gates among them, and 56,787 cells and 9,066 um2 at 1 GHz, whose synthesis
builds about 1,800 more cells of faster logic (runs/17-grade-1g-closure.rst and runs/18-release-1.2.rst). Release 1.3 adds
the 972 spare cells (Spare cells) and places 55,841 cells and 9,072 um2 at 800 MHz, with 1,219 hold buffers, and
58,167 cells and 9,268 um2 at 1 GHz (runs/19-release-1.3.rst).

Power
~~~~~

Power is judged by the sign-off at the workload, the bench's ``workload`` run between its ``power_from_ns`` and
``power_to_ns`` figures, with the memories' locked powers (2.5 mW per bank and 1.5 mW for the table) added to what their
Liberty views give. Release 1.0 drew 49.1 mW there: 42.0 mW in the macros, of which 21.5 mW are the locked powers and
20.6 mW come from the views, and 7.07 mW outside them. Each memory's view charges its clock pin on every rising and
every falling edge of its clock, whether ``ce_in`` is high or not, about 2.3 mW a memory, while the workload accesses
each bank in 5.3% of its cycles and the table in 2.3% (``make memory-gating``). From release 1.1 on, each memory is
therefore clocked through a clock gate of its own, open only in the cycles that read or write it (Clocks, resets and
test). At 5.3% the nine views should draw about 2 mW with their leakage (1.2 mW), for about 30 mW in all; release 1.1
drew 30.58 mW (runs/15-release-1.1.rst).

The clock-gating report of release 1.0 (``make clock-gating``, runs/13-breakdown-1.0.rst) found 92% of the registers
behind a gate. Among the ungated groups, the four stages of the pivot unit's reciprocal pipeline (151 flops, 8 of the 30
largest groups) took a clock in every cycle while their inputs changed in about 5% of cycles. Each stage now loads
through a gate enabled by the valid bit of the stage before it. A stage's data are read only by the next stage's load
and, at the end, by the mantissa register's, each enabled by the valid bit that marks a fresh load, so no output changes
(every bench run, on RTL and netlists).

At 1 GHz the same RTL drew 9.02 mW outside the memories against the grade's 8.84 mW, since synthesis builds larger
logic for the shorter period (runs/16-grade-1g-release-1.1-rtl.rst). From release 1.2 on, three more groups load through
gates, each enabled in every cycle in which its words could change:

- the sequencer's lane-issue registers, 280 flops: ``class_q`` and ``issued_q`` behind one gate, enabled while a
  context has entries to issue or the classes or issued words are not empty; ``todo_q`` and ``pending_q`` behind one
  gate per context, enabled while the context has entries to issue or in flight, at its first step and when its next
  level opens. With the enable low every one of these words is zero and stays so. The enables read registers and the
  first step's event, not the pick's late outputs, which lie on the grade's limiting path.
- the ingest's 32 half flags, which change only on a header and its completion.
- the pool table's address, data and strobes, 40 flops, which are read only in the cycle after a write request and
  load with it.

The lane-issue gates saved 0.20 mW and the others with the smaller clock twins (Clock tree) 0.31 mW more, for 8.57 mW
outside the memories and 37.90 mW in all at 1 GHz (runs/17-grade-1g-closure.rst).

The power and size targets of release 1.1 are goals of the 800 MHz block's sign-off configuration, and the 1 GHz
grade's are locked limits of its own: the same energy per group, so 42.5 mW in all and 8.84 mW outside the memories.
Every other target of release 1.0 stays at its limit in both grades.

.. list-table::
   :header-rows: 1

   * - target, at the workload
     - release 1.1 limit
     - release 1.0
   * - total power (``power_mw``)
     - at most 34 mW
     - 49.1 mW
   * - power outside the macros (``power_mw - macro_power_mw``)
     - at most 7.07 mW
     - 7.07 mW
   * - placed cells (``placed_cells``)
     - at most 55,500, 56,472 with the spares (Spare cells)
     - 58,782
   * - setup slack, ``func`` at SS (``setup_slack_func_SS_ns``)
     - at least +40 ps
     - +56.5 ps

Unit boundaries
~~~~~~~~~~~~~~~

All signals below are on ``clk_core`` and active high. ``core_rst`` is the output of ``u_core_reset``.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - meaning
   * - ingest, seq
     - ``half_valid[15:0]``, ``half_complete[15:0]``, ``half_tag[255:0]``
     - tag-valid, block-complete and slot tag of each bank half, index ``2 b + h``, tag in bits ``16 i + 15 : 16 i``
   * - ingest, seq
     - ``half_retired[15:0]``
     - the tag of each bank half is retired
   * - ingest, seq
     - ``newest_valid``, ``newest_slot[15:0]``, ``newest_retired``
     - newest slot count of any header with a good start code seen since the core reset, and whether it is retired
   * - ingest, seq
     - ``seen_valid``, ``seen_slot[15:0]``
     - a header with a good start code is checked in this cycle, with its slot count
   * - seq, ingest
     - ``now_valid``, ``now_slot[15:0]``
     - newest slot count received since the core reset, from a header or a command (``n`` of the interface
       description)
   * - seq, ingest
     - ``now_step``
     - ``now_slot`` changes at the end of this cycle
   * - ingest, seq
     - ``hold_valid``, ``hold_slot[15:0]``, ``hold_retired``
     - a header waits to replace slot ``hold_slot`` in its half, and whether that slot is retired
   * - seq, ingest
     - ``release_ok``
     - slot ``hold_slot`` is closed and no queued or running group belongs to it
   * - ingest, loader
     - ``wr_valid``, ``wr_bank[2:0]``, ``wr_addr[7:0]``, ``wr_data[63:0]``
     - one bank write request
   * - loader, ingest
     - ``wr_ready``
     - the write is done in this cycle (low when the loader reads that bank)
   * - loader, banks
     - ``bank_ce[7:0]``, ``bank_we[7:0]``, ``bank_addr[63:0]``, ``bank_wdata[63:0]``, ``bank_rdata[511:0]``
     - the eight bank ports, bank ``b`` in bits ``8 b + 7 : 8 b`` of the address and ``64 b + 63 : 64 b`` of the read data
   * - seq, rate
     - ``grp_valid``, ``grp_set``, ``grp_slot[15:0]``, ``grp_tag[7:0]``, ``grp_nfield[3:0]``, ``grp_n[3:0]``,
       ``grp_ids[63:0]``, ``grp_malformed``, ``grp_old``
     - a group starts on result set ``grp_set``; ``grp_n`` is 0 for a marker or an error, identifier of position ``k`` in
       bits ``8 k + 7 : 8 k``
   * - seq, rate
     - ``piv_valid``, ``piv_set``, ``piv_sub[2:0]``, ``piv_step[2:0]``, ``piv_pos[2:0]``, ``piv_d[17:0]``,
       ``piv_s2[17:0]``
     - one pivot: subband, step (0 first), position, pivot value and working sigma^2
   * - seq, rate
     - ``end_valid``, ``end_set``, ``end_missing``
     - every pivot of the group on that set has been sent; ``end_missing`` marks a ``missing_block`` error
   * - rate, seq
     - ``set_busy[1:0]``
     - the set holds a group whose packet has not left yet
   * - axil, seq
     - ``pt_we``, ``pt_addr[3:0]``, ``pt_wdata[31:0]``, ``pt_wstrb[3:0]``; ``pt_rdata[31:0]`` back
     - pool-table word access, word ``4 t + q``
   * - axil, rate
     - ``tp_req``, ``tp_we``, ``tp_addr[7:0]``, ``tp_wdata[31:0]``; ``tp_gnt``, ``tp_rdata[31:0]`` back
     - throughput-table access, done in the cycle of ``tp_gnt``, read data in the next cycle
   * - ingest, seq, rate to axil
     - ``ev_bad_header``, ``ev_malformed``, ``ev_old_slot``, ``ev_missing``, ``ev_result``
     - one-cycle events for ``STATUS`` and ``RESULTS``

Groups take result sets 0 and 1 in turn from the core reset on, and the rate unit sends packets in the same turn, so
results leave in command order. ``grp_valid``, ``piv_valid`` and ``end_valid`` may be high in one cycle for different
sets. A group's ``grp_valid`` comes before its pivots, and its ``end_valid`` after them.

The sequencer keeps the newest slot count received, ``now_slot``, and every stored count (the tags of the 16 halves, the
newest header, the slot of a checked header that waits to be taken, the last accepted command, the four queue entries
and the two result sets) has a retired flag beside it. A count is newer than ``now_slot`` by at most 32767 when it is
received, so ``now_slot`` moves less than 32768 slots at a step. Each flag is taken at every step, and while it is
clear the count's age ``(now_slot - count) mod 2^16`` is exact, so its top bit marks the count retired. The waiting
header's flag is cleared when the header is checked, where its slot lies within 32767 slots of ``now_slot``, and its
half takes the flag with the tag when the header is accepted. A received count is compared with a stored one through
``now_slot``: a count newer than ``now_slot`` is newer than every stored count, a retired count is older than every
received count, and two counts within 32767 slots below ``now_slot`` compare modulo 2^16.

Schedule
--------

A command enters a queue of four entries in ``lmus_seq``, which checks it and copies the user identifiers at
acceptance. The sequencer hands the subbands of the head group, in order 0 to 7, to whichever of the two register-file
contexts is free, and the loader fills that context from the subband's bank. Both contexts eliminate at once and share
the lanes and the pivot unit. The next group starts as soon as a context and a result set are free, so the last subbands
of one group overlap the first of the next.

Loading a subband of ``n`` users reads the header word (for sigma^2) and the ``n (n + 1) / 2`` entries of the group,
about 38 cycles for eight users.

Elimination runs in a fixed frame of 16 cycles per step, counted from one registered pivot index to the next. The two
contexts run in phase slots eight cycles apart, so their column windows and their passes through the pivot unit never
meet. A context starts in its free slot once the other context has three positions or fewer left, which keeps the
updates of both contexts within the lanes' capacity.

For every step but the first, the column of the new pivot must first receive the previous step's update, so the lanes
update that column first and pass it straight to the pivot unit. The first step's column goes through the lanes as a
plain read (zero operands). The rest of a step's off-diagonal updates may start at cycle 12 of that step and must all be
issued by cycle 11 of the next, when the next level opens. The pivot unit keeps two sets of column and scaled-column
buffers, by step parity, so that these late updates can still read the previous step's column while the next one
arrives. A pending bit per entry stalls a lane read of an entry whose update is still in flight.

.. list-table::
   :header-rows: 1

   * - stage, by step cycle (the pivot index is registered at the end of cycle 0)
     - cycles
   * - reciprocal of the pivot diagonal held by the comparator: normalize, seed table, Newton product, subtract, Newton
       product
     - 1 to 5
   * - column of the pivot through the lanes: issue on two lanes, lane latency 4
     - 1 to 8
   * - scaled column ``l = c m``, two entries a cycle
     - 6 to 10
   * - diagonal update, two products per entry and a saturating subtract
     - 10 to 13
   * - comparator over the new diagonals in two stages, next pivot index registered
     - 14 to 15, 0

Assertions check every step in every simulation: a step never exceeds 16 cycles, the column is complete by cycle 10,
and the previous level's updates are all issued by cycle 11.

A subband of eight users takes about 38 cycles of loading and eight steps of 16 cycles. With two contexts in flight the
workload run measures 640 cycles per group of eight users over eight subbands, against the target of at most 704, about
570 groups per 0.5 ms slot at 800 MHz (``FIGURE group_cycles``). The cycle counts are the same in both grades, so at
1 GHz the 640 cycles give about 780 groups per slot. The lanes carry 56 updates per subband, 28 issue cycles on two
lanes, so their spare slots take the background updates of both contexts.

One lane would issue the seven entries of a pivot column in cycles 1 to 7, and the last would leave the lane at cycle
11, after the column window closes. The design accepts 2 or 3 lanes, with the same schedule and cycle counts, so three
lanes also take 640 cycles a group against the target of 704. Elaboration stops with a message for any other
``LANES`` (``make lanes-range`` elaborates 1 to 4 lanes and expects exactly that).

Clocks, resets and test
-----------------------

``clk_core`` runs at 1.25 ns in ``lmus`` and at 1.0 ns in ``lmus_1g``. ``clk_cfg`` runs at twice that period from the
same source, rising with every second ``clk_core`` edge. The constraints create both on their pins with aligned edges
and no clock groups, so every path between them is timed as a synchronous path of one ``clk_core`` period. The pins may differ by up to 25 ps (doc/interface.rst), which the constraints add
to the locked uncertainty between the two clocks, for setup and hold alike. Scan shift runs both clocks at 10 ns.

The grade is a setting of the constraints and of the flow, not of the RTL. The functional constraints take the
``clk_core`` period from the environment (``LMUS_CORE_PERIOD_PS``, which the Makefile's ``GRADE`` and each grade's
sign-off configuration set) and derive the rest from it: ``clk_cfg`` at twice the period, the Gram stream's budget at
40% of the ``clk_core`` period, the command and result budgets and the core scan ports at half of it, and the AXI
port's at half the ``clk_cfg`` period. The hand-off constraints of each grade are written with its numbers. In the flow
the grades differ in the setup margin (Margins) and in the size of the early sinks' twin buffers (Clock tree), and
each has its own build folder
(``build/flow`` and ``build/flow_1g``).

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``, ``clk_cfg``
     - Gram stream
     - command, result, core scan
     - AXI4-Lite, scan chain 15
   * - ``lmus``
     - 1.25 ns, 2.5 ns
     - 500 ps
     - 625 ps
     - 1.25 ns
   * - ``lmus_1g``
     - 1.0 ns, 2.0 ns
     - 400 ps
     - 500 ps
     - 1.0 ns

Only the AXI bridge and the ``STATUS`` and ``RESULTS`` registers cross between the domains. The bridge's request and
acknowledge are each held until the other side has seen them, and a signal from ``clk_core`` to ``clk_cfg`` is held for
at least two core cycles, so a ``clk_cfg`` edge never samples it in its first core cycle. The ``clk_cfg`` tree is built to
the ``clk_core`` latency at the bridge registers, so hold across the crossing needs no padding.

Each reset pin passes a two-stage synchronizer in its own domain and then acts synchronously on every register, since
ASAP7 scan flops have no asynchronous reset. Every clock gate's enable includes its domain's synchronized reset, so every
gated register takes its reset. The readies and valids of a domain's ports are gated by the synchronizer output directly,
not through a register. The constraints bound each reset pin by ``set_max_delay`` to its synchronizer.

Every register is a scan flop, and every register group with a common enable is clock-gated through ``lmus_clock_gate``,
whose test enable is ``scan_en``. Each memory has a gate of its own in its wrapper, enabled by the memory's ``ce``. The
gate's latch is open while the clock is low, so ``ce`` is taken in the same cycle as the address and the macro sees a
rising edge only when it would act on it. The memory model acts only on an edge with ``ce_in`` high and holds ``rd_out``
otherwise, so the gate changes no read data. ``make memory-gating`` runs every bench run with each memory beside a twin
on the free-running clock and requires equal read data in every cycle and a gated edge in exactly the access cycles; a
gate that opens a cycle late fails it. Synthesis maps the flops to ``DFFHQN``, and the flow swaps them to ``SDFH`` after
the floorplan and stitches 16 chains by location after a first global placement: chains 0 to 14 on ``clk_core`` and
chain 15 on ``clk_cfg``, so no chain crosses a domain and no lockup latch is needed. ``SDFH`` has only an inverted
output, so every hop inverts and a chain of an odd number of flops inverts as a whole. No chain ends on a synchronizer's
first stage. After the clock tree the chains are stitched again in the tree's order (Clock tree).

The block is flat, with one sign-off level. Flat timing across a hierarchy therefore does not apply.

Floorplan
---------

The die is 3 high by 2 wide, with the long sides east and west, and the core is inset from it by 2.16 um on every side
(eight rows of 0.27 um). The core is sized for 54% starting utilization, counted as the standard cells of the
scan-inserted netlist (every flop as its scan twin) plus the nine macros, over the core. With the core ``w`` wide and
``h = 1.5 w + m`` high for a margin ``m``, so that the die keeps the 3:2 ratio, ``1.5 w^2 + m w`` equals that area.
The trial placement run (runs/01-trial-placement.rst) gave 8,259 um2 of cells and 5,969 um2 of macros, so the core is
131.868 by 200.070 um and the die 136.188 by 204.390 um (aspect 1.5008). This outline was frozen with the RTL, so the
flow keeps its core width for any later netlist (``frozen_core_width``), and the starting utilization moves with the
netlist instead. ``make check-floorplan`` holds it within one point of 54%. Both grades are synthesized at high
effort, and the release 1.5 netlists give 54.1% at 800 MHz and 54.5% at 1 GHz (runs/22-release-1.5.rst); at the
default effort the 1 GHz netlist of release 1.4 missed the clock by its synthesis estimate, spent area on it and
reached 55.05% (runs/21-synthesis-effort-1g.rst).

::

                 north: cmd_* (west half)             res_* (east half)
   +------------------------------------------------------------------------+
   |  command queue, rate unit, metric        |  bank 3  |  bank 7  |        |
   |                                          |          |          |        |
   | table   lane 0                           |  bank 2  |  bank 6  | ingest |
   | SRAM    register file, 36 bit slices     |          |          |  18 um |
   | (MY)    lane 1                   loader  |  bank 1  |  bank 5  |  strip |
   |                                          |          |          |        |
   |  sequencer, pivot unit                   |  bank 0  |  bank 4  |  gram  |
   |  AXI port                                |   (R0)   |   (MY)   |  pins  |
   +------------------------------------------------------------------------+
   southwest: clocks, resets, scan                   south: axi_*

The eight banks (16.72 by 42 um each) stand in two columns of four, back to back, on the east side. The inner column
(subbands 0 to 3) is R0, with its pins on the west edge facing the loader. The outer column (subbands 4 to 7) is MY, with
its pins on the east edge facing an 18 um strip along the core's east edge, which holds the Gram input registers, the
ingest write path and the outer banks' read registers. With the 2 um macro halo the strip's rows are 16 um long, over
the 14 um that a row needs to get taps. Four banks and three gaps of 4 um take 180 um of the 200 um core height, and the
gaps would shrink to the halos in a core under 186 um. The throughput table (8.36 by 42 um) stands against the west
edge, mirrored so that its pins face east, midway up the core between the AXI logic and the rate unit.

The register file and the lane pipeline registers are placed by ``flow/lmus/slices.tcl`` in 36 bit-ordered slices at a
pitch of 1.62 um, one slice per bit of the 36-bit entry, with lane 1 below, both contexts of the register file stacked,
and lane 0 above. The slices fill the band between the table and the inner banks, less room for the loader. The script
finds the registers by name, fixes them, and writes their sites, which a check compares with the final layout (within
1 um). Each register-file entry has one clock gate per quarter of the slices, so no gated net spans more than nine
slices.

Pins: the Gram stream on the east edge, the command on the west half of the north edge, the result on its east half, the
AXI4-Lite port on the south edge, and clocks, resets and scan within 20 um of the southwest corner. Signals route on M2
to M7. Taps stand every 25 um, inside the kit's 30 um rule.

Spare cells
~~~~~~~~~~~

From release 1.3 both grades carry spare cells, so that a functional fix found after the masks are made can be done by
a change of the metal and via layers alone. The spares are a layout feature. The RTL and the constraints do not change,
and the flow places them after global placement (``flow/lmus/spares.tcl``).

A metal-only fix of control logic reconnects cells that are already placed. The population is sized for a fix of
about ten flops and sixty gates in any control unit (the AXI bridge and registers, the sequencer, the rate unit and
metric, the ingest and loader control, the pivot control). Such logic maps onto inverters, two-input NAND and NOR
gates, AND-OR-invert gates and compares, with a buffer now and then to repair a long new net. The spares stand in
sites. Each site holds one set of gates and one tie cell, and some hold a group of flops behind a clock gate of their
own.

.. list-table::
   :header-rows: 1

   * - group
     - cells (``_ASAP7_75t_L``)
     - sites
     - cells in all
   * - gates
     - 2 ``INVx2``, 1 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI21x1``, 1 ``OAI21x1``, 1 ``XOR2x1``, 1 ``XNOR2x1``
     - 60
     - 660
   * - tie
     - 1 ``TIELOx1``
     - 60
     - 60
   * - ``clk_core`` flops
     - 1 ``ICGx1``, 8 ``SDFHx1``
     - 24
     - 216
   * - ``clk_cfg`` flops
     - 1 ``ICGx1``, 8 ``SDFHx1``
     - 4
     - 36
   * - all
     -
     -
     - 972

Six sites give the sixty gates of a fix (12 inverters, 6 buffers, 12 NAND, 12 NOR, 12 AND-OR-invert, 6 XOR and 6
XNOR), and two flop groups its ten flops and six more. A fix with more of one kind, such as a counter that needs an XOR
or XNOR for every bit, takes more sites and reaches farther. The population is 972 cells, 1.75% of the 55,500 placed
cells that the function takes at 800 MHz, inside the usual 1 to 2%, and 159 um2, about 1.8% of the cell area.

Sites are found by query after the timing-driven global placement. Candidates lie on a 2.7 um grid over the core where
the 8.1 um square around the point holds at least 40 placed cells, at least 1.5 um inside the core's edge, and at
least 1 um outside every macro halo and the band of the sliced registers. The rows between the banks lie inside their
halos and get no spares. The slice band gets none either, because its rows are full of fixed registers, and a fix of
the sliced datapath is not a fix of control logic. The candidates cover about 11,000 um2. Each control unit first
takes six sites among the candidates beside its own registers: the one nearest the median of its registers, then each
time the one farthest, in x plus y, from every site already taken. Four of each unit's six carry a ``clk_core`` flop
group, so every clock gate of the spares stands among registers, where the tree has leaves close by. Then 24 more
sites of gates alone are taken in the same way over all candidates. With six of the flop groups on those farthest
sites, the 800 MHz tree took about 40 buffers and 0.2 mW more (runs/19-release-1.3.rst). Where a core site outside
the macros then lies more than 75 um, in x plus y, from every ``clk_core`` flop group's site, a group moves to the site
without one that lies nearest that core site, taken from the site whose loss leaves the farthest core site nearest,
until none lies so far (``spare_flop_reach``). In the release 1.5 layouts one group moves at 800 MHz, where a core
site lay 75.6 um from every group and the group of site 0 moved to site 40, and none at 1 GHz (the global placement
logs, runs/22-release-1.5.rst). In release 1.4 it was the other way round: at 1 GHz the east strip beside bank 5 lay
81 um from every group, and one of the AXI bridge's four groups moved to a site of gates alone there
(runs/21-synthesis-effort-1g.rst). Then each control unit's whole fix of gates is held in the same way: the sites that a fix of
60 gates takes, nearest first, must lie within 65 um of 95% of the unit's registers, in x plus y
(``spare_fix_reach``, the check's 70 um less 5 um, since the check measures to the cells, which stand in a run of
about 6 um along the row from their site, and on layouts after legalization). While a unit misses it, the gates-only
site that lies nearest another site moves to the candidate beside the unit's registers that brings the unit's 95th
percentile lowest. In the release 1.5 placement at 800 MHz, the ingest's registers in the east strip reached a fix
within 68.0 um by the sites and 70.2 um by the check, and site 41 moved beside them (59.7 um by the sites); at 1 GHz
no site moves. The flop groups keep the reach of the rule above, and the AXI bridge's fix, whose flops bind it, is not
moved by this rule. The four ``clk_cfg`` groups stand at the sites beside the ``clk_cfg`` registers,
which all belong to the AXI bridge and its reset synchronizer: the site nearest their median first, then each time the
one farthest from those taken.

At 60 sites over 11,000 um2, each site stands for about 180 um2, and the six sites of a fix lie within about 23 um of
a register inside the logic, in x plus y, since a diamond of that radius covers 6 x 180 um2. At a straight edge of the
logic only half the diamond counts, so the radius grows to about 33 um, and at a corner to 46 um. Registers above and
below the bank stack and in the east strip see only a strip of candidates, and their fix must reach past the 40 um of
the two bank columns. The plan therefore holds each unit to two figures, measured from every register of the unit: the
distance within which a whole fix finds every kind, which must not exceed 70 um for 95% of the unit's registers and
100 um for any. From any core site outside the macros the nearest spare of each kind must lie within 75 um, and from
any ``clk_cfg`` register the nearest ``clk_cfg`` flop within 50 um. A new net of 100 um on M4 or M5 adds about 50 ps at
SS with a ``BUFx2`` driving it, which a fix of control logic can afford at either grade.

At a site the gates and the tie cell stand side by side in the nearest row, a ``clk_core`` flop group in the row above
and a ``clk_cfg`` group in the row below, each on the nearest free stretch of up to nine rows, beside the taps. The
spares are fixed there (``FIRM``), so later legalization places the other cells around them and no stage moves them.
The gates and the tie cell, with its net, are marked ``dont_touch``, so repair neither resizes, removes nor buffers
them. The flops and their clock gates stay free, because the tree builder must connect their clock pins and stops on a
``dont_touch`` sink.

Every input of a site's spares is tied low by the site's one ``TIELOx1`` (21 gate pins, and 26 for each flop group
within a few um), and every output is open. A fix cuts a spare's inputs off the tie net and wires them where it needs.
Each flop group's clock gate is a sink of the tree like the design's own gates, so the tree builder balances its flops
with the rest and buffers its gated net like any other. With its enable and test enable tied low the gate's output
stays low, so an unused flop sees no clock edge and draws leakage alone. Timing therefore finds no clock at the unused
flops, and the flow's reports and the clock-tree check leave out a spare flop only when no clock reaches it. The
gate's own clock pin takes 2.3 fF, about 1.4 uW at 1 GHz with its internal power (TT, from the Liberty view), so the
28 gates draw about 0.04 mW with their wire. A fix takes flops by connecting their gate's enable (the fix's enable, or
a high level from a spare inverter on the tie net for a free-running flop), so the clock tree keeps its cells and
sinks. The unused gates leak about 10 nW a site at TT.

The spare flops stay out of the scan chains. Unused, they hold no state that a test reads, and in a chain they would
lengthen one chain and need hold padding on their hops. ``SDFH`` keeps a scan input, so a fix that uses a flop can
splice it into a chain by metal as well. The scan checks (``make scan-shift`` and the chains item of the floorplan
check) leave out a spare flop only while its scan input is still on its tie cell. A used one then counts as a chain
member, and the fix's own configuration states the chain lengths that it makes.

``make spare-check`` reads a layout with its LEFs and judges the spares. It counts them by cell against the plan
(972), requires each exactly where the spare step placed it (``spares.tsv`` of the global placement stage), every input
on its site's tie net, every output open, nothing else on a tie net, each flop's clock behind its own group's gate
through the tree builder's buffers alone, and each gate's clock traced back to the clock port that the plan names. It
then reports, and holds to the limits above, the distance from any core site to the nearest spare of each kind and each
unit's figures for a whole fix. It runs in ``make signoff`` on the final layout of each grade and in continuous
integration on the placed layout of each grade. The cell goal of ``lmus`` rises by the 972 spares to 56,472 placed
cells.

Power grid
~~~~~~~~~~

The standard-cell rows have M1 and M2 rails (0.018 um wide at the 0.54 um row-pair pitch). M9 straps 1.6 um wide run
north to south over the whole core, each net every 5.4 um, and are the block's supply pins. M8 straps, 1.6 um wide at
10.8 um, run east to west over the nine macros only and are supply pins as well. Over the rows, an M8 strap would lie
along the rails and cut off every rail of the other net beneath it, so the rows are fed from M9 alone. Via stacks join
the M9 straps to the rails and the M8 and M9 straps to the macros' M4 supply pins. Each stack is held to four cut
columns, because a stack as wide as the 1.6 um strap leaves M7 landings wider than the 0.64 um that the kit allows across
that layer.

The IR budget is 2% of the 0.7 V typical supply, 14 mV, for the block alone. The SoC's grid drop to the block's straps
comes on top, so the block's share must be kept apart from the SoC's own. With the block's straps fed at their pins,
most of the drop lies in the via stacks and in the macros' M4 pins between stacks. At a 10.8 um M9 pitch the worst
drop was 2.64% at bank 0, where the current ran along the bank's M4 pins to the nearest stack
(runs/02-first-layout.rst). Halving the pitch halves that run, and the drop fell to 1.08% (runs/03-second-layout.rst).
Both figures rest on the macros' locked powers (2.5 mW per bank, 1.5 mW for the table) and on the workload's activity,
and so are estimates for the memories.

Clock tree
~~~~~~~~~~

``clk_core`` is built by the tree builder from the southwest pins, with a skew bound of 60 ps (20 ps under the
specification's 80 ps, to leave room for routing) and clock wires priced on M5, whose resistance is about a third of the
layer that the platform assumes. The farthest registers lie about 130 um east and 195 um north of the pins, some 325 um
of wire. A buffered tree over the 9,935 registers needs four or five levels of buffers, about 45 ps each at the slow
corner, plus a clock gate of about 60 ps and the wire, so the expected insertion is near 300 ps, inside the 350 ps
limit. The nine memories' clock gates are taken off before the build, since the builder would give them a tree of their
own clocked well ahead of the registers. Each gate is then placed beside its memory's clock pin, sized to ``ICGx8DC``
(the pin takes 25 fF, on which the x1 gate gave a 380 ps slew), and hung one level above the nearest ungated leaf
buffer, on a twin of the tree buffer there. The memories' inputs need 50 ps of hold and have about 290 ps of setup slack at SS, so a memory
clocked a level ahead of the registers around it trades setup that it does not need for hold that it does. The gates
of the stream and command input registers (``u_ingest``'s two entry gates and header gate, ``u_seq``'s command gate)
hang a level higher as well. Those registers sit at the far end of the tree, behind their gates, 30 to 40 ps after the
mean arrival that the input delays count from, and their hold took several buffers a bit. Each early sink hangs on a
twin of the tree buffer that it would otherwise share: a buffer of the smallest clock size, fed from that buffer's
input and placed on it. Hung on the buffer itself, five memory gates and three port gates loaded one buffer to 85 fF and
made its leaves 40 ps late, and the skew with the memories reached 83 ps (runs/17-grade-1g-closure.rst). A
double-spacing rule applies to the root nets. The kit's width table allows no double width on M2 to M7, and the router
drops a double-width rule as a whole, so the rule is spacing only.

The skew limit of 80 ps covers every register and memory clock pin of ``clk_core`` at SS and FF, and is spent as
follows. The tree builder balances the ungated and gated registers within its bound of 60 ps, and reaches about 25 ps
by its own count. The port registers' gates hang a level higher, which puts their registers before the mean arrival,
nearer the mean that the input delays count from. The memories hang a level ahead of their nearest leaf, before the
mean or near it, because their 50 ps of hold matter more than the setup that they have spare. How far ahead a level
reaches depends on the tree that the builder makes for the netlist: in the release 1.5 layouts at SS the port
registers lie up to 58 ps before the mean at 800 MHz (sign-off's limit is 62.5 ps) and within 13 ps of it at 1 GHz,
and the memories 36 to 18 ps before the mean at 800 MHz and 48 to 29 ps before it at 1 GHz (runs/22-release-1.5.rst). At 800 MHz the twins copy the tree buffer, which kept 400 hold buffers off the port and memory inputs of
a block that must stay under its cell ceiling; at 1 GHz they are the smallest clock buffer, which clocks the early
sinks later but saved about 0.06 mW of clock power where power binds (runs/17-grade-1g-closure.rst). A 1 GHz twin
that clocks a memory gate is a ``BUFx12f`` of the SLVT flavor instead, since the gates of the banks on the east side
can stand 120 um from the leaf that they hang above, and the small twin put their clocks 85 to 99 ps from the
registers' earliest (runs/20-release-1.4.rst). At 1 GHz a ``BUFx8`` drives each sink cluster
(``clock_leaf_options``): left to choose, the tree builder drove 212 of its clusters with ``BUFx12f`` in one run, and
the clock's cells drew 0.33 mW more than in the layout of 8aeb027, where power binds
(runs/21-synthesis-effort-1g.rst). The latest registers lie 10 to 15 ps after the mean. Both grades stay inside the limit
(``make clock-tree-final`` on the release 1.5 layouts, with the spare clock gates among the sinks): at SS 75.6 ps among
the registers and with the memories at 800 MHz, where the early port registers of the high-effort netlist's shallower
tree leave 4.4 ps, and 25.7 ps and 58.2 ps at 1 GHz (runs/22-release-1.5.rst).

``clk_cfg`` has few registers and a short tree. Delay buffers at its pin bring its latency at the bridge registers of
``lmus_axil`` to within about 10 ps of ``clk_core``'s, so the crossing needs no hold padding. After the tree the
constraints are read again, so the port budgets count from the mean clock arrival, and setup and hold are repaired at
the slow and fast corners, in ``func`` and then in ``shift``. The scan enable's buffer tree is repaired for slew with
its case analysis lifted, since it switches in test although both modes hold it constant.

After the tree, the scan chains are stitched again in the tree's order: a depth-first walk from each clock port takes
the nearest branch or leaf next and each leaf's flops as a short path, and the walk is cut into the same 16 chains of
equal length. About 9,200 of the 9,920 scan hops then join flops on one leaf buffer, which need no hold padding, where
the stitching by location left most hops between leaves (runs/14-release-1.1-closure.rst).

Margins
~~~~~~~

Setup and hold are repaired at the clock-tree stage on placement parasitics and at the routing stage on the global
routes. Both estimates were compared endpoint by endpoint with the extracted parasitics of release 1.0's final
database, at both corners and in both modes. Over the 10,761 register endpoints within 30 ps of zero hold at FF, the
extracted slack lay 0.8 ps above the placement estimate and 0.4 ps above the global-route estimate on average, and
12.0 ps and 11.5 ps below them at the 99.9th percentile. The worst were the AXI port's registers, 24 ps below. Outside
them the 99.9th percentile was 9.2 ps, so both stages repair hold to 10 ps over the 8 ps uncertainty, and the ECO stage
repairs the few endpoints beyond that on the extraction with 5 ps in hand. The memories' long write-data nets are
slower in both estimates than once extracted, and their inputs within 60 ps of zero lost up to 33.5 ps, so they keep
22 ps more, 32 ps in all. From release 1.2 on, the paths between the two clocks keep the 24 ps of the bridge's registers
at both stages too: the flow raises the hold uncertainty between ``clk_core`` and ``clk_cfg`` from 33 to 47 ps while it
repairs hold, so with the 10 ps that every register keeps they have 24 ps in hand, in both grades. At SS the smallest
hold slack was 22 ps estimated and 25 ps extracted, so the fast corner sets every hold margin. In ``lmus`` setup is
repaired to 43 ps: the specification's +40 ps at SS and the 2.6 ps that extraction took from the global-route estimate
at the 99.9th percentile of the endpoints within 60 ps. ``lmus_1g`` has no setup target above zero, so it keeps the
3 ps alone. Hold repair pads only the endpoints that miss their margin.

