==========================================
Release 1.1: runs clean-4 and clean-5
==========================================

Release 1.1 is the lane-packed decoder issue (``decode_count.rst``), built
and signed off again in both revisions. This record covers the two
clean-checkout runs of ``make signoff THREADS=8`` and the release runs.

Plan
----

Before each run the old build folders were removed, leaving 86 GB of disk
(the script asks for 16 GB) and 44 GB of memory. ``scripts/signoff.sh`` now
prints its plan, refuses to start with too little disk, and runs at most
the two top sign-offs side by side (about 12 GB each). Release runs were
started only beside steps that leave room for them.

Run clean-4
-----------

Commit 68dbdb5, started 20:32. Both engine sign-offs passed:

::

  SIGNOFF PASS fec_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top's layout failed at extraction after 64 minutes:

::

  [WARNING RCX-0572] Net _02907_ touches metal of another net.
  ...
  [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The top's post-route ECO had upsized two collector flops
(``u_collector.dfr_data[142]`` and ``[199]``, SDFHx1 to SDFHx2) for slew at
the deframer pins, and the reroute on the crowded east edge left two shorts
on M6 and M2 and two end-of-line markers, which the stage passed on. Every
later top step failed on the missing layout, so the run counted 6 passed and
10 failed. Destroying and rerouting the marked nets, three times, moved the
markers without clearing them. A faster threshold of the same cell keeps its
footprint and wires, so the ECO now swaps the slew drivers to LVT in place
and places and routes only cells that change size, and it fails on any
marker left (commit 3abb325). The top then extracted clean, with +71.1 ps
setup and +21.2 ps hold on the router's timer (run top-eco-1).

The top's mutant check, run ahead on the same RTL, caught 23 of 30 against
a bar of 26. A new top run, ``overload``, catches the lost closing of slot
0 (survivor 24). The busy marks of a group started inside an issue cycle
(survivors 20 and 21) survived it, dense_burst and every stimulus searched
for them. Our reading is that the started group is also marked busy while it issues, so
the marks decide only for about one cycle after its pass. The miss stands
in ``signoff/pending`` with 24 of 30.

Run clean-5
-----------

Commit 861a173, started 22:09, from a clean clone with ``make signoff
THREADS=8``. Its layouts equal those built from 3abb325 in the checkout,
byte for byte in both DEFs. The steps, with wall time and peak memory:

::

  PASS  engine_layout        2:23.09    1.0 GB  ended 22:11:47
  PASS  engine_eco_layout    4:04.84    1.3 GB  ended 22:15:52
  PASS  engine_signoff      21:07.81    4.0 GB  ended 22:32:55
  PASS  engine_eco_signoff  22:28.54    5.3 GB  ended 22:38:20
  PASS  top_layout          48:59.31    2.2 GB  ended 23:04:51
  PASS  top_bumps            0:01.74    0.0 GB  ended 23:04:53
  PASS  top_eco_layout       5:36.70    1.7 GB  ended 23:10:30
  PASS  top_eco_bumps        0:01.86    0.0 GB  ended 23:10:31
  PASS  scan_shift          11:44.57    2.7 GB  ended 23:22:16
  PASS  scan_shift_eco       9:49.65    2.7 GB  ended 23:32:06
  PASS  four_state           0:01.48    0.2 GB  ended 23:32:07
  PASS  decode_count         0:01.71    0.2 GB  ended 23:32:09
  PASS  top_signoff          1:56:53   10.5 GB  ended 01:01:46
  PASS  top_eco_signoff      1:52:39   12.1 GB  ended 01:03:11
  PASS  targets              1:47.24    1.5 GB  ended 01:04:59
  PASS  eco_targets          1:35.71    1.5 GB  ended 01:06:34

  16 passed, 0 failed

Both engine sign-offs passed (setup at SS, hold at FF):

====================  ================  ==========  ==========  ========
Configuration         Verdict           Setup       Hold        IR drop
====================  ================  ==========  ==========  ========
fec_engine            SIGNOFF PASS, 27  +35.7 ps    +10.5 ps    0.461%
fec_engine_eco        SIGNOFF PASS, 28  +26.3 ps    +10.5 ps    0.476%
====================  ================  ==========  ==========  ========

The engine's ECO round resized 95 cells at the 25 ps margin, the top's none
(it started at +42.7 ps against its 40 ps margin).

Both top sign-offs came out open on mutants alone:

::

  SIGNOFF OPEN fec_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN fec_top_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

The mutant draw on the top caught 24 of 30 (survivors 6, 8, 20, 21, 23 and
27) and 14 of 20 control mutants (15 in the ECO revision's run). Top slack
at its own level was +113.7 ps setup and +16.9 ps hold at 0.980 ns, and
+76.7 ps and +16.9 ps at 0.943 ns.

The project's scripts on clean-5's sign-off runs:

=====================================  ======================  ======================
Figure                                 Base, 0.980 ns          ECO, 0.943 ns
=====================================  ======================  ======================
Flat setup SS, hold FF (func)          +35.02 ps, +12.04 ps    +26.03 ps, +12.04 ps
Flat setup SS, hold FF (shift)         +287.43 ps, +12.04 ps   +250.43 ps, +12.04 ps
Insertion SS, skew SS and FF           531.3 ps, 55.6, 43.5    same tree
Static IR drop, both levels            VDD 2.019%, VSS 2.276%  VDD 2.090%, VSS 2.347%
Engine utilization                     53.98%                  53.98%
ECO changes                                                    engine 95 (0.31%), top 0
SLVT share                             0% at both levels       engine 0.19%, top 0%
=====================================  ======================  ======================

The register file's clock gate, placed by the tap rule, gives 531.3 ps of
insertion and 55.6 ps of skew at SS against the plan's 565 ps and 70 ps
(518.6 ps and 48.9 ps at the old fixed place in release 1.0, with the old
engine).

Release runs
------------

``signoff run --release`` on clean-5's build, in its clone, started once the
engine sign-offs had recorded their figures:

::

  SIGNOFF PASS fec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release runs of the two tops were not started. A release run allows
nothing open, and the top's mutant row stands in ``signoff/pending``, so
they could only fail, and beside clean-5's two top sign-offs they would have
put four top runs of about 12 GB in 47 GB of memory.

``.ci/run`` from a fresh clone of 861a173 with an empty HOME passed 17 of
17 in 45 min, beside clean-5 and niced.

The top's surviving mutants
---------------------------

The places below were read from the draw's mutated netlist of clean-5's top
sign-off, where each mutant is one cell behind its select bit:

* 6 and 27: delta queue entry 3 of syndrome bank 0 in engine 3 (6) and of
  bank 1 in engine 5 (27) adds no busy mark for its group.
* 21: in engine 3, result FIFO entry 0 clears the busy mark of slot 12,
  from both its parts, whenever its started group's part is kept.
* 20: in engine 4, the flight marks of slot 2 from stages 0 and 1 are lost.
* 8: engine 6 never clears slot_unread after a block has been read.
* 23: engine 4 keeps group_checked through a reset.

``make top-busy-probe`` (commit 0846153) runs the top bench's twelve runs on
the RTL with ``tb/fec_top_busy_probe.sv`` bound into every engine, and
counts the cycles in which each of these marks is the only busy mark of its
group. All twelve runs passed with every probe line:

::

  delta queue entry 3: 650 cycles, longest 5, 114 runs           (all banks and engines)
  result FIFO part 0: 483 cycles, longest 1, 0 runs              (all entries and engines)
  result FIFO part 1: 0 cycles
  flight stages 0 and 1: 249 cycles, longest 2, 107 runs
  flips dropped by slot_unread alone: 0
  checks due before a block since reset: 0

  mutant 6: engine 3, syndrome bank 0, delta queue entry 3: 26 cycles alone, longest 5, 4 runs of two or more
  mutant 27: engine 5, syndrome bank 1, delta queue entry 3: 6 cycles alone, longest 2, 1 runs of two or more
  mutant 21: engine 3, result FIFO entry 0, part 1: 0 cycles alone
  mutant 20: engine 4, flight stages 0 and 1: 25 cycles alone, longest 2, 10 runs of two or more
  mutant 8: engine 6, flips dropped by slot_unread alone: 0
  mutant 23: engine 4, checks due before a block since reset: 0

A "run" is a stretch of two cycles or more. The next group is picked a cycle
ahead and its busy test is repeated where it starts, so a lost mark can move
a start only in such a stretch, and a wrong result then also needs the
started group to read the row of the waiting delta before the delta is
written. ``make top-busy-probe-bad`` feeds the summary a log without one
probe line, and it fails for that line alone. Both are in the landing checks.

So in these runs the marks of 21 stand alone for one cycle at most (the
started part never), the decisions of 8 and 23 never arise, and 6, 27 and 20 open windows of two to five cycles. The
same probe bound into the engine bench's twelve runs, by hand, also counted
no flip dropped by slot_unread alone and no check due before a block,
``late_flip`` included.

Stimulus searched
-----------------

These runs were exploratory, in a scratch copy of the bench built with
Verilator, with each survivor written as an RTL copy of its module in the
one engine the draw names. They are not committed.

* ``overload`` with 50 random streams, the switch-on slot at each of the 16
  slots and 8 rounds: 3,200 runs over 6, 27, 20 and 21, none caught.
* ``counters`` (its bursts put lane 3's deltas on bank 0 and lane 5's on
  bank 1) with 300 seeds each for 6 and 27; and the burst phase alone with
  4 to 16 errors a block, 0 to 5 idle cycles between blocks and 20 rounds,
  800 runs, with the RTL assertions on. None was caught, and the syndrome
  bank's assertion that no read meets an outstanding delta never fired, so
  no stale syndrome was read.
* For 8, blocks followed by 560 idle cycles, each with row codewords of
  three errors that only the next block's crossing codewords can correct,
  17 blocks in all. Every engine counted 136 uncorrectable codewords (the
  34 rows of three errors and the 102 crossing codewords, never decoded)
  and made no flip: the scheduler does not decode a group whose older
  block has stopped, so no flip reaches a block that has left the window.

A stronger mutant that clears the mark of queue entry 3 in every bank of
engine 3, not only bank 0, was caught by ``counters``. The draw's mutant
only leaves the mark out.

The mutant check alone (``--only mutants``) on a scratch copy of the top's
configuration with ``patience = 4`` gave the same 24 of 30 in 689 s: the
equivalence proofs of the survivors kept their limits of 20 s and 80 s of
CPU time, so more patience does not settle them.

``.ci/run`` from a fresh clone of 001d770 with an empty HOME passed 19 of 19
in 33 min, the top busy probe and its bad-log check among them.

Survivor 6 caught
-----------------

A second, wider search ran the same scratch copies with the bench's RTL
assertions on, so that a read of a syndrome with a delta still queued or in
its write stage stops the run:

* 5,196 runs over 6, 27 and 20 with random seeds, 2 to 16 errors a block
  and 0 to 8 idle cycles between blocks in the bank-per-lane bursts of
  ``counters``, and random ``overload`` streams. One run read a stale
  syndrome: ``counters`` with seed 11664, six errors a block, no gap and 20
  rounds. There a delta of group 2 for row 0 of group 3 waited four cycles
  in entry 3 of engine 3's bank 0 behind the bank's reads, group 3 was
  picked and started, and read that row in the delta's write cycle. Without
  the assertions the bench failed on engine 3's corrected count (0x236
  against 0x234): a bit corrected twice.
* 1,398 and 6,000 runs of the same bursts restarted from other states of
  the random generator (10 and 20 rounds), 2,500 runs with a further burst
  phase after the counters run's last one for 27, and about 900 for 20: no
  other stale read and no failure.

The counters run's first burst phase (every delta of a lane on one bank,
lane 3 on bank 0 and lane 5 on bank 1) now has six errors a block, no gap
and 20 rounds in place of four errors, two idle cycles and 10 rounds, and
the run has ``+seed=11664`` (commit 30fe2ed). The unchanged design passes
it, in Verilator with sign-off's random starts and in the simulator.

