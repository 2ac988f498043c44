=============================
Massasauga-FEC design review
=============================

The plan was reviewed before any design work against the requirements and the
locked limits. The plan review worked concrete cases through it in three
passes (ordinary operation, limits and mode changes, and the budgets) and
reported each fault with the case that breaks it. A second review of the plan
then worked five further cases through the corrected plan. Every accepted
finding is answered in *Massasauga-FEC specification* and has a test or run
that covers it. Run names are the plusargs of the engine and top testbenches, as listed in the design files, and the landing checks of ``scripts/checks.sh``.

Findings of the plan review
===========================

.. csv-table::
   :header: "Id", "Severity", "Failing case", "Fix", "Covered by"
   :widths: 4, 7, 35, 30, 24

   "R1", "high", "Group g was live while group g+1 was still in the generator. The crossing delta of a correction in block g landed on an old entry, the later sum still held the error, and the two codewords flipped the bit back and forth.", "A group is ready only once the next group's sums are written (section Group states).", "Engine run ``+case=newest_half,diagonal``, one error per block in the newest half, against the model."
   "R2", "high", "A's delta for crossing codeword B waited in a loaded queue. B read its syndrome without it, flipped the shared bit back, and had left its decoder, so it was never marked stale.", "The plan added pending counts and stale marks. The specification uses the busy rule instead, so no codeword is read while a delta for it is outstanding (section Busy rule).", "Engine run ``+case=shared_error``, nine pairs of crossing codewords sharing their only error, each with about ten more corrections on the same syndrome bank."
   "R3", "high", "The window moved only on valid words, so 100 idle cycles pushed latency past 612 cycles, a stopped line never drained, and a misplaced line_sob had no rule.", "Each word leaves at max(t0 + 512 + w, a_w + MIN_LATENCY), 518 cycles at the top for any idle pattern, and the window drains. A misplaced line_sob cuts the block instead of restarting as a reset does.", "Engine runs ``+case=edge,gaps`` (15% idle cycles and a 600-cycle stop, worst latency measured), ``+case=long_pause,misplaced_sob`` and ``+case=newest_half +enable=0 +pause=600``."
   "R4", "high", "Channels of 12 um cut the top's rows into pieces under 14 um, which the tap command skips, so the tap rule and the early sign-off fail at the first placement.", "A script places a tap in every short row piece and the floorplan check counts them.", "Landing check ``top_early``: the top's early sign-off on its placed DEF."
   "R5", "high", "After configuration a core reset alone returned the core's copy to reset values while the registers still showed the written ones.", "The configuration is sent again after a fabric reset and whenever STATUS[0] rises.", "Top run ``+test=core_reset,reset_reads``: a core reset alone in traffic after configuration, then the engines must use the written values, which only the re-send can give them."
   "R6", "medium", "A synchronizer on the fabric reset let the slave leave reset two edges after its master, so a write in the first cycle was answered OKAY and lost.", "ahb_hresetn is used directly as a synchronous reset, timed as an AHB input.", "Top run ``+test=fabric_reset``, with a write in the first cycle after ahb_hresetn rises."
   "R7", "medium", "With 32 sums the next block's word 0 overwrote group sums still waiting to be written.", "48 sums of 17 bits (A, B, F), and F is written in 16 cycles.", "Engine run ``+case=newest_half,diagonal``: every codeword of the diagonal case has one error in each half, at full rate, against the model."
   "R8", "medium", "At an error rate of 4e-3 a 32-bit saturating counter stops after 16 s.", "A snapshot restarts the counters in the cycle it copies them and keeps that cycle's count.", "Top run ``+test=counters``: the snapshots must add up to the model's totals."
   "R9", "medium", "24,000 cells and the macros already fill 53% of a 104 um engine at synthesis, before hold buffers and 8 to 24% growth to routing.", "Engine sized from the routed estimate, first about 112 um square, then at RTL freeze 110.16 um from the routed area at 52%; top 481.68 by 240.84 um.", "First synthesis count (24,798 cells with three decoders), the floorplan check on the placed engine, and the utilization script on the routed engine: 52.1% (run route-4)."
   "R10", "medium", "300 ps of trunk, an unproven 215 ps engine tree and the 5% derate give 590 to 630 ps against 595 ps, and M7 is vertical.", "East-west legs on M6 and north-south on M7, faster Vt allowed for clock buffers, engine share at most 235 ps with 30 ps for derate and 30 ps margin.", "Trial tree on the placed engine (183 ps mean insertion, 14 ps skew at SS), then the flat insertion and skew script across both levels on the routed top: 480.3 ps and 38.6 ps at SS on top-route-2, and 577.0 ps and 98.6 ps at SS, 361.1 ps and 56.8 ps at FF on the final layout (top-route-4), inside the limits with little margin. The plan's margin (565 ps, 70 ps) is open: a tree that moved the hold registers' gate and gave the middle channel its own tap read 509.3 ps and 49.5 ps (run clock-1), but on the fixed engine its line-input registers arrived 52 ps after the top's mean arrival and their inputs missed hold at FF in sign-off (run clock-2), so the base keeps the column taps. On the layout of f9f7b93 the placer put the hold registers' gate in the spine, and run clean-2 read 518.6 ps of insertion and 48.9 ps of skew at SS (336.0 ps and 36.3 ps at FF), inside the margin; the top's clock script places the gate there since d97947e, and the rebuilt clock tree database equals clean-2's byte for byte (run clock-3)."
   "R11", "medium", "At about 1.6 W/mm2 with 50 um bumps the top's drop was 2.7%, over its 2.25% share.", "Split 0.5% engine and 2.5% top, bumps of one rail at most 40 um apart, fed over the pads' full width.", "Sign-off ir at both levels with the planned bump positions: engine 0.461% (route-4), top 1.57% VDD and 1.82% VSS on the 6 um mesh (ir-4)."

