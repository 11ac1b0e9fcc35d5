Runs
====

Slack and hold are the worst of ``func`` at the slow corner for setup and at any corner for hold, in ps. The stage
reached, the overflow (gcell edges over capacity after global routing) and the DRC count (markers of the kit's deck
that sign-off judges) are as each record gives them. The deck runs on a sample of the die's 10 um windows that the
sign-off command draws (59 of 294 in the second layout and in release 1.0), so each DRC count is for its sample.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area, utilization
   * - `trial placement <01-trial-placement.rst>`_
     - f143894
     - placed, ideal clocks
     - +29.0
     - 0
     - -6.5, unrepaired
     - not run
     - not run
     - 8,514 um2, 55.0%
   * - `first layout <02-first-layout.rst>`_
     - ba7106f
     - GDS, whole sign-off: FAIL
     - +33.2
     - 0
     - +2.5
     - not recorded
     - 2,037
     - 9,132 um2, 57.7%
   * - `second layout <03-second-layout.rst>`_
     - 3da84a0
     - GDS, whole sign-off: every check but record
     - +56.5
     - 0
     - +8.5
     - 2 edges, 1 track each
     - 0
     - 9,135 um2, 57.7%
   * - `release build <04-release-build.rst>`_
     - 948edfe
     - GDS from a clean checkout, whole sign-off: SIGNOFF PASS
     - +56.5
     - 0
     - +8.5
     - 2 edges, 1 track each
     - 0
     - 9,135 um2, 57.7%
   * - `ECO stage, scratch route <05-eco-stage.rst>`_
     - db9fe18
     - routed with the hold margin at -10 ps, then the ECO stage; flow's own timing
     - +20.5
     - 0
     - -5.6 before, +8.4 after
     - not recorded
     - 0 (router)
     - not measured
   * - `release 1.0 <06-release-1.0.rst>`_
     - a055338
     - GDS and views from a clean checkout, ECO stage unchanged, whole sign-off: SIGNOFF PASS
     - +56.5
     - 0
     - +8.5
     - 2 edges, 2 tracks over in all
     - 0 (59 of 294 windows)
     - 9,135 um2, 57.7%
   * - `integration trial <07-integration-trial.rst>`_
     - a055338
     - release 1.0 views read as an integrator would: PASS, every gap within 5 ps
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `surviving mutant's outputs <08-mutant-outputs.rst>`_
     - 2d495df
     - two comparisons of the surviving mutant's outputs with the design's: no result (RTL and layout as release 1.0)
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `surviving mutant, data path functions cut out <09-mutant-products.rst>`_
     - 3ddb428
     - the surviving mutant's outputs with the data path's multipliers and three more functions tied as functions:
       equal over the first 44 cycles; the caught mutant not caught at any decided depth, so it does not count yet
       (RTL and layout as release 1.0)
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `surviving mutant, bounded proof <10-mutant-bounded-proof.rst>`_
     - 7eb8b7a
     - the surviving mutant's outputs equal over the first 44 cycles (48 in a longer run), and a bad mutant that leaves
       out the entry it delays caught in cycle 42 of the same bound: the bounded proof counts (RTL and layout as
       release 1.0)
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `closing run <11-closing-run.rst>`_
     - 7eb8b7a
     - GDS and views from a clean checkout, ECO stage unchanged, whole sign-off: SIGNOFF PASS; every own check with the
       mutant's bounded proof passed
     - +56.5
     - 0
     - +8.5
     - as release 1.0
     - 0 (59 of 294 windows)
     - 9,135 um2, 57.7%
   * - `mutant, core reset free <12-mutant-core-reset.rst>`_
     - 39f2592
     - the surviving mutant's outputs equal over the first 44 cycles with the core reset free after the first, the pivot
       fields compared while valid; the rate unit proved without bound to ignore them otherwise (RTL and layout as
       release 1.0)
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `power and area of release 1.0 <13-breakdown-1.0.rst>`_
     - d668692
     - release 1.0's final database and sign-off power report read by kind, unit and clock gate; no layout run
     - as release 1.0
     - 
     - 
     - 
     - 
     - 
   * - `release 1.1 closure <14-release-1.1-closure.rst>`_
     - 931105a to 85326a8
     - twelve development runs to the final database, two partial sign-offs; the last: every judged check and goal
       passed
     - +74.5 (sign-off)
     - 0
     - +2.9 (sign-off)
     - not recorded
     - not run
     - 8,907 um2, 56.8%
   * - `release 1.1, record run <15-release-1.1.rst>`_
     - 6180772
     - GDS and views from a clean checkout, ECO stage unchanged, whole sign-off with ``--record``: SIGNOFF PASS
     - +74.5
     - 0
     - +2.9
     - 1 edge, 1 track
     - 0 (59 of 294 windows)
     - 8,907 um2, 56.8%
   * - `release 1.1 <15-release-1.1.rst>`_
     - 4071410
     - GDS and views from a clean checkout, ECO stage unchanged, whole sign-off with ``--release``: SIGNOFF PASS, 29 passed with the
       record; every own check passed
     - +74.5
     - 0
     - +2.9
     - 1 edge, 1 track
     - 0 (59 of 294 windows)
     - 8,907 um2, 56.8%
   * - `1 GHz grade, release 1.1 RTL <16-grade-1g-release-1.1-rtl.rst>`_
     - 79bbaa1 RTL, 1941003 flow
     - GDS at 1 GHz from an empty build folder, whole sign-off of ``lmus_1g``: FAIL on the power goal outside the
       memories and the record
     - +35.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - not recorded
     - 0 (59 of 294 windows)
     - 9,057 um2, 57.4%
   * - `1 GHz grade closure <17-grade-1g-closure.rst>`_
     - df7d74f to e29f392
     - five development runs to the final database of both grades, sign-offs of ``lmus_1g`` whole and with ``--only``;
       the last: every judged check and goal passed in both grades
     - 800 MHz +60.6, 1 GHz +24.9 (flow)
     - 0
     - 800 MHz +2.0, 1 GHz +7.0 (flow)
     - not recorded
     - not run
     - 8,905 and 9,066 um2
   * - `release 1.2, first record run <18-release-1.2.rst>`_
     - c7d2e03
     - GDS and views of both grades from a clean checkout, whole sign-off with ``--record``: ``lmus`` FAIL on its
       goal of placed cells (55,592); stopped before ``lmus_1g``'s sign-off ended
     - +74.9 (``lmus``)
     - 0
     - +7.2 (``lmus``)
     - not recorded
     - 0 (59 of 294 windows)
     - 8,942 um2, 57.0%
   * - `release 1.2, record run <18-release-1.2.rst>`_
     - e29f392
     - GDS and views of both grades from a clean checkout, whole sign-off with ``--record``: SIGNOFF PASS for
       ``lmus`` and ``lmus_1g``
     - +74.6 and +35.4
     - 0
     - +5.3 and +8.4
     - not recorded
     - 0 (59 of 294 windows)
     - 8,905 um2, 56.8%; 9,066 um2, 57.4%
   * - `release 1.2 <18-release-1.2.rst>`_
     - 90e3730
     - GDS and views of both grades from a clean checkout, whole sign-off of each with ``--release``: SIGNOFF PASS,
       29 passed with the record in each; every own check passed
     - +74.6 and +35.4
     - 0
     - +5.3 and +8.4
     - not recorded
     - 0 (59 of 294 windows)
     - 8,905 um2, 56.8%; 9,066 um2, 57.4%
   * - `spare cells, development <19-release-1.3.rst>`_
     - c2b2e1e to 597206b
     - four development runs to the final database (the first population of 663 spares, then 972 with the flop
       groups on fill sites and among the units' registers), sign-off of ``lmus`` with ``--only logic,timing,power``,
       of ``lmus_1g`` whole: every judged check passed
     - 800 MHz +88.3, 1 GHz +30.9 (sign-off)
     - 0
     - 800 MHz +3.4, 1 GHz +1.4 (sign-off)
     - not recorded
     - 0 (59 of 294 windows, ``lmus_1g``)
     - 9,072 and 9,268 um2 (last run)
   * - `release 1.3, first record run <19-release-1.3.rst>`_
     - cc541a6
     - GDS of both grades from a clean checkout; stopped at the hand-off constraints (no clock arrival at the unused
       spare flops), before sign-off
     - not reached
     - not reached
     - not reached
     - not recorded
     - not run
     - 9,072 and 9,268 um2
   * - `release 1.3, record run <19-release-1.3.rst>`_
     - 9502cc0
     - GDS and views of both grades, whole sign-off with ``--record``: SIGNOFF PASS for ``lmus`` and ``lmus_1g``
     - +81.1 and +31.6
     - 0
     - +5.4 and +8.6
     - not recorded
     - 0 (59 of 294 windows)
     - 9,072 um2, 57.4%; 9,268 um2, 58.2%
   * - `release 1.3 <19-release-1.3.rst>`_
     - 3b31b0a
     - GDS and views of both grades from a clean checkout, whole sign-off of each with ``--release``: SIGNOFF PASS,
       29 passed with the record in each; every own check passed
     - +81.1 and +31.6
     - 0
     - +5.4 and +8.6
     - not recorded
     - 0 (59 of 294 windows)
     - 9,072 um2, 57.4%; 9,268 um2, 58.2%
   * - `release 1.4 record <20-release-1.4.rst>`_
     - 0fa7563 (tree)
     - GDS and views of both grades, whole sign-off with ``--record``: SIGNOFF PASS for ``lmus`` and ``lmus_1g``
     - +92.6 and +30.0
     - 0
     - +7.8 and +6.0
     - not recorded
     - 0 (59 of 294 windows)
     - 9,163 um2, 57.8%; 9,471 um2, 59.0%
   * - `release 1.4, first run <20-release-1.4.rst>`_
     - 4ce5888
     - GDS and views of both grades from a clean checkout, ``--release``: SIGNOFF PASS for both, 29 passed each; own
       checks failed: the 1 GHz clock tree (memories 84.6 ps), the 800 MHz integration trial (5.4 ps), both mutant proofs
     - +92.6 and +30.0
     - 0
     - +7.8 and +6.0
     - not recorded
     - 0 (59 of 294 windows)
     - 9,163 um2, 57.8%; 9,471 um2, 59.0%
   * - `release 1.4 <20-release-1.4.rst>`_
     - 8aeb027
     - GDS and views of both grades from a clean checkout, ``--release``: SIGNOFF PASS for both, 29 passed each;
       every own check of both grades but the 800 MHz integration trial (5.4 ps over its 5 ps)
     - +92.6 and +28.1
     - 0
     - +7.8 and +5.8
     - not recorded
     - 0 (59 of 294 windows)
     - 9,163 um2, 57.8%; 9,425 um2, 58.8%
   * - `1 GHz at high effort <21-synthesis-effort-1g.rst>`_
     - af0088e
     - GDS and views of ``lmus_1g``, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; ``make spare-check``
       missed (a core site 78.2 um from the nearest spare flop)
     - +29.7
     - 0
     - +5.1
     - not recorded
     - 0 (59 of 294 windows)
     - 9,255 um2
   * - `1 GHz, spare flop reach <21-synthesis-effort-1g.rst>`_
     - 5492037
     - GDS and views of ``lmus_1g``, whole sign-off with ``--record``: SIGNOFF FAIL, power outside the memories
       9.01 mW against 8.84; every own check passed
     - +26.0
     - 0
     - +8.0
     - not recorded
     - 0 (59 of 294 windows)
     - 9,243 um2
   * - `1 GHz, cluster drivers <21-synthesis-effort-1g.rst>`_
     - 704f9e3
     - GDS and views of ``lmus_1g``, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed, 8.76 mW outside the
       memories; every own check passed
     - +30.0
     - 0
     - +4.7
     - not recorded
     - 0 (59 of 294 windows)
     - 9,287 um2, 58.3%
   * - `release 1.4 at 9028129 <21-synthesis-effort-1g.rst>`_
     - 9028129
     - GDS and views of both grades from a clean checkout, ``--release`` without the two bounded equivalence steps:
       SIGNOFF PASS for both, 29 passed each; every own check but the 800 MHz integration trial (5.4 ps over its 5 ps)
     - +92.6 and +30.0
     - 0
     - +7.8 and +4.7
     - not recorded
     - 0 (59 of 294 windows)
     - 9,163 um2, 57.8%; 9,287 um2, 58.3%
   * - `800 MHz, gplace keeps no repair <22-release-1.5.rst>`_
     - 047c673, trial
     - final layout of ``lmus``, flow figures only: 56,648 placed cells against 56,765; dropped
     - +53.7
     - 0
     - +8.1
     - not recorded
     - not run
     - not recorded
   * - `800 MHz, high effort <22-release-1.5.rst>`_
     - edab656
     - final layout of ``lmus``, sign-off slack and clocks: 55,686 placed cells, port registers 55.1 ps from the mean
     - +79.0
     - 0
     - +8.4
     - not recorded
     - not run
     - 9,086 um2, 57.5%
   * - `records of d73dd5e <22-release-1.5.rst>`_
     - d73dd5e
     - GDS and views of both grades, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed each; every own check
       passed; continuous integration of 52a9d0c then failed the 800 MHz spare check on the placed layout (70.2 um)
     - +79.0 and +29.1
     - 0
     - +8.4 and +9.0
     - not recorded
     - 0 (59 of 294 windows)
     - 9,086 um2, 57.5%; 9,211 um2, 58.0%
   * - `800 MHz, spare fix rule <22-release-1.5.rst>`_
     - a315d38
     - GDS and views of ``lmus``, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed, 55,836 placed cells;
       every own check passed; continuous integration passed 22 of 22
     - +69.0
     - 0
     - +6.7
     - not recorded
     - 0 (59 of 294 windows)
     - 9,121 um2, 57.6%

RTL freeze
----------

The RTL is frozen at commit 948edfe. It last changed at 914b635, for the two findings of the mutant check (a
part-select write that the check's reader took wrongly, and assertions that judged before the first reset). From here
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and coverage
runs in continuous integration. The one change since is the elaboration stop for ``LANES`` outside 2 to 3 (849a009),
which adds no logic: synthesis gives the same netlist. Release 1.1 changed it for the memory and reciprocal clock gates,
and release 1.2 for the clock gates of the lane-issue registers, the ingest's half flags and the pool table's write
request, and for the pivot unit's position 7 (runs/17-grade-1g-closure.rst), and release 1.4 for the slot-count
window and retired flags, the header with ``gram_last`` and the bridge request after a configuration reset
(runs/20-release-1.4.rst), and release 1.5 for the retired flag of a waiting header's slot (runs/22-release-1.5.rst),
each with its reason in its commit message.
