Release 1.5: the waiting header's retired flag and the 800 MHz cell goal
=========================================================================

Two items against release 1.4. A header held while the commands move 65536 slots past its slot gave its half a tag that
never read as retired, so a later block of that half was dropped as stale (interface description, Slot counts). And
the 800 MHz grade placed 56,765 cells against the release 1.1 goal of 56,472 (55,500 and the 972 spares), a goal that
release 1.4 had raised by 1,000 instead of meeting it. This record covers the repair, the cell count and the layouts of
both grades.

The waiting header's slot
-------------------------

The ingest takes a header when it checks it, and a header that finds its half's tag valid waits (``HOLD``) until that
slot is closed and no queued or running group belongs to it. The header's slot is a stored count while it waits, but it
had no retired flag: at acceptance the half's flag was cleared and its tag became the header's slot, whose age was then
read modulo 2^16. Once ``now_slot`` had moved 65536 or more slots past it, the age had wrapped.

The repair (75a851e) gives that slot a flag in ``lmus_ingest``: cleared when the header is checked, where the slot lies
within 32767 slots of ``now_slot``, taken at every step of ``now_slot`` like the others, and handed to the half with
the tag when the header is accepted. One flop and one age comparator. The specification (Unit boundaries) and the
interface description (Slot counts) list the count with the others.

The bench test ``held_wrap`` runs the sequence after a core reset: the eight blocks of slot 0 and an eight-user group
of slot 0; the header of subband 0, slot 2, behind them, which must be held while the group runs (the test fails if
``gram_ready`` is high eight cycles after the last beat of slot 0); a marker of slot 32766, a group of slot 65532 and a
marker of slot 98298 (32762), each less than 32767 slots past the newest count; then the blocks of slot 65532. The
group of slot 0 is running when its slot retires, so the test takes either of its outcomes, computed or
``missing_block``; every other result is compared beat for beat, and STATUS must show no ``bad_header`` after the
blocks of slot 65532. On the RTL of release 1.4 it fails::

   BENCH FAIL after the blocks of slot 65532, STATUS reads 00000009 (response 0): the block of subband 0 was dropped
   against the tag of slot 2, 98296 slots behind the newest count (test held_wrap, clk_core cycle 5039)

With the repair it passes, at 1.25 ns and at 1.0 ns, and the scripted runs (``closed_slot`` to ``held_wrap``) pass with
``LANES`` at 3 at both periods, in separate runs of the simulator. The bench's other ten runs pass, and the sign-off's
function checks on the repaired RTL passed: bench 15 of 15, coverage, and mutants with survivor 14 alone, as before.
``held_wrap`` joins the scripted run of ``design.json``, so the bench keeps 11 runs.

The 800 MHz cell count
----------------------

``make breakdown`` on the release 1.4 layout (the flow of 047c673 on eight threads, which rebuilt it exactly: 56,765
placed cells), on the layout of the repaired RTL synthesized at high effort (edab656, 55,686), and on the release
layout, whose spare step moves one site of gates (a315d38, below):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.4
     - high effort (edab656)
     - release 1.5 (a315d38)
   * - synthesized logic
     - 48,522
     - 47,193
     - 46,586
   * - clock gates
     - 462
     - 462
     - 462
   * - timing repair
     - 4,641
     - 4,553
     - 5,360
   * - hold buffers
     - 1,160
     - 1,573
     - 1,383
   * - clock buffers
     - 606
     - 530
     - 668
   * - port buffers and the scan-out buffer
     - 395
     - 396
     - 398
   * - spare cells and tie cells
     - 979
     - 979
     - 979
   * - placed cells
     - 56,765
     - 55,686
     - 55,836

Timing repair is almost all from the timing-driven global placement, which buffers and sizes twice on the way and keeps
what it built (3,512 cells in release 1.4, against 394 port buffers and 3 repair buffers added in the placement stage
after it). Synthesis gives the rest of the count.

Two changes were tried, each as a whole flow on eight threads from the netlist that it changes:

1. Global placement that leaves the netlist alone (``-keep_resize_below_overflow 0``), on the release 1.4 netlist.
   The placement stage's repair then found 636 slew and 68 capacitance violations and inserted 1,308 buffers, setup
   repair more, and hold repair 256 more than before: 56,648 placed cells, only 117 fewer, with setup +53.7 ps at SS by
   the flow's own timing (release 1.4: +78.1) and 73.6 ps of skew. The buffers that the placer keeps are mostly needed,
   so the change was dropped.
