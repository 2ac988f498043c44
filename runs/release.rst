=========================================================
Bench fixes and sign-off of both revisions from one build
=========================================================

Two changes to the top's bench, then ``make signoff`` from a clean checkout
of commit 791fee2, which lays out both revisions and signs off all four
configurations.

The min_reset miss at 0.943 ns
------------------------------

The ECO top's run eco-top-2 failed on ``+test=min_reset +verilator+rand+reset+2
+seed=5`` at the exact 0.943 ns clock, on the RTL and on both netlists::

  BENCH FAIL [min_reset] core cycle 3888: unexpected dfr word (sob 1, lane 0 1a93e74122cc08cd)
  BENCH FAIL [min_reset] core cycle 3889: unexpected dfr word (sob 0, lane 0 7103c693886729ec)
  BENCH FAIL [min_reset] core cycle 3890: first word after a core reset has no dfr_sob

A trace of the bench's model on the RTL found the cause in the bench. A core
reset released shortly before cycle 3370. The bench then keeps the line's
words as history until the first word leaves, since the design may take the
first or a later line_sob after a release. The block that started at 3370
was due out at 3888, but the round's next core reset reached the pin at
3886. The model deleted the history on that reset, while the design's output
stage, behind the reset synchronizer, still delivered that block's first
four words. At 0.98 ns and at about 0.9438 ns the random waits of the run
had put the next reset elsewhere.

The fix (commit faa7cc8) keeps that history as optional expected words: each
may leave or not, one that leaves is checked, and the first must be a block
start seen on the line TOP_LATENCY cycles before. The four words are now
checked (2,675 of 2,675 words, where 2,671 were). ``min_reset`` passes at
0.98, 0.95 and 0.943 ns for seeds 1 to 24, and the bench list passes on the
RTL at 0.98 and 0.943 ns. Seeds 13 and 20 at 0.98 ns first failed on a word
leaving in the release cycle itself, and the optional words are now tried
before a new release's start is resolved.

Mirrored lanes word by word
---------------------------

The top's mutants were 25 of 30 against 26 (runs bench3_top and
bench4_top). The mirrored phase of ``dense_burst`` fed all eight engines the
same words, but compared only their counters. Hand-made copies of the RTL,
each with one survivor's change in its one instance and built without
assertions as sign-off builds its mutants, passed the old run:

========================================================  ===========  ============
Survivor (draw "all")                                     Old run      New run
========================================================  ===========  ============
engine 3, syndrome bank 0: queued deltas not marked busy  passed       lane 3 differs
engine 5, syndrome bank 1: queued deltas not marked busy  passed       lane 5 differs
engine 7: bank 7 requested in every issue cycle           passed       lane 7 differs
engine 6: slot_unread never cleared                       passed       passed
engine 6: read_valid not reset                            passed       passed
========================================================  ===========  ============

The new run (commit 97d04a4) requires equal lanes in every dfr word of the
mirrored phases, and adds a mirrored phase for each syndrome bank in turn,
with every delta on that bank, 16 errors a block and no gaps. The bank's
delta queue then waits behind its reads, and an engine that issues a group
with a delta still queued corrects from a stale syndrome. A trial with the
errors on random banks, 16 or 20 a block, killed none of the three.

The slot_unread survivor needs a flip for a slot's newest block after that
block was read out and before the next block enters the slot. A copy of the
engine's ``late_flip`` run with 100 idle cycles before each unlinked block's
slot is reused gave five such flips (probe in a copy of the data bank), where
the run as it stands gives none: all 108 of its late flips meet a slot that
the next block already holds. The top cannot time CTRL.enable to the cycle
through the register crossing, so that run was not carried to the top.

Sign-off from a clean checkout
------------------------------

``make signoff`` now starts each sign-off as soon as the layouts and runs it
reads are done, while make goes on with the next layout, and its script
covers both revisions, the scan shift on both revisions' netlists and the
ECO's own scripts.