``signoff run signoff/fec_top.toml --only design,bench,mutants,coverage``
on 30fe2ed (run mut-q1): design, bench (16 of 16) and coverage passed, and
the draw caught 25 of 30 (83.3%, survivors 8, 20, 21, 23 and 27) and 14 of
20 control mutants, with survivor 6 caught by ``test=counters,seed=11664``.
Every mutant caught before is still caught.

``make top-busy-probe`` on 30fe2ed, with the new bursts:

::

  delta queue entry 3: 849 cycles, longest 5, 157 runs           (all banks and engines)
  result FIFO part 0: 491 cycles, longest 1, 0 runs
  result FIFO part 1: 0 cycles
  flight stages 0 and 1: 244 cycles, longest 2, 105 runs
  flips dropped by slot_unread alone: 0
  checks due before a block since reset: 0

  mutant 6: engine 3, syndrome bank 0, delta queue entry 3: 63 cycles alone, longest 5, 10 runs of two or more
  mutant 27: engine 5, syndrome bank 1, delta queue entry 3: 5 cycles alone, longest 2, 1 runs of two or more
  mutant 20: engine 4, flight stages 0 and 1: 23 cycles alone, longest 2, 10 runs of two or more

The changed bench on the netlists: ``signoff run --only gatesim`` on
30fe2ed, with clean-5's layouts of both revisions copied into a fresh
clone, passed 24 of 24 items for ``fec_top`` (run gs-top, 439 s) and 24 of
24 for ``fec_top_eco`` (run gs-top-eco, 444 s).