2. Synthesis at high effort, as the 1 GHz grade has been since release 1.4, on the repaired RTL: 48,529 cells against
   50,324 (area 13,420.1 against 13,522.3 um2, macros included), met by its own estimate with 3 ps to spare. The
   unchanged flow places 55,686 cells: 1,329 fewer of synthesized logic, 76 fewer clock buffers, 413 more hold
   buffers. Starting utilization 54.1% (``make check-floorplan``). Flow: ``func`` setup +68.1 ps at SS, hold +8.5 ps at
   FF. Sign-off slack and clocks: setup +79.0 ps, hold +8.4 ps, the port registers within 55.1 ps of the mean clock
   arrival at SS (at most 62.5 ps). ``make clock-tree-final``: insertion 255.3 ps at most, skew 74.8 ps among the
   registers and 77.1 ps with the memories at SS (at most 80).

The second was adopted (edab656, ``tools/synth.tcl``), and the goal is back at 56,472 in ``signoff/lmus.toml`` and
the specification (d73dd5e). The 800 MHz flow is otherwise unchanged.

In that layout, the new netlist's clock tree is shallower (the spacing rule went on 22 root nets, against 27), and the
sinks that hang a level ahead reach further ahead. The port gates moved onto tree nets that the builder names
``clknet_2_*``, against ``clknet_3_*`` before, and the command port's registers are clocked 55.1 ps before the mean
arrival at SS by sign-off (41 ps before in release 1.4 by ``make clock-tree-final``); the earliest memory, bank 2, 62
ps before. Both limits hold, with 7.4 ps and 2.9 ps in hand; the flow's rule (one level ahead, specification, Clock
tree) was not changed. In the new global placement a core site lay 75.6 um from every ``clk_core`` spare flop group,
so the spare step moved the group of site 0 to site 40 (specification, Spare cells); the spare check then found the
ingest's whole fix within 70.0 um of 95% of its registers, at its limit of 70.

The 1 GHz grade
---------------

The repaired RTL at high effort, the flow unchanged: 56,559 placed cells (release 1.4: 57,227), ``func`` setup
+19.5 ps at SS and hold +8.7 ps at FF by the flow. Sign-off power on that layout: 37.77 mW, 8.45 mW outside the
memories (limit 8.84; release 1.4: 8.76), 531.8 nJ for the workload.

Sign-off records
----------------

``make signoff-grade SIGNOFF_FLAGS=--record`` on the layouts of d73dd5e, for each grade in turn, with every own check
of the grade (these records went into the first release candidate, 52a9d0c, below); the 1 GHz grade's stages came out
of the flow unchanged by the commits after its development run, since its netlist did not change. The clock-tree
check's own test fails on its late-memory database in each run, as it must.

- 800 MHz, d73dd5e, replaced below: SIGNOFF PASS, 28 passed. Setup +79.0 / +353.6 / +415.1 ps at SS / TT / FF, hold
  +23.7 / +15.3 / +8.4 ps, 30.26 mW, 6.57 mW outside the memories, 532.6 nJ for the workload, 55,686 placed cells,
  48,520 synthesized, 9,086 um2 of cells (57.5%), 457,478 um of wire, IR drop 0.62%. Own checks: all passed; SLVT
  9.60%, the clock tree 255.3 ps of insertion and 74.8 / 77.1 ps of skew at SS, a whole spare fix within 44 to 70 um
  of 95% of each unit's registers (74 um of all), and the integration trial within 5 ps on every pin and arc, so its
  pending row of release 1.4 goes.
- 1 GHz: SIGNOFF PASS, 28 passed. Setup +29.1 / +218.7 / +276.5 ps, hold +22.1 / +14.1 / +9.0 ps, 37.77 mW, 8.45 mW
  outside the memories, 531.8 nJ, 56,559 placed cells, 49,889 synthesized, 9,211 um2 (58.0%), 460,262 um of wire, IR
  drop 0.95%. Own checks: all passed; SLVT 12.81%, insertion 252.5 ps and skew 25.7 / 58.2 ps at SS, a whole spare fix
  within 41 to 61 um of 95% of each unit's registers (65 um of all), the integration trial within 5 ps.

Continuous integration of 52a9d0c and the spare rule
----------------------------------------------------