Findings not taken
==================

.. csv-table::
   :header: "Id", "Finding", "Reason"
   :widths: 4, 36, 60

   "X1", "Lock separate ECO limits (0.943 ns, throughput goals, 3% changes).", "The ECO configuration carries its period, throughput goals, change limit and frozen table on top of the same locked limits."
   "X2", "Set the cell limits to 24,000 and 12,000.", "The counts are estimates that synthesis settings alone move by half, so the ceiling is twice each estimate, and area is held by the outline goal added at RTL freeze."
   "X3", "Lock goals on utilization, insertion delay and skew.", "The sign-off figures count the bounding box and one level's registers, so the project's own scripts measure these targets across the levels."

Cases from the second review
============================

.. csv-table::
   :header: "Case", "Failing case", "Specification now", "Covered by"
   :widths: 5, 27, 38, 30

   "1", "Two crossing codewords issued in one cycle flip their shared bit twice.", "Cannot happen. Two adjacent groups never issue in the same cycle, and the busy rule keeps them out of the correction path together.", "Engine run ``+case=shared_error``, one error on a bit shared by two codewords that are ready together."
   "2", "A misplaced line_sob destroys complete blocks still in the window.", "The new block overwrites the cut block's slot and syndrome entries, the cut words are discarded, and earlier blocks leave when due.", "Engine run ``+case=long_pause,misplaced_sob``, with cuts after 10, 1 and 31 words, stray words, and a cut after a long pause."
   "3", "After a long pause words are due before they arrive.", "Each word leaves at the later of its due cycle and its arrival plus MIN_LATENCY.", "Engine runs ``+case=long_pause,misplaced_sob`` (540-cycle pauses before words 1, 16 and 31) and ``+case=newest_half +enable=0 +pause=600`` (a 600-cycle pause at every word position)."
   "4", "The uncorrectable count can count failed attempts.", "A codeword is counted once, at its final check, if its syndrome is nonzero. Failed decodes are never counted, and late flips are counted on their own.", "Every engine run compares the totals with the model. Run ``+case=rescue`` holds three-error codewords whose decodes fail until a crossing codeword removes an error."
   "5", "Engines leave reset in different cycles and miss the first block.", "Equal reset stages to every engine, and the distributor forwards nothing until the first line_sob after every engine is out of reset.", "Top run ``+test=release``, a core reset alone released at every word position of a block."

Architecture change after the reviews
=====================================

The busy rule and the step-7 issue order replace the plan's pending counts and
stale marks (*Massasauga-FEC specification*, sections Issue order and Busy
rule). We worked the change through the same way.