The ECO revision's description repeats the bench list and runs it at
0.943 ns. ``signoff run signoff/fec_top_eco.toml --only
design,bench,mutants,coverage`` on 30fe2ed (run mut-eco-q1, in the same
clone): design, bench (16 of 16) and coverage passed, the draw caught 24 of
30 and 15 of 20 control mutants, and survivor 6 survived. The bursts switch
decoding off and on by register writes on the 2.5 ns fabric clock, so at
0.943 ns the same stream falls on other core cycles; our reading is that
the delta then no longer waits in the queue when its group is picked.
A search for a further burst phase after the counters run's last one that
catches survivor 6 at 0.943 ns, about 2,000 runs of restarted streams, found
none; and about 1,100 more runs of that kind for 27 and 20 at 0.980 ns found
none either.

``.ci/run`` from a fresh clone of 68a830e (the changed counters run
included) with an empty HOME passed 19 of 19 in 27 min.

Survivors 6 and 27 caught at both periods
-----------------------------------------

The counters run now draws its fabric clock from the core clock
(``+fabric_locked``): three fabric cycles in every eight core cycles,
2.515 ns at a core period of 0.943 ns and 2.613 ns at 0.980 ns, with every
fabric edge a twelfth of a core period or more from every core edge. The
run is then the same, cycle for cycle on the core clock, in both revisions:
a scratch build ended the unchanged run on the same core cycle at both
periods (35,014), and every scratch failure below fell on the same core
cycle at both. The other eleven runs keep the free-running 2.5 ns fabric
clock and its phases.

