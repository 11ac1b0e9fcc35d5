Release 1.4: slot counts, the configuration reset and a header with gram_last
=============================================================================

Release 1.3 failed the interface description in five cases, on both grades and with ``LANES`` at 2 and 3. Release 1.4
repairs the RTL of all five and lays the block out again with the flow of release 1.3. No ECO or metal-only change was
made, so the spares stay unused.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - what release 1.3 did
     - cause
   * - held header, commands 32768 slots past its half's slot
     - a header of slot 20002, held behind slot 2, was never taken once a marker of slot 32770 was accepted; the
       stream and the commands stopped
     - the release compared the last accepted slot with the held half's tag modulo 2^16 in every cycle, so slot 2
       counted as open again 32768 slots later
   * - blocks after a legal skip of 32766 slots
     - the eight blocks of slot 32778 were dropped as bad headers, since their halves held slot 10, and the group of
       that slot ended with ``missing_block``
     - the stale check compared the header with its half's tag modulo 2^16, and a tag that no block refreshes ages
       past half the range
   * - a half left alone for 65536 slots
     - new blocks of slot 0 were dropped as repeated, and the group of slot 0 computed on the blocks sent 65536 slots
       earlier, with no flag
     - the stale check and the group's block check took the old tag for the present slot
   * - two-edge configuration reset against a throughput-table read held by the rate unit
     - the next access took the answer of the cut-off read (a pool read returned the throughput word, a write was
       answered and lost)
     - the reset cleared the bridge request while the core side still waited for the rate unit's grant, and the next
       request met that access's acknowledge
   * - a header with ``gram_last``
     - the header was taken as the start of 34 data beats, and the next block was written into its half as data
     - the ingest cleared its last-beat flag when it took the header, without looking at ``gram_last``

