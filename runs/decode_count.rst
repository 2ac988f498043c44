=====================================
Decodes per codeword in release 1.1
=====================================

Release 1.0 decoded each codeword 5.74 times on average and 5 times at least
against 2D = 6, and the miss stood in ``signoff/pending``. Release 1.1 issues
the rows of all groups as one stream, starts the next group in the lanes a
pass leaves free, picks that group a cycle ahead by a deadline key, and
writes a finished group in two cycles (*Massasauga-FEC specification*,
sections Issue order and Decodes per codeword). The RTL is commit f44d8f3,
the ECO margin c1f92a7.

Cycle model
-----------

``python3 model/fec_schedule_model.py`` counts the passes of groups 16 to
333 of a stream of 350 at full rate. With drains of 25, 12 and 7 cycles the
class split left 26 groups under 6 and oldest-first 23, the exact urgency
none and the deadline key 4. We took the deadline key, since the exact
urgency needs a divider for each slot.

Decode count
------------

``make engine-probe`` on the RTL of f44d8f3, at 0.98 ns. Idle lanes are
counted over the cycles in which at least one group is live, so the start
and end of a stream, with few live groups, are in them.

===================  ====  =======  ==========  ===========  ======
Run                  Mean  Minimum  Idle lanes  Live cycles  Bench
===================  ====  =======  ==========  ===========  ======
workload, seed 1     6.16  6        8.8%        363          PASS
workload_2           6.26  6        8.4%        363          PASS
burst (dense)        6.26  6        13.2%       363          PASS
diagonal (dense)     5.91  5        18.6%       363          PASS
===================  ====  =======  ==========  ===========  ======

Release 1.0 gave 5.74 and 5 on the first workload, 5.77 and 5 on the
second, with 349 live cycles. Tying the started group's slot to that of
lane 0 in the probe dropped the minimum to 2, so the probe does tell the
two groups of a cycle apart. In ``diagonal`` two of 23 groups stay at 5,
which is the busy rule under dense corrections and not a target.

Area
----

The first layout of the change missed the utilization band:

======================================  ======  ===========  ================
Engine                                  Cells   Synthesis    Routed
                                                area (um2)   utilization
======================================  ======  ===========  ================
release 1.0                             25,673  5,368        53.20%
change as first written                 27,015  5,542        55.02% (FAIL)
sums through clock gates                (*)     5,486        54.60% (FAIL)
one row per FIFO entry, 10 entries      26,072  5,396        53.98%
======================================  ======  ===========  ================

(*) The cell count of that synthesis was not kept.

The growth came from the scheduler (the pick's key and bit sweep, about
37 um2 before mapping, and every lane reading every bank) and the result
FIFO's second tag set (about 76 um2 at 11 entries). We took it back without
touching the function: the syndrome generator's 816 sum registers load
through twelve clock gates instead of enable muxes, each FIFO entry keeps
the row of lane 0 instead of one per lane (lane i holds row + i), the
decoders no longer carry a row tag, and the FIFO holds 10 entries. With 10
and with 11 entries both workloads gave the same decode counts; with 8 the
first dropped to a minimum of 5. The band leaves 0.02 points, so any later
growth of the engine needs a saving of its own.

Timing and ECO
--------------

At 0.98 ns the router's final report read +26.9 ps setup and +13.5 ps hold,
against +56.6 ps and +13.1 ps for release 1.0. The worst path is now the
pick, from the block ages through the key and the bit sweep to
``u_scheduler.next_slot``. At 0.943 ns on the base sign-off's parasitics the
ECO round started at -2.0 ps. With the round's margin of 45 ps it resized
2,253 cells, 8.6% against the 3% limit. At 25 ps it resized 95 and read
+19.0 ps on its own extraction, which reads 8 to 10 ps worse than
sign-off's, so the margin is now 25 ps (``eco/eco.mk``).

Late flips
----------

The engine bench's ``late_flip`` run had been tuned on the release 1.0
scheduler. On the new RTL it showed no late flip and failed, since the
deadline key drains an old group's backlog first. Its stimulus was searched
again from that cause (commit 8aa872d). Decoding now returns at age 460
(456 after 16 cuts), every row of the unlinked block holds a pair, and 2 idle
cycles follow it. The run shows 116 late flips, in all 16 slots, and passes,
and so does the check that plants undropped flips.
