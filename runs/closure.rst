==========================================
Scheduler fixes and the base laid out again
==========================================

The engine's scheduler and correction path changed for three findings, and
both levels of both revisions were laid out again on the new RTL.

Function
--------

The top bench's ``dense_burst`` run failed on the scheduler's check
assertion in engine 1::

  fec_scheduler.sv: (block_end & check_open) == '0 failed

A neighbour that started just before its stop was held by the throttle and
its results queued behind another group's, so it stayed busy from age 480 to
age 544 of the checked block. A check that still waits at age 488 now closes
its slot and both neighbours, whose undispatched results are discarded
(commit 35a969c). The specification derives the bound: the check ends by
age 539 against the rewrite at 543. ``dense_burst`` joined the top's bench
list and its listed-miss target went away.

A flip for block g that was still queued when block g+16 held the slot was
judged by the slot's unread flag and the read pointer alone, so it landed
in the new block's word and counted as corrected. Each flip now carries its
block's generation (commit a599ca4). The engine's ``late_flip`` run drives
cuts before blocks with dense errors and switches decoding off and on, and
shows at least 108 late flips from the pins. A data bank copy that lets
every flip land fails it.

The sweep now moves straight to the next slot that could start (commit
4ebef9a). ``make engine-probe`` counts decodes per codeword at the decoder
outputs on the workload run:

==========================================  ====  =======
Scheduler                                   Mean  Minimum
==========================================  ====  =======
one cycle for each slot passed over         5.42  5
next slot that could start, in one step     5.74  5
==========================================  ====  =======

The 16 / 3 rounding of a group's issue is not removed, so the figure stays
in ``signoff/pending``.

Layout
------

With the new tree of run clock-1 the top's global route read a deframer
output 162.4 ps short after the reroute around the hold buffers, and the
route refused to start. The groute stage now repairs setup once more on the
rerouted wires when the slack is under the margin (commit 0fa7a6d), which
read +6.2 ps. The top's ECO stage also sizes the gates of routed paths under
the setup margin (commit d36bca8). The tree itself went back to the column
taps (``top_clock.rst``).

The top's whole run (top-route-6, layout of f9f7b93) passed every check but
mutants::

  FAIL  mutants  1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The bench then gained mirrored lanes in ``dense_burst`` (runs bench3_top and
bench4_top, 25 of 30). The top's score stays in ``signoff/pending``.

===============================================  ===========================  ===========================
Figure                                           Before (7e3bdcf)             After (f9f7b93)
===============================================  ===========================  ===========================
engine sign-off, setup at SS, hold at FF         PASS, +71.9 ps, +11.4 ps     PASS, +65.1 ps, +12.6 ps
engine cells, utilization                        24,785, 52.08%               25,661, 53.20%
engine mutants, coverage (lines, branches)       28 of 30, 91.0%, 97.9%       27 of 30, 91.6%, 98.0%
top sign-off, setup at SS, hold at FF            PASS, +81.2 ps, +19.5 ps     mutants miss, +91.0 ps, +20.0 ps
flat setup at SS, hold at FF (func)              +41.5 ps, +12.8 ps           +30.57 ps, +10.06 ps
flat insertion and skew at SS                    577.0 ps, 98.6 ps            518.6 ps, 48.9 ps
top drop VDD, VSS                                1.57%, 1.82%                 1.571%, 1.829%
===============================================  ===========================  ===========================

Insertion and skew fell because the placer put the hold registers' clock
gate beside the spine in this layout, not because of a change to the tree.

``make signoff`` from a clean checkout of this layout was run later (run clean-2, ``release.rst``).