Run clean-1 (commit 791fee2, ``make signoff THREADS=8`` from a clean clone)
rebuilt every layout byte for byte: the DEFs of both levels equal those of
the layout of f9f7b93 (runs route-6 and top-route-6). Both engine
configurations passed. The top's function checks then showed the top's
mutants at 26 of 30 and the ECO top's bench and gate-level runs passing,
and sign-off refused their pending rows as no longer failing::

  FAIL  mutants      2 of 3 items passed
        fail pending/all: nothing fails under the pending row fec_top:mutants:all: remove the row
  FAIL  bench        16 of 17 items passed
        fail pending/*: nothing fails under the pending row fec_top_eco:bench: remove the row

The rows went (commit e0381bc), the base top's run was stopped, and the ECO
top's run was left to finish for its other checks. Run clean-2 is ``make
signoff THREADS=8`` from a clean clone of e0381bc.

Every step passed (``15 passed, 0 failed``) in 2 h 45 min, with at most
12.0 GB for any one process. Wall time and peak memory per step, from
``build/usage``, with up to four sign-offs and a layout sharing 15 cores:

==================  ==========  ========  =====================================
Step                Wall time   Memory    Result
==================  ==========  ========  =====================================
engine_layout       2:18        1.0 GB    to GDS and views
engine_eco_layout   8:39        1.2 GB    one round, proved equivalent
engine_signoff      40:44       4.0 GB    SIGNOFF PASS, 0.980 ns
engine_eco_signoff  36:37       4.8 GB    SIGNOFF PASS, 0.943 ns
top_layout          45:58       2.1 GB    to GDS and views
top_eco_layout      8:36        1.7 GB    one round, proved equivalent
top_signoff         1:41:03     10.3 GB   SIGNOFF PASS, 0.980 ns
top_eco_signoff     1:36:44     11.4 GB   SIGNOFF PASS, 0.943 ns
scan_shift          11:21       2.6 GB    all 36 chains, base netlists
scan_shift_eco      8:09        2.6 GB    all 36 chains, ECO netlists
four_state          0:02        0.1 GB    no unknown control output
targets             1:31        1.5 GB    every target script passes
eco_targets         1:18        1.5 GB    designs, changes, SLVT, bad inputs, flat timing
==================  ==========  ========  =====================================

The two bump-list checks took seconds. Figures of the four configurations:

============================================  ==================  ==================
Figure                                        Base, 0.980 ns      ECO, 0.943 ns
============================================  ==================  ==================
engine setup at SS, hold at FF                +65.1 ps, +12.6 ps  +46.1 ps, +12.6 ps
top setup at SS, hold at FF                   +91.0 ps, +20.0 ps  +71.8 ps, +20.0 ps
flat setup at SS, hold at FF (func)           +30.57, +10.06 ps   +21.09, +10.00 ps
flat insertion and skew at SS                 518.6 ps, 48.9 ps   518.6 ps, 48.9 ps
top mutants (all, control)                    26 of 30, 15 of 20  26 of 30, 15 of 20
engine mutants (all, control)                 27 of 30, 18 of 20  27 of 30, 18 of 20
top throughput                                522.4 Gb/s          542.9 Gb/s
top power at TT                               750.5 mW            774.2 mW
top drop VDD, VSS                             1.570%, 1.826%      1.621%, 1.885%
============================================  ==================  ==================

``signoff run --release`` passed on ``fec_engine`` and ``fec_engine_eco``
(on the build of clean-1, whose layouts are the same). On the two top
configurations it was not finished. While five sign-offs ran side by side
the kernel's out-of-memory killer stopped the ECO top's release run and the
ECO top's run of clean-1, each at about 8 GB, and the base top's release
run was stopped by hand to make room for clean-2. A top sign-off peaks at
10 to 11 GB, so no more than three should share this 47 GB machine.