The first release candidate, 52a9d0c (the layouts of d73dd5e with the records above), failed continuous integration in
one step of 22: ``make spare-check`` on the 800 MHz placed layout found the ingest's whole fix within 70.2 um of 95%
of its registers, against the plan's 70 um; on the final layout it had read 70.0 and passed. The registers behind the
Gram port in the east strip were the far ones (74.8 um at (133.2, 160.2)), and only the ingest's own six sites and the
general sites served them. The spare step held the flop groups' reach by construction but not the gates' whole fix, so
a rule of the same kind was added (a315d38, specification, Spare cells): for each control unit, the 95th percentile
over its registers of the distance to the sixth nearest site (a fix of 60 gates takes six sites of eleven) is held
within ``spare_fix_reach``, 65 um; while a unit misses it, the gates-only site that lies nearest another site moves to
the candidate beside the unit's registers that brings the percentile lowest. A first try at 68 um moved nothing, since
that placement read 68.0 um by the sites, 2.2 um under the check's reading by the cells, which stand in a run along
the row about their site; hence the 5 um between the rule and the plan. With 65 um, site 41 moves to (119.8, 141.4)
beside the strip, the ingest reads 59.7 um by the sites and 61.3 um in the spare check of the placed layout, and every
other unit is unchanged. The 1 GHz grade moves nothing, and its global placement came out byte for byte as before, so
its layout and its sign-off record stand. The release run of 52a9d0c, started beside that integration run, was stopped
once the failure was known, after the 800 MHz grade had passed its sign-off (SIGNOFF PASS, 29 passed). ``.ci/run`` on
a fresh clone of a315d38 then passed all 22 steps in 29 minutes, beside the 800 MHz record run below.

The 800 MHz record again
------------------------

After the spare rule of a315d38, the 800 MHz layout was built again and recorded the same way; the 1 GHz layout came
out byte for byte as in d73dd5e's run, so its record stands.

- 800 MHz, a315d38: 55,836 placed cells (48,520 synthesized), flow ``func`` setup +58.8 ps at SS and hold +7.4 ps at
  FF. Sign-off with ``--record``: SIGNOFF PASS, 28 passed. Setup +69.0 / +326.9 / +392.9 ps at SS / TT / FF, hold
  +20.1 / +11.8 / +6.7 ps, 30.42 mW, 6.73 mW outside the memories (limit 7.07), 535.5 nJ for the workload, 9,121 um2
  of cells (57.6%), 460,666 um of wire, IR drop 0.62%, the port registers within 57.8 ps of the mean clock arrival
  (limit 62.5). Own checks: all passed; SLVT 9.49%, the clock tree 249.5 ps of insertion and 75.6 ps of skew at SS,
  with the memories and among the registers (the command port's registers 61.8 ps before the mean of all registers),
  a whole spare fix within 44 to 65 um of 95% of each unit's registers (68 um of all; the ingest 60.9 um), the
  integration trial within 5 ps. The cell count moved by 150 with the one moved site, through the timing-driven
  placement's repair (table above).

The rows of ``runs/signoff.csv`` at f38a056 are the 800 MHz run of a315d38 and the 1 GHz run of d73dd5e.

The bounded equivalence steps
-----------------------------

On two clean checkouts of d73dd5e, beside the sign-off runs, with their synthesis at high effort:
``make mutant-equivalence`` passed (survivor 14, 44 cycles, 41 minutes, Kissat), and ``make
test-mutant-equivalence`` ended with the bad mutant undecided within its 3600 s (a miter of 4,018,576 AND nodes), so
that check stays in ``signoff/pending``.

Release run
-----------

A fresh clone of f38a056 with the folder of locked limits and the locked testbench beside it, on eight threads:
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` with the two bounded equivalence steps left out of the shared checks
(``SHARED_CHECKS`` without ``mutant-equivalence`` and ``test-mutant-equivalence``), since their RTL, harness and
synthesis are those of d73dd5e, on which they ran above. 82 minutes. Excerpt of its log::

   SIGNOFF PASS lmus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmus_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt-share: PASS, SLVT 12.81% of 56559 cells, limit 28%
   spare-check: PASS, 972 spares as planned, unused, within reach
   integration-trial: PASS, every gap within 5 ps
   memory-gating: PASS, 11 runs, 9 memories each, read data equal to the free-running twin in every cycle
   lanes-range: PASS, 2 and 3 lanes elaborate, 1 and 4 stop
   mutant-proof: PASS, slot-valid: the mutant keeps every step rule that the original keeps, in the first 40 cycles after reset
   mutant-proof: the bad input was caught

Both grades passed the sign-off under the release bars, with the figures of their records: the 800 MHz layout came
out as in the record run of a315d38 and the 1 GHz layout as in that of d73dd5e. Every own check of both grades and
every shared check that ran passed, each with its bad input caught (the clock-tree check's late memory, the
integration trial's renamed pin, and the others). ``.ci/run`` on a second fresh clone of f38a056 passed all 22 steps
in 24 minutes beside it.