.. csv-table::
   :header: "Case considered", "Outcome", "Covered by"
   :widths: 35, 40, 25

   "A slot next to a busy one is passed over at every visit under dense corrections.", "Visits are lost but nothing deadlocks, since no item in the path waits for the scheduler. Neighbours are at least 7 visits apart.", "Engine runs ``+case=same_entry,burst`` (dense corrections in adjacent groups) and ``+case=shared_error``."
   "Wrap between slots 15 and 0.", "Neighbours are taken mod 16 and are 7 visits apart like any pair. The oldest and newest groups may block each other, which costs nothing because one is stopped and the other not ready.", "Engine run ``+case=workload``: 48 blocks, so the slots wrap three times, with about six errors in every block, each on codewords of adjacent slots."
   "Groups h and h+2 both correct entries of group h+1.", "Allowed. Deltas are XORs applied in queue order, and group h+1 cannot start while either is busy.", "Workload run against the model."
   "The check waits for busy neighbours past the rewrite of its slot.", "The check has about 46 cycles of slack and takes at most 17 read cycles with three decoders, but it waited while a neighbour was busy. With 12 errors per block and lane on every bank, 2 idle cycles between blocks, and CTRL.enable off for 12 blocks and on for 3, the RTL assertion fired in engine 1. A check still waiting at CLOSE_AGE now closes its slot and both neighbours, whose undispatched results are discarded, so the wait is bounded (*Massasauga-FEC specification*, section Closing a group).", "Top run ``+test=dense_burst`` in the bench list, which holds the assertion in every engine."
   "A late flip into a slot that the next block already occupies.", "Once the read pointer left a slot, a late flip was caught only by slot_unread, which the next block keeps set at full rate, so it could flip a bit of the new block. Each flip now carries its block's generation, and a flip for an older block lands only while the output still reads that block (section Correction path). The closing of overdue checks bounds the flips into linked blocks, so only group g+1's flips into an unlinked block g can still come that late.", "Engine run ``+case=late_flip``: cuts before blocks with dense errors in one data bank, decoding switched off and on, and 24 idle cycles after each unlinked block. Its 32 cuts fall twice into every slot. In 15 slots, 76 flips for block g arrived after the output had left the block while block g+16 held the slot, 32 of them for words 0 to 7 that block g+16 had already written (counted with a temporary monitor on the RTL). The landing check ``late_flip_undropped`` catches the changed words on a data bank copy that lets every flip land."
   "Fewer decodes per codeword (about 5 with three decoders, against twice the decoder count, 6).", "Accepted for release 1.0 and listed as a shortfall, then removed at its causes by the lane-packed issue of release 1.1 (below).", "``make engine-probe``: 5.74 on average and at least 5 with the release 1.0 RTL, 6.16 and 6 with release 1.1."
   "Mutants in the new check-closure, generation and sweep logic survive the benches.", "The closing of overdue checks, the slot generations and the sweep's next-slot jump are reached only under overload, late flips and idle slots. The engine's late_flip run catches the generation mutant. The top's dense_burst run starts with the same blocks and errors in every lane, requires equal counts and equal lanes in every dfr word from all eight engines, and bursts on each syndrome bank in turn; this catches an engine that loses the closing and one that reads a bank in every issue cycle. Engine 27 of 30 and top 26 of 30 (bar 26), runs clean-2. Survivors: the busy mark of one delta queue entry (engines 3 and 5), which no run shows at a port though dropping all four entries' marks is caught; engine 6's slot_unread never cleared, which needs a flip for a slot's newest block after its read-out that no top run makes; and a lost reset of read_valid, which ends within the reset. Release 1.1, with a new draw: top 26 of 30 in both revisions (runs mq2 and mq2e on 300e5c7), where the counters run's bursts on a fabric clock drawn from the core clock catch the marks of queue entry 3 in engine 3's bank 0 and engine 5's bank 1; survivors 8, 20, 21 and 23.", "Met at both levels. Survivors and their reasons are listed in the README."

Review of the lane-packed issue
===============================

Release 1.1 changes the decoder issue so that every codeword is decoded 2D
times (*Massasauga-FEC specification*, sections Issue order, Correction path
and Decodes per codeword). The change was reviewed before the RTL was
written, on the capacity argument and on a cycle model of the scheduler.

.. csv-table::
   :header: "Severity", "Failing case", "Fix", "Covered by"
   :widths: 7, 35, 30, 28

   "high", "A class split alone misses the minimum. In a cycle model with drain times of 25, 12 and 7 cycles after a group's first, second and later passes, no lane was idle, but 15 of 350 groups stopped at 5 passes and 14 reached 7. Busy neighbours passed one group over several times, and when every group below 2D was blocked a group at 6 took the lanes.", "The next group is the one furthest behind an even share, by the key 2 x passes - age in blocks, with groups at 2D last and the visiting order on ties (section Issue order).", "``model/fec_schedule_model.py`` for three drain profiles (section Decodes per codeword), and ``make engine-probe`` on the workloads of two seeds: 6.16 and 6.26 on average, 6 at least."
   "medium", "A slot tag on every lane adds about 204 flops (about 74 um2 plus slot decoders), against about 95 um2 left under the utilization band's 54% at the routed 53.2% of release 1.0.", "Two tag sets per issue cycle, the second only for a group that starts inside it, and the lane rows carried once per cycle. The change still grew the engine's logic, so the generator's 816 sum registers now load through clock gates instead of enable muxes, and the result FIFO holds 10 entries instead of 11.", "First synthesis of the change, 27,015 cells and 55.02% routed, then 26,072 cells and 53.98% routed with the savings (utilization script, runs/decode_count.rst)."
   "medium", "The next-slot search on the issue path. Filling the freed lanes in the same cycle puts the search in front of the live and busy mux and into the syndrome read addresses. The flat path ended there with +30.65 ps at 0.943 ns.", "The pick is registered a cycle ahead, and only the fresh live and busy test of the picked slot is on the issue path. The busy flags are registered ahead too, which takes their decode off the pick's path.", "Placed and routed timing of the engine at 0.98 ns (the pick's path has +26.9 ps at the router's final report), the engine's ECO round at 0.943 ns and the flat timing of both revisions in run clean-4."
   "low", "Live time. By the release 1.0 RTL a group goes live three registered steps after the generator's last write and stops at age 465, so 363 cycles with the two-cycle write.", "The generator writes rows 0 to 7 and 8 to 15 in two cycles, one entry per bank each (section Syndrome generator).", "The specification's derivation, and the probe's live-cycle figure: 363 cycles for every group of both workloads."