These runs were exploratory, in a scratch Verilator copy of the bench and
RTL with survivor 6 (the mark of queue entry 3 in engine 3's bank 0), 27
(the same in engine 5's bank 1) or 20 (the first two flight stages' marks
of slot 2 in engine 4) switched in by a plusarg, at 0.943 ns. They are not
committed.

====================================================  ============  ============  ==========
Counters run variant                                  survivor 6    survivor 27   survivor 20
====================================================  ============  ============  ==========
locked fabric, bursts as in 30fe2ed, assertions on    0 of 400      0 of 400
each round switched on 7 cycles later in a block      0 of 600      0 of 600
each round switched on at a random point of a block   84 of 600     0 of 600      0 of 400
the same, lane 3 on bank 1 and lane 5 on bank 0       0 of 120 (3)  18 of 120 (5)
bank 1: 4 to 12 errors, 0 to 2 idle cycles            n/a           0 of 196
bank 1: decoding off 2 or 4 blocks in a round         n/a           3 of 56
bank 1: other pauses (8 to 24 blocks, or one round)   n/a           0 of 140
both phases, as now in the bench                      53 of 190     8 of 190
====================================================  ============  ============  ==========

Seeds counted once per survivor; "(3)" and "(5)" mark the engine the
mutant sat in when the lanes were swapped. The row with assertions on
counts runs where the syndrome bank's outstanding-read assertion fired; the
others count bench failures with the assertions off. What the rows show:
with the fabric locked, every round switched decoding on at the same point
of a block, and no group was picked next to a delta waiting in entry 3;
switching on at a random point gives such picks. In the one caught run
that was traced (seed 10, survivor 6), the issuing group's pass ended on
row 15 at a cycle's end, a delta of group 5 for row 0 of group 4 had
waited three cycles at the head of the queue behind the generator's write
and two reads of the bank, and group 4 started in a fresh cycle and read
row 0 in the delta's write cycle, then corrected a bit twice. Bank 1 gave
such failures only with decoding off for two or four blocks; our reading
is that a neighbour of the delta's group is then more often the one
picked, since fewer groups wait.

So the bench's counters run (commit 300e5c7) has, in its bank-per-lane
bursts, a random switch-on point in each round, and a second phase with
decoding off for two blocks, 40 rounds. Of the 190 seeds, four failed with
both survivors (36, 68, 160, 175); the run has ``+seed=36``. Scratch runs
of seeds 36, 68 and 160 failed with 6 and with 27 at both 0.943 and
0.980 ns on the same core cycles, and passed unchanged; survivor 20
survived them. The run takes 10.9 s against 8.0 s before.

``signoff run --only design,bench,mutants,coverage`` on 300e5c7:

=================  ======  =============  ==================  =======================================
Configuration      Run     Bench          Mutants (control)   Survivors
=================  ======  =============  ==================  =======================================
fec_top            mq2     16 of 16       26 of 30 (14/20)    8, 20, 21, 23
fec_top_eco        mq2e    16 of 16       26 of 30 (15/20)    8, 20, 21, 23
=================  ======  =============  ==================  =======================================

Both caught 6 and 27 by ``test=counters,fabric_locked,seed=36``, and the
overload run still catches 24. Coverage passed in both. Both verdicts were
SIGNOFF FAIL only because the pending row no longer failed (``nothing
fails under the pending row ... remove the row``), and the row was removed
(commit f26e118). The 86.7% meets the bar of 85%; the base's control set
sits at the bar, 70%.

``make top-busy-probe`` on db0aee3 (the RTL, with the changed counters
run), all twelve runs passed with every probe line:

::

  delta queue entry 3: 1286 cycles, longest 6, 228 runs          (all banks and engines)
  result FIFO part 0: 491 cycles, longest 1, 0 runs
  result FIFO part 1: 0 cycles
  flight stages 0 and 1: 219 cycles, longest 2, 92 runs
  flips dropped by slot_unread alone: 0
  checks due before a block since reset: 0

  mutant 6: engine 3, syndrome bank 0, delta queue entry 3: 145 cycles alone, longest 6, 22 runs of two or more
  mutant 27: engine 5, syndrome bank 1, delta queue entry 3: 127 cycles alone, longest 6, 25 runs of two or more
  mutant 21: engine 3, result FIFO entry 0, part 1: 0 cycles alone
  mutant 20: engine 4, flight stages 0 and 1: 35 cycles alone, longest 2, 16 runs of two or more
  mutant 8: engine 6, flips dropped by slot_unread alone: 0
  mutant 23: engine 4, checks due before a block since reset: 0

The windows of 27 grew from 1 stretch of two cycles to 25 of up to six.
The marks of 21 still stand alone for one cycle at most, those of 20 for
two, and the decisions of 8 and 23 still never arise.


Release runs on f26e118
-----------------------

A fresh clone of f26e118 (the met pending row removed) took clean-5's
layouts of both levels and revisions, with its scan, measure and four-state
folders; the RTL, constraints and layout scripts have not changed since
861a173, which built them. ``signoff run signoff/NAME.toml --release``:

==================  ===========  ==========  ==========  ============================================
Configuration       Started      Wall time   Memory      Verdict
==================  ===========  ==========  ==========  ============================================
fec_engine          09:24        39:12       4.2 GB      SIGNOFF PASS, 28 passed
fec_engine_eco      09:24        39:23       5.1 GB      SIGNOFF PASS, 29 passed
fec_top             09:24        2:21        not kept    stopped after 25 checks passed, mutants too
fec_top_eco         09:24        2:21        not kept    SIGNOFF FAIL: levels, record; 28 passed
==================  ===========  ==========  ==========  ============================================

The four runs were started together, so the tops' runs looked for the
engine's judgement before the engine's runs had written it. The ECO top's
power check counted the top's own cells only (20.27 mW, "the power of
fec_engine is only what Liberty and power.macro_mw state"), so ``record``
failed on ``power_mw`` (20.271 against 769.81), and ``levels`` failed with
``fec_engine: no run of its own has judged this GDS``. Every other check
passed, mutants 26 of 30 and DRC on all 245 windows among them. The base
top's run, which would end the same way, was stopped once its mutants had
passed. Sign-off's own guide and ``scripts/signoff.sh`` run a level's
blocks first; both top release runs were started again at 11:46, after the
engines' runs had passed, on the same build:

::

  SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS fec_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

==================  ===========  ==========  ==========  ============================================
Configuration       Started      Wall time   Memory      Mutants (control), power, record
==================  ===========  ==========  ==========  ============================================
fec_top             11:46        1:26:16     11.6 GB     26 of 30 (14/20), 746.2 mW, 19 of 19
fec_top_eco         11:46        1:24:47     12.2 GB     26 of 30 (15/20), 769.8 mW, 19 of 19
==================  ===========  ==========  ==========  ============================================

Each fec_engine now counts with its own run's power (90.76 mW and
93.69 mW), ``levels`` passed, and the figures equal clean-5's rows in
``runs/signoff.csv`` (setup +113.7 ps and +76.7 ps, hold +16.9 ps). DRC
passed on all 245 windows. The clone has no lock folder beside it, so its
lock check reads N/A; ``signoff lock`` in this checkout passed (LOCK PASS,
0 of 2 locked files missing or changed). So release 1.1 is signed off in
both revisions at both levels: the four release runs above, on f26e118,
with clean-5's layouts.

``.ci/run`` from a fresh clone of db0aee3 with an empty HOME, niced beside
these four release runs: 19 passed, 0 failed, in 58 min.