The first three have one cause: a stored slot count was compared modulo 2^16 with counts that can move 32768 or more
slots past it. The interface description and the reference model now place every count that the block takes within
32767 slots of the newest count it has received, and retire a stored count once that newest count is 32768 or more
slots past it (interface description, Slot counts). The RTL keeps the newest count and a retired flag beside each of
the 24 stored counts (specification, Unit boundaries), for 974 synthesized cells, 41 of them flops (50,324 against
49,350 with the RTL of release 1.3, the flow's synthesis of each). The bridge now raises a request only while the core
side is idle, and a header with ``gram_last`` writes its header word alone.

A reviewer who had only the requirements, the specification, the interface description and the model reviewed the new
rules before the release layouts were run (SC1 to SC6 in the review table). The window was first stated against the
newest count received at arrival alone, which depends on which stream comes first; it is now stated at the moment the
block takes each count, with a sufficient rule for two sources. A group whose slot is retired before it starts ends
with ``missing_block``, and whether that happens depends on timing (SC2, open).

Tests
-----

Each case has a bench test that fails on release 1.3 and passes on release 1.4. The four slot tests build their streams
from the workload case with rewritten slot counts and expect its results exactly.

.. list-table::
   :header-rows: 1

   * - test
     - failure on release 1.3
   * - ``closed_slot``
     - header of slot 20002, held for slot 2, not taken, no Gram beat or command for 6000 cycles
   * - ``old_tag``
     - after the blocks of slot 32778, whose halves held slot 10: STATUS reads 00000001, expected 0
   * - ``tag_wrap``
     - after the new blocks of slot 0, 65536 slots after the first: STATUS reads 00000001, expected 0
   * - ``short_cfg_reset``
     - the read of 0x11c offered in the reset gave 0a9a0f48, expected aaaa5555; with a write, the write was lost
   * - ``empty_block``
     - after a full block of subband 3, slot 22, behind its header with gram_last: STATUS reads 00000000, expected 1

The first sign-off mutant check of the repaired RTL left a new survivor: the old-command check with its comparison
against the newest count removed. ``stream_ahead`` (a command 40000 slots above the last accepted command but 10000
above the newest header, and a group 32767 above the newest count) fails on that mutant and passes on the design, and
the check then left only survivor 14 of earlier releases. The bench has 11 runs and simulates 10.4 s in all. The new
tests also passed, outside the sign-off, with ``LANES`` at 3 and at the 1 GHz period in the simulator, as did the
``workload``, ``random``, ``slots``, ``errors`` and ``cfg_reset`` runs with three lanes (640 cycles a group).

Not tested: a group retired before it starts (SC2), a count outside the window (the model refuses one, the RTL gives no
defined result), and the sigma^2 of a block of no data beats, which the test's header shares with the kept entries.

Layout
------

The flow of release 1.3 ran on the repaired RTL for both grades, unchanged. Its development runs met timing at the ECO
stage (``func`` setup +78.1 ps at SS at 800 MHz and +22.5 ps at 1 GHz, hold +8.5 and +7.2 ps at FF, the flow's own
figures), and the sign-off then passed every check of both grades. The 800 MHz block places 924 cells more than
release 1.3, against 974 more from synthesis, and its cell goal rises by 1,000 to 57,472 (specification, Spare cells).
At 1 GHz, where synthesis builds 881 cells more, the release layout places 1,428 more, and the grade's power outside
the memories rose by 0.22 mW to 8.69 mW, 0.15 mW under its limit. The 1.4 columns for ``lmus_1g`` are from the second
release run below, with the strong memory twins.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, ``lmus``
     - 1.4, ``lmus``
     - 1.3, ``lmus_1g``
     - 1.4, ``lmus_1g``
   * - synthesized cells (sign-off count)
     - 49,341
     - 50,315
     - 51,122
     - 52,003
   * - placed cells
     - 55,841
     - 56,765
     - 58,167
     - 59,595
   * - cell area, placed utilization
     - 9,072 um2, 57.4%
     - 9,163 um2, 57.8%
     - 9,268 um2, 58.2%
     - 9,425 um2, 58.8%
   * - power at the workload; outside the memories
     - 30.46 mW; 6.77 mW
     - 30.51 mW; 6.82 mW
     - 37.80 mW; 8.47 mW
     - 38.01 mW; 8.69 mW
   * - energy of the workload's 22 groups
     - 536.1 nJ
     - 537.0 nJ
     - 532.2 nJ
     - 535.2 nJ
   * - setup ``func`` SS / TT / FF
     - +81.1 / +290.1 / +358.4 ps
     - +92.6 / +303.9 / +369.6 ps
     - +31.6 / +208.2 / +268.8 ps
     - +28.1 / +210.7 / +269.4 ps
   * - hold SS / TT / FF
     - +17.0 / +11.0 / +5.4 ps
     - +27.4 / +15.3 / +7.8 ps
     - +29.4 / +17.2 / +8.6 ps
     - +25.2 / +13.8 / +5.8 ps
   * - wire length
     - 457,710 um
     - 471,405 um
     - 465,632 um
     - 474,481 um
   * - static IR drop
     - 0.62%
     - 0.62%
     - 0.77%
     - 0.77%

Release runs
------------

Every run used a clean clone with the folder of locked limits and the locked testbench beside it, on eight threads.

- Record run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with the own checks left out (``GRADE_CHECKS=`` and
  ``SHARED_CHECKS=``), on the stage databases of the development runs, whose flow inputs were those of 0fa7563. SIGNOFF
  PASS for both grades, 28 passed each with the record not applicable, 53 minutes. Its rows of ``runs/signoff.csv``
  and the layout pictures are commit 4ce5888.
- First release run, a fresh clone of 4ce5888, 71 minutes: SIGNOFF PASS for both grades, 29 passed each with the
  record. Four own checks failed. The 1 GHz grade's clock-tree check found the memories 98.6 ps after the registers'
  earliest clock on the tree stage and 84.6 ps on the final layout, against 80 ps: the gates of banks 5 and 7, on the
  east side, hung on one small twin buffer about 120 um away. The 800 MHz grade's integration trial found the SS view's
  setup arc of ``gram_last`` 5.4 ps from the block's own timing (327.5 against 332.9 ps of slack), over the trial's
  5 ps. The bounded rules check and the bounded equivalence of survivor 14 stopped on the sequencer's new ports, which
  their harnesses left undriven, and then on a constant that the reader left undefined; the equivalence also found no
  solver, since this machine had not installed it.
- Fixes: a 1 GHz twin that clocks a memory gate is a ``BUFx12f`` of the SLVT flavor (specification, Clock tree), which
  gave 73.1 and 59.8 ps at SS on the two stages, and the harnesses take the new ports and any undefined constant as
  free inputs. The 800 MHz layout does not change. A development run of the 800 MHz flow with ``gram_last`` taken into
  a register with the header moved the trial's worst gap to ``gram_valid``'s hold (5.7 ps), so the gap is the
  accuracy of the written timing model on one arc, not a structure of the RTL, and that change was not kept. The trial
  stays failed, on the pessimistic side, and stands in ``signoff/pending``.
- Second release run, a fresh clone of 8aeb027: SIGNOFF PASS for both grades, 29 passed each with the record (the 1 GHz figures within
  2% of the record of the earlier layout), and every own check of the 1 GHz grade passed: its clock tree at 59.8 ps with
  the memories at SS (40.8 among the registers), its integration trial within 5 ps. The 800 MHz layout came out as in
  the first run, with its integration trial failed as above. In the release run the bounded rules check of survivor 14 passed to 40
  cycles with its bad mutant caught, and the bounded equivalence passed to 44 cycles (24 minutes, Kissat). The bad
  mutant's equivalence, the last step, was undecided within its 3600 s, as in a development run beside the release
  run, so that check failed and the run exited 2.
