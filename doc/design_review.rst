Design review
=============

The plan of the block was reviewed before design work, by reviewers who had only the requirements and the plan, and a
second time by reading the plan against the requirements. Each finding below came with a failing case. The
specification carries every fix. The last column names the test or run that covers the finding. Every one of them
passed in the release 1.0 build (runs/06-release-1.0.rst) and, where continuous integration runs it, passes there. The
findings of the review of release 1.0 are answered in release 1.1, and those of the review of release 1.1 in release
1.2, whose release run passed every test that the last column names for them (the clock-gating report and its bad
input ran on that run's databases, outside it). The findings of the 1 GHz plan were settled by the measurements of
runs/17-grade-1g-closure.rst, as their rows say. The findings of the review of release 1.2 and of the spare plan are answered in release
1.3, as their rows say.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The elimination step ran 17 to 19 cycles (22 with one lane) when the next pivot's column pass overlapped the
       stages that choose that pivot and the diagonal update was booked twice.
     - serious
     - The pivot unit is the only writer of the diagonals. The new pivot's column goes through the lanes first and
       straight into the pivot unit. The step is counted pivot index to pivot index, 15 cycles budgeted, LANES 2 or 3.
     - assertion in ``lmus_seq`` in every bench run; longest step reported by the step script; ``make lanes-range``
       (elaboration stops for 1 and 4 lanes)
   * - DR-2
     - A slot change mid-block loaded subbands from three slots, and late blocks were held behind the groups that
       needed them.
     - serious
     - Slot counts in commands and headers, a tag and block-complete flag per bank half, header word written last, a
       load that waits for its own slot's block, a block held only by the slot it replaces, commands in slot order.
     - bench run ``slots``
   * - DR-3
     - A queued group was scored with the next slot's user identifiers after an early table rewrite, and with reset
       values after a configuration reset.
     - serious
     - Identifiers copied into the queue entry at acceptance, four table slots in the core domain, a write applies to
       commands accepted after its response.
     - bench runs ``pool`` and ``cfg_reset``
   * - DR-4
     - After a core reset mid-block, a data beat was taken as a header; a result packet cut after two beats ran into the
       next one.
     - serious
     - Start code in the header beat, drop through the next ``gram_last`` on a bad header, flags cleared by the core
       reset, a partial packet dropped, restart rules in the interface description.
     - bench runs ``core_reset`` and ``errors``
   * - DR-5
     - Queue valid bits behind a clock gate were never clocked during a core reset, so stale groups ran after it, and
       ``res_valid`` stayed unknown at power-up.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - four-state reset simulation; bench run ``core_reset`` with commands queued
   * - DR-6
     - Registered readies behind the synchronizer accepted up to three beats after the reset pin fell.
     - serious
     - A domain is in reset from its synchronizer output; readies and valids are gated by that output directly; the
       two-edge window is stated.
     - bench runs ``core_reset`` and ``cfg_reset``, which check every port against the window
   * - DR-7
     - A trunk above the tree builder left gated branches unbalanced (84 ps), and each register-file gate spanned all
       36 slices.
     - serious
     - Tree from the pins with a skew bound, clock wires on M5, a rule on the root nets, register-file gates cloned per
       quarter of the slices, a trunk only as a fallback.
     - ``make clock-tree`` and ``make clock-tree-final`` (insertion and skew at SS and FF on the clock-tree and routed
       databases), and sign-off's clocks check
   * - DR-8
     - A 15 um strip beside the outer banks had 13 um rows with no taps.
     - serious
     - An 18 um strip with rows of at least 14 um.
     - ``signoff run --early`` on the placed DEF in CI, floorplan check script
   * - DR-9
     - Pool-table and control flops on a short clk_cfg tree needed 200 to 250 ps of hold padding on 350 bits.
     - moderate
     - The crossing is only the bridge and the status registers, and the clk_cfg tree is built to the clk_core latency
       there.
     - the clk_cfg to clk_core latency difference that ``make clock-tree-final`` reports, and the hold buffer count
       in the run records
   * - DR-10
     - A 3:2 core with a margin over 1.9 um gives a die outside 1.485 to 1.515.
     - moderate
     - The die is 3:2 and the core is inset.
     - locked ``die_aspect`` goal, floorplan check script
   * - DR-11
     - The first pivots of a group reach the rate unit before the last of the previous group.
     - moderate
     - Two sets of sums and orders, selected by group parity.
     - bench run ``workload`` (back-to-back groups, bit-exact)
   * - DR-12
     - The kit's SRAM models OR each write into the old word and read X without an enable.
     - moderate
     - The project's own whole-word models in every simulation; read data used only the cycle after an enabled read.
     - bench runs ``slots`` and ``pool``, gate-level simulation
   * - DR-13
     - Hold buffers, the tree and the pivot datapath put the block near 54,000 placed cells, not 48,000.
     - moderate
     - The first synthesis sets the planned size.
     - first synthesis count and placed count in the run records
   * - DR-14
     - Four banks and three 4 um gaps take 180 um and do not fit a core under about 184 um.
     - moderate
     - The gaps shrink to the halos in a shorter core.
     - macros check in sign-off and the floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - After the last slot-0 group, the slot-2 block was accepted into the half while another slot-0 command could still
       be accepted, so that group read a mixture of two slots or hung the stream.
     - serious
     - A half is released only when its slot is closed (a command of a newer slot, or a slot marker, was accepted) and
       its groups have ended; block-complete is cleared when the new header is accepted.
     - bench run ``slots``
   * - SR-2
     - Rounding a squared column entry to 18 bits lost the cancellation of two weak, correlated users (110 expected, 224
       kept).
     - serious
     - The diagonal update uses the scaled column, d - Re(l conj(c)), with 17 fractional bits in l.
     - model test ``weak_pair``; bench run ``errors`` (case ``weak_pair``)
   * - SR-3
     - A dropped Gram block left its groups waiting forever, the next slot's header was held behind them, and both
       streams stopped until a core reset.
     - serious
     - A group whose block is missing once a newer slot's header has been seen ends with a ``missing_block`` error
       result, and traffic goes on.
     - bench run ``errors``
   * - SR-4
     - Skew between the two clock pins (clk_cfg 40 ps after clk_core) breaks hold on the crossing, which block timing
       does not see.
     - moderate
     - The interface description limits the pin-to-pin skew to 25 ps, and the constraints add it as inter-clock
       uncertainty in both directions for setup and hold.
     - the ``func`` constraints, timed at placement and at sign-off
   * - SR-5
     - With 2-bit slot numbers, slot 3 after slot 0 was rejected as old, and a late block deadlocked behind a
       queued group of the same half.
     - serious
     - 16-bit slot counts with a modulo compare (newer when the difference lies in 1 to 32767).
     - model test of the compare at the wrap; bench run ``slots`` (gap and wrap)
   * - SR-6
     - An error result, or a short group's result, could leave before an older group's, and nothing identified the
       command.
     - moderate
     - Every command, errors included, returns one result in command order, carrying the command's tag and slot.
     - bench run ``errors`` (long group, malformed command, short group)

Review of release 1.0
---------------------

Release 1.0 was read against its own sign-off power report and layout for power and area that the block spends
without need. Each finding came with the figures that show it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The memories' clock pins toggle in every cycle, and each memory's view charges them whatever ``ce_in`` is:
       about 20 mW of the 49 mW at the workload, for memories accessed in about one cycle in twenty.
     - serious
     - Each memory is clocked through a clock gate of its own, open only in its access cycles, with ``scan_en`` as
       its test enable. The tree builder sees the gates as the memories' sinks, and each gate sits beside its memory on
       the parent net of the nearest leaf buffer.
     - ``make memory-gating`` (every bench run, read data equal to an ungated twin in every cycle) and its late-gate
       case; the bench on RTL and netlists in the sign-off; ``make clock-tree-final`` (the memories' clock pins
       against the insertion and skew limits) and its late-memory case; sign-off power and goal ``power_mw``
       (runs/15-release-1.1.rst)
   * - R3-2
     - About 3,650 hold buffers at the clock-tree stage, mostly on scan hops, from a hold margin of 10 ps over the
       uncertainty on every hop between flops on different leaves of the tree.
     - moderate
     - The chains are stitched again after the clock tree, leaf by leaf, and each stage's hold margin follows what
       was measured between its parasitic estimate and the extraction.
     - ``make scan-shift``; the flow's floorplan check of the chains; sign-off hold in both modes and goal
       ``placed_cells``; runs/14-release-1.1-closure.rst (hold buffers 5,015 to 1,355)
   * - R3-3
     - The clock tree and registers, 4.2 mW together, had no clock-gating coverage figure on record.
     - minor
     - ``make clock-gating`` reports the share of flops behind a gate and each gate's enable duty at the workload.
     - ``make clock-gating`` and its bad input; runs/13-breakdown-1.0.rst; the reciprocal pipeline's gates in
       release 1.1
   * - R3-4
     - The surviving mutant of release 1.0 stands on its bounded proofs only.
     - minor
     - No change. The mutant stays listed with the proofs of release 1.0, which ``make signoff`` runs again on the
       changed RTL.
     - ``make mutant-proof`` and ``make mutant-equivalence`` with their bad mutants

Review of release 1.1
---------------------

Release 1.1 was read against its sign-off reports and its list of open items before the 1 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Four clock gates of the pivot unit's scale buffers for position 7 clock no register. Synthesis removed the
       registers, which nothing reads, and kept every instantiated gate.
     - minor
     - The RTL keeps no scaled entry for position 7, which is never the row of an update, so the gate is not there.
       The clock-gating report fails on a gate that clocks no register or memory.
     - ``make clock-gating``, and ``make test-clock-gating-empty`` (a twin of a lane's operand gate that clocks
       nothing must fail it); the release 1.1 netlist fails it with these four gates (runs/17-grade-1g-closure.rst)
   * - R4-2
     - Hold at FF was met by +2.9 ps on the AXI bridge's read data into ``clk_cfg``, the endpoints with the largest gap
       between estimate and extraction.
     - moderate
     - Hold repair at the clock-tree and routing stages keeps the measured 24 ps on every path between the two clocks,
       in both grades (specification, Margins).
     - FF hold at the crossing in each grade's release run, +19.5 ps at 800 MHz and +21.1 ps at 1 GHz
       (runs/18-release-1.2.rst); sign-off hold in both modes
   * - R4-3
     - ``clk_core`` skew at SS was 67.7 ps of 80 with the memories and the early-clocked input registers counted, and
       no budget said how much of it the early groups take.
     - moderate
     - The specification's Clock tree section gives the skew budget: the tree builder's bound, the memories and the
       port registers' gates a level ahead, each on a twin of the tree buffer so that the buffer's leaves keep their
       load.
     - ``make clock-tree-final`` in both grades (insertion, skew, memories), and its bad inputs; at SS 63.3 ps at
       800 MHz and 56.1 ps at 1 GHz, memories included (runs/18-release-1.2.rst)
   * - R4-4
     - The sequencer's lane-issue registers (280 flops, 0.36 mW at 1 GHz) took a clock in every cycle, and the
       1 GHz grade missed its power goal outside the memories by 0.18 mW.
     - serious at 1 GHz
     - ``class_q`` and ``issued_q`` load through one gate, ``todo_q`` and ``pending_q`` through one gate per context,
       each enabled whenever the words could change; with the enable low every word is zero and stays so.
     - every bench run on RTL and netlists; sign-off goal ``power_outside_macros_mw``; ``make mutant-proof`` and
       ``make mutant-equivalence`` on the changed RTL, with their bad mutants
   * - R4-5
     - The limiting path of release 1.1 is one product in synthesis's own structure.
     - minor
     - Answered by the review of the 1 GHz plan below: products stay ``*`` in the RTL, built by synthesis for each
       grade's period; the hand-built structure of the plan was measured and was slower and larger.
     - runs/17-grade-1g-closure.rst; specification, Products

Review of the 1 GHz plan
------------------------

The plan for the 1 GHz grade (a radix-4 product module with a carry-save tree and a prefix adder for every product, and
a carry-save form of the lanes' five-term sums) was reviewed by a reviewer who had only the requirements, the plan and
the repository, before the RTL changed. The reviewer checked the plan's scheme with bit-level models, exhaustively for
small widths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The release 1.1 RTL already meets 1 GHz after repair (+22.2 ps at SS routed), every product path met before
       repair (+8.6 to +19.2 ps), and the plan named no failing check.
     - serious
     - The RTL changes only for a failing check: the power goal outside the memories (R4-4) and R4-1.
     - runs/16-grade-1g-release-1.1-rtl.rst, the sign-off of that run
   * - P2
     - Rows of ``A`` or ``2A`` on ``A_WIDTH + 1`` bits and a constant of ``-sum 2^(A_WIDTH+2j)`` are wrong for an
       unsigned ``A``: 60 of 144 small cases, and 166294 x 116105 gives 19,208,998,726 for 19,307,564,870.
     - serious
     - The trial module took an unsigned operand into one more bit before the rows and the constant.
     - the trial's product check, exhaustive for 14 width and signedness cases and random at the design's widths
       (runs/17-grade-1g-closure.rst); the module was not adopted
   * - P3
     - A digit ``111`` turned into +0 leaves an equivalent mutant (-0 gives the same sum) that no test kills.
     - moderate
     - Not adopted with the module; a hand-built product would take the plain form, with one negative signal for
       the inversion and the correction bit.
     - none, the module was not adopted
   * - P4
     - Mixed signed and unsigned operands make a reference ``*`` or a call site unsigned, and a product widened with a
       size cast is zero-extended.
     - moderate
     - The trial's reference computed each operand's value as an integer; no call site changed.
     - the trial's product check
   * - P5
     - Low product bits reach the outputs only through the rounding carry, and some operand bits never toggle in use,
       so the top-level bench would miss a wrong constant or digit.
     - serious
     - A module-level check with every digit's eight triplets, all ones, the most negative squared and random operands
       above 32 bits would be needed before adoption.
     - none, the module was not adopted
   * - P6
     - The 800 MHz block had 436 cells in hand below its 55,500 ceiling; a prefix adder alone takes 60 to 141 nodes
       a product.
     - serious
     - Measured first: an 18 x 18 product took 1,211 cells in the planned form and 800 as synthesis built it, both
       at 1 GHz.
     - runs/17-grade-1g-closure.rst
   * - P7
     - The 1 GHz power goal outside the memories left about 0.24 mW by scaling, before the grade's larger netlist.
     - serious
     - Measured first: the release 1.1 RTL drew 9.02 mW against 8.84; the lane-issue registers were gated (R4-4).
     - sign-off goal ``power_outside_macros_mw`` of both grades
   * - P8
     - A structure chosen by a parameter per grade cannot reach the sign-off's bench, coverage and mutants through
       one design description, and two forms in one design are a comparison the requirements rule out.
     - moderate
     - One structure for both grades: the products as written.
     - the bench of each grade's sign-off on the same RTL
   * - P9
     - The surviving mutant's bounded proofs cut out the 18 products as free functions; hand-built products would put
       them back into the solver.
     - serious
     - Products unchanged, so the proofs keep their cut. They run again on the RTL as changed by R4-4.
     - ``make mutant-proof``, ``make mutant-equivalence`` and their bad mutants
   * - P10
     - The plan's 60 ps for recoding stood against the 240 ps measured in release 1.1, and lane 1's -84.9 ps against
       lane 0's -2.5 ps points at synthesis, not the arithmetic.
     - moderate
     - Measured: without wires, at a 400 ps target, the planned form reached 592 ps and synthesis's own 513 ps. The
       lane paths are met after placement repair in every run.
     - runs/17-grade-1g-closure.rst
   * - P11
     - The carry-save form of the lanes' sums must place four +1s on the real part and two on the imaginary part,
       and saturate on all 21 bits.
     - moderate
     - Not needed: the lane sums are met after repair, and their RTL is unchanged.
     - none, the sums were not changed

Review of release 1.2
---------------------

Release 1.2 was read against its run records and its specification before the spare cells of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The 800 MHz block placed 271 hold buffers more than release 1.1, and runs/17-grade-1g-closure.rst did not
       trace them by cause.
     - moderate
     - ``make breakdown`` now sorts every hold buffer chain by where it ends (a memory, the registers of a unit on
       one clock, an output port or unnamed logic). Against release 1.1 the memory inputs and the bridge's
       ``clk_core`` registers take the growth, the ports fewer. Both follow from release 1.2's choices (memories a
       level ahead on twin buffers, the crossing's 24 ps), so the flow was not changed.
     - ``make breakdown`` on the release 1.1 and 1.3 databases (runs/19-release-1.3.rst)
   * - R5-2
     - Continuous integration built only the 800 MHz flow, so a change that breaks the 1 GHz grade's placement,
       constraints or spares lands unseen.
     - moderate
     - CI also takes ``lmus_1g`` through global placement with its flow checks, ``signoff run --early`` and the spare
       check.
     - ``make ci`` (``CI_GRADE_STEPS``)
   * - R5-3
     - The specification gave the surviving mutant's bounded proofs as a reason to keep the products built by
       synthesis, so a verification script decided the design.
     - minor
     - The Products section keeps the measured cells and delay as the reasons and drops that one.
     - doc/spec.rst, Products

Review of the spare plan
------------------------

The plan for the spare cells of release 1.3 (Spare cells in the specification) was reviewed by a reviewer who had only
the requirements and the plan, before the flow changed. The reviewer repeated the plan's site selection on the
floorplan's geometry with a script of its own. The plan reviewed had 48 sites of ten gates, 27 groups of four flops and
663 cells, with keep-outs of 4 um around the macro halos and the slice band and limits of 30 um and 40 um.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The keep-outs left no candidate between the slice band and the banks, so a loader register at (78, 102) found
       its sixth site about 55 um away and an ingest register in the 8.9 um wide east strip about 71 um away, against
       40 um. The 180 um2 per site was cell area, not the 249 um2 that the candidates cover per site.
     - serious
     - Keep-outs cut to 1 um, sites among logic only (40 cells in 8.1 um), six sites among each control unit's own
       registers before the fill, 60 sites. Limits derived from the candidates' area with the edge, corner and strip
       cases: 70 um for 95% of a unit's registers, 100 um for any, 75 um from any core site.
     - ``make spare-check`` on the final layout of each grade (runs/19-release-1.3.rst)
   * - S2
     - The netlist after global placement carries spare flops that nothing reads; the equivalence job refuses unread
       registers by default, and the floorplan check's chain item counts every scan flop.
     - serious
     - The equivalence run on the placed netlist with the spares was seen to pass (EQUIVALENT, the spares dropped as
       unread), so the job is unchanged. The chain item and the scan check leave out a spare flop only while its scan
       input is on its tie cell.
     - ``make equivalence`` and ``make check-floorplan`` in CI
   * - S3
     - A fix that uses spare flops either leaves them out of the chains, where a name-based exemption hides them, or
       splices them in, which changes a chain's length.
     - moderate
     - The scan checks exempt a spare flop by its connection (scan input on a tie cell), and the clock-tree check and
       stage reports only while no clock reaches it. A used spare counts as a chain member; the fix's configuration
       states its chain lengths.
     - ``make scan-shift`` and ``make clock-tree-final``; the bad inputs of the spare check
   * - S4
     - One XNOR a site: a 10-bit counter needs ten, so it takes ten sites and reaches 30 to 35 um, not the stated
       23 um.
     - moderate
     - An XOR2 beside the XNOR2 in every site (12 a fix). The plan states that a fix heavy in one kind reaches
       farther, and the check judges a fix of the stated mix.
     - ``make spare-check``
   * - S5
     - The plan had no measure of routing room to the spares.
     - moderate
     - Not answered in this release beyond placement: the sites lie among placed logic outside the channels, and both
       grades route with no overflow and no violation. A rehearsed metal-only fix was not run.
     - open (README)
   * - S6
     - The spares take 97 um2, not 89, and a clock gate draws about 1.4 uW at 1 GHz, not 1 uW.
     - minor
     - Figures corrected for the final population (159 um2; 1.4 uW a gate).
     - doc/spec.rst, Spare cells

Review of the slot-count repair
-------------------------------

Release 1.4 replaces the modulo compare of slot counts (SR-5) with the window and retirement rules of the interface
description (Slot counts), because stored counts could fall 32768 or more slots behind the counts compared with them.
The rules, the closing and ``missing_block`` rules that use them, and the block of no data beats were reviewed by a
reviewer who had only the requirements, the specification, the interface description and the reference model, before
the flow was run for release. The reviewer ran each case on a copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC1
     - The window was stated against the newest count received, which depends on which stream arrives first. With a
       marker of slot 0 accepted, a header of slot 35536 read as 30000 slots old when it came before a marker of slot
       30000, and as 5536 slots new after it.
     - serious
     - The rule is stated at the block, against the newest count when the block takes each count, with the moment of
       taking given for headers and commands. A sufficient rule for two sources is added: each skips less than 32767
       slots, and the last header and the last command sent are for slots less than 32768 apart. The example breaks it.
     - model test ``count_outside_window``; bench runs ``closed_slot``, ``old_tag`` and ``tag_wrap``
   * - SC2
     - A group whose blocks are all present computes, or ends with ``missing_block`` when markers retire its slot
       before it starts; the outcome depends on timing.
     - moderate
     - Stated in the interface description, with the condition (commands 32768 slots ahead of a waiting group). Holding
       such commands would compare every command with six stored slots and stall the command stage, for a case that
       the sufficient rule of SC1 leaves to a scheduler far ahead of its own groups.
     - open (README)
   * - SC3
     - A source that stops for more than 32767 slots while the other goes on resumes with counts that read as old, and
       the block drops its commands or blocks until the counts wrap back.
     - moderate
     - The interface description states that such a source resumes within the window, or after a core reset.
     - interface description, Slot counts
   * - SC4
     - The unit boundaries carried no newest count and no retired flag, so the ingest could not tell a retired tag; a
       tag written from a count that is already retired would read live where flags are taken only at steps.
     - moderate
     - ``now_slot`` and the retired flags are at the boundaries. A count reads retired when its flag is set or its age
       at the present ``now_slot`` is 32768 or more, so a tag written late still reads retired. A tag written 65536 or
       more slots late, from a header that waited that long, needs a flag of its own: release 1.5 gives the waiting
       header's slot one, which its half takes with the tag (runs/22-release-1.5.rst).
     - bench runs ``closed_slot``, ``old_tag``, ``tag_wrap`` and ``held_wrap``; unit boundaries in the specification
   * - SC5
     - The window did not say which counts it binds; the model refused a beat without the start code whose slot field
       lay outside it.
     - minor
     - The rule binds headers with a good start code and every command. The model places only those counts.
     - model tests
   * - SC6
     - A block of no data beats in a half never written since power-up leaves its entries undefined.
     - minor
     - The interface description states that such entries are unknown.
     - interface description, Gram stream
