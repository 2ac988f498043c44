============================
Massasauga-FEC specification
============================

Massasauga-FEC is the receive FEC of a 400G metro coherent DSP die in ASAP7.
It takes hard decisions from the equalizer and carrier recovery on a 512-bit
line bus, decodes a braided extended BCH(256,239) code over a sliding window of
16 blocks, and hands corrected blocks to the deframer. The base revision is
signed off at 1.02 GHz (0.980 ns) at SS, 0.63 V, 100 C. The final revision
reaches 1.06 GHz (0.943 ns) by a timing ECO on the routed base.

The transmitter interleaves eight independent code streams, and lane k of the
line bus (bits 64k+63 to 64k) always carries stream k. We harden one engine
that decodes one stream at one 64-bit word a cycle and place it eight times.
The top adds the distribution of the lanes along a central spine, the
collection of the corrected lanes and an AHB-Lite register file.

==========  ==========  ===========================  =========  ============================================
Level       RTL top     Instances                    Own cells  Macros
==========  ==========  ===========================  =========  ============================================
fec_engine  fec_engine  8, u_engine_0 to u_engine_7  24,000     4 x fakeregfile_128x64, 8 x fakeregfile_32x46
fec_top     fec_top     1                            12,000     8 x fec_engine
==========  ==========  ===========================  =========  ============================================

The cell counts are estimates. The whole design is about 204,000 cells and 96
SRAMs. The level names are used by the locked limits and do not change.

======  ==============  ============================  ============  ========================
Clock   Port            Functional period             Shift period  Setup / hold uncertainty
======  ==============  ============================  ============  ========================
core    ``core_clk``    0.980 ns (ECO 0.943 ns)       10 ns         30 ps / 8 ps
fabric  ``fabric_clk``  2.5 ns, asynchronous to core  10 ns         75 ps / 8 ps
======  ==============  ============================  ============  ========================

``core_clk`` may be slower than its rated period, but not slower than
``fabric_clk``. The modes are ``func`` and ``shift`` (``scan_en`` = 1). Everything seen at the
ports and registers of both levels is specified in *Massasauga-FEC interface*.

Code
====

Field and columns
-----------------

We work in GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = 0x02. Bit i of a field element is the coefficient of x^i.

A codeword has 256 bit positions, p = 0 to 255. Each position has a 17-bit
column:

* for p < 255, alpha^p in bits [7:0], alpha^(3p) in bits [15:8] and 1 in bit 16
* for p = 255 (the overall parity bit), 1 in bit 16 and 0 elsewhere

The syndrome of a codeword is the XOR of the columns of every position that
holds a 1. Bits [7:0] are S1, bits [15:8] are S3, and bit 16 is P, the parity
of all 256 bits. A valid codeword has syndrome 0. Every correction in the
engine is an XOR of columns into syndromes, so the column function in
``fec_pkg`` is the one definition shared by the generator, the dispatcher and
the reference model.

Codeword layout
---------------

==========  ==================================================================
Positions   Content
==========  ==================================================================
0 to 127    diagonal half, bits of the previous block (data for this codeword)
128 to 143  16 BCH parity bits
144 to 254  111 data bits
255         overall parity bit
==========  ==================================================================

The encoder knows the 128 diagonal bits and the 111 row data bits. It chooses
bits 128 to 143 so that S1 = S3 = 0, which is a 16 by 16 system over GF(2)
solved once for the code (any 16 consecutive positions of a cyclic code form a
valid parity set), and then bit 255 so that P = 0. A block carries 16 x 111 =
1,776 information bits in 2,048, a rate of 0.867.

Blocks, rows and diagonals
--------------------------

A block is 2,048 bits, 32 words of 64 bits numbered w = 0 to 31 in arrival
order. Word 0 carries the start-of-block flag. Row r (0 to 15) of a block is
words 2r and 2r+1, and row bit j (0 to 127) is bit j & 63 of word
2r + (j >> 6).

Codeword (g, r) is row r of group g:

* position 128 + j holds row bit j of row r of block g
* position j holds row bit j of row (r - j) mod 16 of block g-1

Hence row bit j of row r in block b lies on codeword (b, r) at position
128 + j and on codeword (b+1, (r + j) mod 16) at position j. Every bit lies on
exactly two codewords, one in each of two adjacent groups. Group g is the 16
codewords (g, 0) to (g, 15), and block g completes it.

The correction path maps a corrected position p of codeword (g, r) back to the
data and to the other codeword of the bit:

===================================  ==========================================  =====================  =================
Corrected position                   Data bit                                    Crossing codeword      Crossing position
===================================  ==========================================  =====================  =================
p >= 128, j = p - 128                block g, word 2r + (j >> 6), bit j & 63     (g+1, (r + j) mod 16)  j
p < 128, j = p, r' = (r - j) mod 16  block g-1, word 2r' + (j >> 6), bit j & 63  (g-1, r')              128 + j
===================================  ==========================================  =====================  =================

Start of a stream
-----------------

After reset the engine is unaligned and drops words until one arrives with
``in_sob``. That block goes to slot 0. It has no linked predecessor, so its
group is invalid and is never decoded or checked. The second block, once
complete and linked, makes the first valid group, which is decoded once the
third block is complete and its sums are written. Bits of the first block
therefore get one codeword of protection (the diagonal half of the second
group) and every later block gets two. We assume nothing about what the
transmitter sent before the first block.

Window
======

Data window and bank map
------------------------

The window holds 16 block slots of 32 words, 512 words in four 1R1W 128x64
banks. Word w of the block in slot s is kept in

* bank (w + s) mod 4
* address 8s + (w >> 2)

Four consecutive words of a block sit in four different banks. At full rate
the input write and the output read each take one bank a cycle, which leaves
three read ports and three write ports a cycle for bit flips. Slots advance by
one for each new block and wrap from 15 to 0.

Latency
-------

Let t0 be the cycle in which word 0 of a block is at the engine's input pins
with ``in_valid``, and a_w the cycle in which its word w is. Word w leaves the
engine's output pins with ``out_valid`` in cycle

::

   max(t0 + ENGINE_LATENCY + w, a_w + MIN_LATENCY)

with ENGINE_LATENCY = 512 (16 slots of 32 words). MIN_LATENCY is the shortest
path through the input and output pipelines. It is at most 16 and fixed by the
RTL. Words leave in arrival order, at most one a cycle, and ``out_sob`` marks
word 0. At full rate a_w = t0 + w, so every word has a latency of exactly 512
cycles.

Guard time
----------

A group may be issued to the decoders only while its oldest block (g-1) is
younger than STOP_AGE, where the age of a block is the number of cycles since
its word 0 entered (saturating). We set

::

   GUARD    = 48
   STOP_AGE = ENGINE_LATENCY - GUARD = 464

By the latency rule no word leaves before t0 + 512 + w, whatever the idle
pattern, so a block's first word is read out no earlier than age 512 minus the
output pipeline. The guard must cover the last codeword issued at age 463 until
its flip lands in the data bank:

===========================================  ==============
Step                                         Cycles
===========================================  ==============
syndrome read (registered in the macro)      1
decoder                                      DECODER_STAGES
result FIFO, dispatcher and data queue wait  F
flip read-modify-write                       2
output read ahead of the output pin          R
===========================================  ==============

So F = 45 - DECODER_STAGES - R cycles are left for queueing. DECODER_STAGES
and R are fixed by the RTL. At a pre-FEC error rate of 4e-3 an engine corrects
about 0.26 bits a cycle, while the dispatcher takes one result a cycle, so in
normal traffic the queues stay a few entries deep and F covers a burst of
several tens of queued results. A flip that still arrives after its word was
read is dropped and counted as uncorrectable (a late correction). The late
flip count of the full-rate workload is not measured yet, since no bench run counts late flips apart from the uncorrectable total.

A backlog can outlast the guard by far, for instance with dense errors when
``cfg_enable`` has been off for several blocks and is switched on again. A
flip for block g can then still be queued after the output has read all of
block g, when block g+16 already holds the slot. The slot is unread again
for the new block, so a test on the slot and the read pointer alone would let
the flip land in the new block's word and count it as corrected. Each flip
therefore carries the generation of its block (see Correction path), and a
flip for a block that is no longer the newest in its slot lands only while
the output still reads that block. Such flips come only for a block that
follows a cut or an unaligned period, whose own group is never checked. The
engine testbench's ``late_flip`` run produces them in all 16 slots.

Slot reuse
----------

A new block writes slot s only after 16 slot advances, and a slot advances only
after a complete block of 32 words. The new block therefore starts at least 512
cycles after the old block in s started, and at least 481 cycles after the old
block's last word arrived. Its word w is written no earlier than t0 + 512 + w
and more than 481 cycles after the old word w arrived, while the old word w
leaves by the later of t0 + 512 + w and a_w + MIN_LATENCY. At the
bound the read for output comes before the output pin and the write after the
input pin, so the old word is always read first. The macro also returns old
data on a read and write of one address on the same edge.

Syndromes
=========

Syndrome memory
---------------

Syndromes are kept in eight 1R1W 32x46 banks. The entry of codeword (g, r) is
in slot s = g mod 16, bank r mod 8, address 2s + (r >> 3). Bits [16:0] hold
the syndrome and bits [45:17] are written as 0. A group's 16 entries use every
bank twice.

Syndrome generator
------------------

The generator works on words one registered stage after the input pins and
holds 48 sums of 17 bits:

* A[16], the group of the block now arriving (diagonal half from the previous
  block plus the rows so far)
* B[16], the next group (diagonal half from the block now arriving)
* F[16], the group finished at the end of the previous block, being written

For word w of block b, with r = w >> 1 and h = w & 1:

* A[r] ^= XOR over k = 0..63 of bit k x column(128 + 64h + k)
* for every c, B[c] ^= XOR over m = 0..3 of bit k x column(64h + k), with
  k = ((c - r) mod 16) + 16m

At word 31 (after adding it) F <= A, A <= B and B <= 0. At word 0, B is loaded
with the word's diagonal contribution and never added to old contents, so a
cut block leaves nothing behind. A takes A plus the row contribution if the
block is linked, and the row contribution alone if not, since its group is
invalid anyway.

F is written in the two cycles after the capture, whether or not words
arrive: rows 0 to 7 in the first and rows 8 to 15 in the second, one entry in
each bank per cycle. A generator write has priority on its bank's write port,
and the bank's read-modify-write unit is told a cycle ahead. The generator
raises ``group_written`` after the second cycle.

Decoder
=======

Each decoder is a bounded-distance t = 2 decoder of the extended code. It takes
one syndrome a cycle and returns a result a fixed DECODER_STAGES cycles later.
With C = S1^3:

=====  =====  ===  ==============================
S1     S3     P    Result
=====  =====  ===  ==============================
0      0      0    no error
0      0      1    one error at 255
0      not 0  any  fail
not 0  C      1    one error at log(S1)
not 0  C      0    two errors, at log(S1) and 255
not 0  not C  1    fail
not 0  not C  0    see below
=====  =====  ===  ==============================

In the last case c = (S3 + C) / C. If trace(c) = 1 the decode fails. Otherwise
y0 is the root of y^2 + y + c = 0 whose bit 0 is 0, X1 = S1 x y0 and
X2 = X1 ^ S1, and the two errors are at log(X1) and log(X2).

A result is a fail flag, a count k (0, 1 or 2) and positions p1 and p2. A
failed decode changes nothing and counts nothing. A syndrome is never
overwritten with a result. Results are applied only as corrections.

Scheduling and correction
=========================

Group states
------------

Each slot keeps the state of its group:

* valid, when block g is complete and linked
* ready, when it is valid and group g+1's sums are fully written (block g+1
  complete and linked, then its two write cycles)
* stopped, when block g-1 has reached STOP_AGE
* live, when it is ready, not stopped, ``cfg_enable`` is 1 and the pass limit
  is not reached

A group waits for the next group's sums because a correction in block g also
changes a codeword of group g+1, and that delta must land on a written entry.
Each group has a 4-bit pass counter, cleared when the group becomes ready and
saturating at 15. With ``cfg_passes`` = 0 there is no limit, otherwise a group
is issued at most ``cfg_passes`` times.

Issue order
-----------

The scheduler has D = NUM_DECODERS = 3 decoders, chosen on the first
synthesis count (see Decodes per codeword). Issue runs as one stream of rows.
In each issue cycle lane i takes row base + i, and the base moves on by D. A
pass over a group's 16 rows therefore ends inside a cycle unless its base is
16 - D, and then the lanes past row 15 take rows 0, 1 and so on of the next
group that may start, which starts in that cycle. If none may start, those
lanes stay idle and the next group starts at row 0 of a later cycle. The D
rows of a cycle are consecutive modulo 16, so they lie in different syndrome
banks for any D up to 8. The throttle and a closed slot stop whole cycles, so
a pass ends inside a cycle only at row 15, and the wrap from row 15 to row 0
marks the boundary between the two groups of a cycle.

The next group is picked a cycle ahead and registered. Among the live groups
that may start, the pick takes the one furthest behind an even share of the
decoders, by the key

::

   urgency = 2 x passes - age in blocks of block g-1   (lowest first)

with every group at 2D passes or more after every group below, and the
visiting order 0, 7, 14, 5, 12, 3, 10, 1, 8, 15, 6, 13, 4, 11, 2, 9 on ties.
The key approximates the live time left per missing pass without a divider.
The flags behind the pick are a cycle old, so the picked slot is tested again
for live and busy in the cycle it would start, and that test is all that is
left on the issue path. A pass of a group costs 16/D issue cycles, as many
as its rows need.

The visiting order keeps neighbours 7 and 9 visits apart, so that a tie is
not settled in favour of a group whose neighbour has just issued. We chose
the key on a cycle model of the scheduler (see Decodes per codeword).

Busy rule
---------

Every item in the correction path carries the slot of the group it came from.
Items are a codeword in a decoder, a result in the result FIFO, the
dispatcher's current result, a delta in a syndrome queue or read-modify-write
stage, and a flip in a data queue or read-modify-write stage. Group h is busy
while any such item from h exists. A group may start its issue only if groups
h-1, h and h+1 are all not busy.

Codewords cross only between adjacent groups, so the rule gives two
properties:

* no codeword is read while a delta for it is outstanding
* two crossing codewords are never in the correction path together, and two
  adjacent groups never issue in the same cycle

The reviewed plan kept a pending count on each of the 256 syndrome entries and
marked a codeword stale when a delta for it was queued while it sat in a
decoder. That needs a compare of every new delta against every codeword in
flight and a counter per entry with several updates a cycle. It also failed
when two crossing codewords were issued in the same cycle, since neither saw
the other's delta and both results were applied. The busy rule needs only a
4-bit slot tag on each item and a busy flag per slot, never discards a decode,
and settles both cases by construction.

It costs decodes. A group is passed over whenever a neighbour's corrections
are still queued at its visit, and a group's own next pass also waits for its
previous results to drain. With step 7 the neighbours have at least 7 visits
to drain, about 28 cycles when the slots between are live, so in normal
traffic few visits are lost. Under sustained dense corrections a slot between
two busy neighbours can lose several visits in a row. It cannot deadlock,
because no item in the path waits for the scheduler, so the path drains
whenever nothing new enters. The fewest passes any ready group gets is not measured by a committed run yet.

Throttle
--------

The scheduler issues only while the result FIFO has room for every result that
may still leave the decoders, so its free entries must be at least
DECODER_STAGES + 3 (the read and the decoder input stages included). The FIFO
holds DECODER_STAGES + 6 = 10 entries, so three let issue run ahead of the
dispatcher. With 11 entries both full-rate workloads gave the same decode
counts, and with 8 the first one's minimum fell to 5.

Correction path
---------------

Results with k = 0 or a fail leave the path at the decoder output. The results
of one issue cycle that hold any correction enter the result FIFO as one entry,
D results wide. The entry keeps two tags, each a slot with the generations of
its blocks: one for the group of lane 0 and one for a group that started
inside the cycle. A lane belongs to the second group when its row is lower
than the row of lane 0, so no tag is kept per lane. The issue cycle carries
the same two tags through the decoders, and the dispatcher gives each result
the tag of its own group.

The dispatcher takes one result a cycle from the FIFO head, skipping empty
lanes, and emits

* one own delta to the codeword's own entry, column(p1) ^ column(p2) (or
  column(p1) for k = 1)
* one crossing delta per corrected bit, column(crossing position) to the
  crossing entry
* one flip per corrected bit, to the data bank that holds the bit

If two syndrome deltas of one result target the same bank, or both flips the
same data bank, the result takes an extra cycle. The dispatcher stalls while a
target queue is full.

Each syndrome bank has a read-modify-write unit with a queue of deltas
(address, 17-bit delta, slot tag). It reads in cycle t, gets the registered
data at t+1, XORs the delta and writes at t+1. Back-to-back deltas to one
entry go through a one-deep bypass, where the previous write data replaces the
read data when the addresses match. The unit reads only when its bank's read
port is free in that cycle and the write port is free in the next.

Each data bank has a flip unit of the same structure with (address, bit index
0..63, generation), whose mask flips one bit. A flip whose word has already
been read for output, or will be read before the flip's write lands, is
dropped and counted as uncorrectable.

Every slot has a generation bit that turns over when a block follows a
complete block in the slot. A cut restarts the slot without turning it over.
At issue a codeword takes the generations of its blocks g-1 and g, which are
then the newest in their slots because the group is live. The generations go
with the codeword through the decoder, the result FIFO and the dispatcher,
and each flip carries the one of its own block. At write-back a flip is late
if its word has been read, and otherwise

* for the newest block of the slot (generation equal), if the slot is no
  longer unread
* for the block before it (generation different), unless the output is
  still reading that block while the newest one arrives in the same slot

A slot's generation comes back to a value no earlier than 1,024 cycles after
a block took it. A flip stays in the correction path for far less, since the
path drains at a bounded rate and never waits for the scheduler, so one bit
is enough.

===================  =====================================================
Port                 Priority, highest first
===================  =====================================================
syndrome bank read   decoder issue, uncorrectable check, read-modify-write
syndrome bank write  generator, read-modify-write
data bank read       output read, flip
data bank write      input write, flip
===================  =====================================================

Uncorrectable check
-------------------

Every valid group is checked once, when block g reaches CHECK_AGE =
STOP_AGE + 16 = 480 and groups g-1, g and g+1 are not busy. It waits while
they are, and while the check of the previous slot is still pending, so
checks start in block order. The check reads each of the group's 16 entries
once and counts each nonzero syndrome once. Checks run one at a time. Failed
decodes are never counted.

Decoder issue keeps its read ports, so a codeword is never held back by the
check. In every cycle the check reads the lowest unread row whose bank the
issue leaves free. An issue cycle takes at most D of the eight banks, so a
free bank holds an unread entry in nearly every cycle, and only the last few
entries can find all their banks taken. With issue in every cycle a check takes
at most 17 cycles with D = 3 (24 with D = 6).

Only groups g-1, g and g+1 change group g's syndromes, and all three are
stopped once block g reaches STOP_AGE (group g+1 stops on block g's age). The
16 cycles between stop and check let the last issues leave the decoders, and
the busy wait covers longer queues, so the check sees the final syndromes.

Closing a group
~~~~~~~~~~~~~~~

The busy wait alone has no bound. A group that starts just before its stop
can be held by the throttle for tens of cycles, and its results queue behind
up to RESULT_DEPTH entries of other groups. A result can take 3 dispatch
cycles (three deltas to one bank) or 4 (two flips to one data bank, which
takes a flip at most every second cycle at full rate), so a full path needs
well over 100 cycles to drain. The top testbench's ``dense_burst`` run (12
errors per block and lane, 2 idle cycles between blocks, CTRL.enable off for
12 blocks and on for 3) kept a neighbour busy from age 480 to age 544.

A check that still waits when its block reaches CLOSE_AGE = CHECK_AGE + 8 =
488 is overdue, and two cycles later it closes its own slot and both
neighbour slots until it starts. While a slot is closed

* a group of it that is still issuing gives up the rest of its pass
* its decoder results are not written into the result FIFO
* its lanes of entries in the result FIFO are discarded, and an entry left
  with no lane is skipped when it reaches the head
* its result in the dispatcher's pick stage is discarded

Only results that have sent nothing are discarded. The result in the
dispatch stage may have sent part of its deltas and flips, so it always
finishes, and an assertion in the dispatcher fires if an item it has not sent
is ever dropped. A discarded result changes no syndrome and flips no bit, so
the syndromes, the data and the check's count stay consistent. The codeword
keeps its nonzero syndrome and is counted by its own group's check, since
that group is stopped by then. Results are discarded only in overloaded
traffic. In ``dense_burst`` with seed 1, before the run gained its mirrored
first phase, 3 to 10 of the 154 checks of an engine were overdue, and the latest check started at age 496 (counted with a temporary
monitor that is not part of the RTL). The engine testbench's ``late_flip``
run makes 43 checks overdue, counted the same way.

Check deadline
~~~~~~~~~~~~~~

The check must finish before the slot is rewritten by group g+16. Its entries
are read in no fixed order, so it must be over when block g+16 completes, no
earlier than age 543 of block g. Once the slots are closed (age 490), what is
left of groups g-1, g and g+1 is the codewords in flight, the result in the
dispatch stage and the items in the queues. The worst case puts every item
in one bank:

=====================================================================  ======
Step (ages of block g at the pins)                                     Age
=====================================================================  ======
check pending                                                          480
check overdue                                                          488
slots closed, issue of the three groups over                           490
codewords in flight discarded at the result FIFO (6 stages)            496
flip bank drained (below)                                              503
syndrome bank drained (below)                                          520
busy flags clear, one cycle late                                       521
check starts                                                           522
16 reads done, at most 17 cycles                                       539
deadline, block g+16 complete                                          543
=====================================================================  ======

A syndrome bank holds at most 4 queued deltas, and the dispatch stage adds at
most 3, so the bank makes at most 7 reads and one last write. It reads in a
cycle in which neither issue nor the check reads the bank and the generator
does not write it in the next cycle. In any 30 cycles issue reads one bank at
most 12 times (twice a group), checks at most 4 times (two checks) and the
generator writes it at most 4 times (twice a block), which leaves 10 cycles
for the 7 reads. A data bank holds at most 4 queued flips, and the dispatch
stage adds 2. Output reads and input writes each take a bank at most one
cycle in four, so the 6 reads take at most 12 cycles.

A check of the previous slot that was pending first ends by age 539 of its
own block, which is at most age 507 of block g, so the block order adds no
wait. Without that order a younger check could take the 17 read cycles in
between, once the check of block g+1 is due at age 512. An assertion in the
scheduler fires if a check is still open when the slot's next block
completes, and the testbench flags any valid group whose check has not run
when its entries are rewritten.

Statistics
----------

``stat_corrected`` counts the flip writes that landed in a cycle (at most 4,
one per data bank). ``stat_uncorrectable`` counts the nonzero final syndromes
found by the check in a cycle (at most 1) plus the late flips dropped in that
cycle (at most 4). A late flip must be counted on its own, because its deltas
were applied and its codewords may check clean while the data left wrong.

Decodes per codeword
--------------------

Half a codeword enters an engine each cycle (16 codewords a block of 32
words) and D are decoded, so at full rate the mean over the stream is exactly
2D = 6 when every decoder lane issues in every cycle. There is no slack. Every
idle lane-cycle takes one decode from some codeword, and every codeword
reaches 2D only if the lanes never idle and the passes are shared evenly.

A group becomes ready three registered steps after the generator's second
write, which follows word 31 of block g+1, and it stops at age 464 of block
g-1. It is therefore live for 363 cycles at full rate, in which it needs 6
passes of 16/3 issue cycles. About 11 of the 16 slots are live at any time.
The check costs no issue cycles, since it reads only banks that the issue
leaves free.

Three things are needed for 2D, and the design has each:

* no rounding loss, since lane-packed issue starts the next group in the
  lanes that a pass leaves free (see Issue order)
* no idle cycle between groups, since the next group is picked a cycle ahead
* even shares, since the deadline key gives the lanes to the group furthest
  behind, and a group at 2D passes only takes them when no group below may
  start

The busy rule still blocks a group for some cycles after its own pass and
its neighbours' passes, so no order can guarantee the minimum at zero slack,
and the minimum is a measured figure. We chose the order on a cycle model of
the scheduler (``model/fec_schedule_model.py``). It issues at full rate with
lane packing and the registered pick, and keeps a group busy for a fixed
drain time after the last issue cycle of its first, second and later passes.
The model counts the passes of groups 16 to 333 of a stream of 350:

==============  ===============================  ================  ================  ================
Order           Rule                             Drain 25, 12, 7   Drain 20, 10, 5   Drain 30, 15, 8
==============  ===============================  ================  ================  ================
sweep           step 7 through all live groups   6.00 mean, 3 min  6.00, 4           5.99, 3
class           below 2D first, then step 7      5.98, 3           6.01, 4           5.88, 3
oldest          below 2D first, oldest first     6.01, 4           6.03, 5           5.99, 3
urgency         least live time per missing      6.01, 6           6.00, 6           6.01, 5
                pass (needs a divider)
deadline        2 x passes - age in blocks,      6.00, 5           6.01, 6           5.96, 5
                the RTL
==============  ===============================  ================  ================  ================

With busy neighbours a class split alone, or oldest first, leaves some groups
under 2D while others reach 7. The deadline key comes close to the exact
urgency at the cost of a 5-bit sum for each slot. It still leaves 4 of 318
groups at 5 passes with drains of 25, 12 and 7 cycles, and 24 with the
longest drains, so the margin is thin. The engine's drain times follow the
corrections of each pass, and on both workloads below every group reaches 6.

The engine testbench's probe counts, on the full-rate workload with errors at
4e-3, the decodes of every codeword of a complete, linked group from the
decoders' issue (``make engine-probe``):

==========================  ====  =======
Run                         Mean  Minimum
==========================  ====  =======
``+case=workload``          6.16  6
``+case=workload_2``        6.26  6
==========================  ====  =======

The mean lies above 6 because the first and last groups of a stream share
the decoders with fewer live groups. Under overload the minimum is lower and
is not a target. The probe measures it on the engine testbench's dense and
backlog runs (``make engine-probe-overload``):

==========================  ====  =======  ==============================================
Run                         Mean  Minimum  Load
==========================  ====  =======  ==============================================
``+case=burst``             6.26  6        dense errors in adjacent groups
``+case=diagonal``          5.91  5        dense errors on diagonals; 2 of 23 groups at 5
``+case=late_flip``         0.46  0        decoding off until age 460 after every cut
==========================  ====  =======  ==============================================

In ``late_flip`` decoding is switched off for most of each block on purpose,
so most groups get no pass at all. The top's ``dense_burst`` and
``overload`` runs are not counted, since the probe binds into the engine
testbench only.

Release 1.0 decoded each codeword 5.74 times on average and 5 times at least,
with a step-7 sweep that left two lanes idle in the last issue cycle of every
pass and a 16-cycle generator write.

We chose D on the first synthesis count of the engine against the plan's
24,000 cells:

===  ============  ======================  ===============================
D    Engine cells  Issue cycles a group    Decodes per codeword (estimate)
===  ============  ======================  ===============================
3    24,798        6                       5 (sweep of about 71 cycles)
4    27,036        4                       7 (sweep of about 49 cycles)
5    29,150        4                       7, no gain over D = 4
===  ============  ======================  ===============================

D = 3 comes nearest the plan. D = 6 would bring a group to three issue cycles
and about 9 decodes. The table's estimates were made with one cycle for each
slot passed over.

Gaps, stops and misplaced block starts
======================================

Latency for any idle pattern
----------------------------

Words arrive at most one a cycle, so a_w >= t0 + w and the first term of the
latency rule is at most 512 cycles after arrival. The second term is
MIN_LATENCY <= 16. Every word therefore leaves at most 512 cycles after it
entered the engine. The due times rise by at least one from each word to the
next, within a block because a_(w+1) >= a_w + 1, and from word 31 to the next
word 0 because that word 0 arrives after word 31, so the one-word-a-cycle
output never delays a word.

The top adds 6 cycles (3 on the way in, 3 on the way out), so line to
deframer is 518 cycles at full rate and at most 518 for any idle pattern,
22 cycles inside the specification's 540. A pause inside a block is closed at
the output as long as each word arrives at least MIN_LATENCY cycles before it
is due. After a longer pause the later words leave MIN_LATENCY after their
arrival, with fewer or no corrections.

When the line stops, blocks keep leaving when due, so the window is empty 512
cycles after the last word entered the engine (518 at the top).

Alignment and cuts
------------------

=======================================  ==================  ===========================================================
State                                    Arriving word       Action
=======================================  ==================  ===========================================================
unaligned (after reset or a stray word)  without ``in_sob``  dropped
unaligned                                with ``in_sob``     new block in the next slot (slot 0 after reset), not linked
previous block complete                  with ``in_sob``     new block in the next slot
previous block complete                  without ``in_sob``  dropped, engine becomes unaligned
block holds 1 to 31 words                without ``in_sob``  next word of the block
block holds 1 to 31 words                with ``in_sob``     cut, new block in the same slot, not linked
=======================================  ==================  ===========================================================

On a cut the new block takes the cut block's slot and its syndrome entries.
The cut block's words due at the engine's output more than 4 cycles after the
cutting ``in_sob`` (at the deframer, more than 10 cycles after the cutting
``line_sob``) are discarded and never output.
If the output is inside the cut slot, it restarts at word 0 of the new block.
Earlier blocks leave when due. A block is linked if the previous slot holds a
complete block received with no cut, unaligned period or reset in between.

A cut leaves the last complete block before it uncorrected, since its group is
valid but never ready and the cut block's group is invalid. That group is still
checked and counted. The block after the cut gets one codeword of protection,
as after reset.

Top level
=========

The distributor registers ``line_valid``, ``line_sob`` and ``line_data`` at
the west edge and carries each 64-bit lane through SPINE_STAGES = 2 registered
stages along the spine to its engine. Every lane has the same number of
stages. The collector registers each engine's output at the spine and carries
it through two more stages to the east edge register, so every lane again has
the same latency. ``dfr_valid`` and ``dfr_sob`` are taken from engine 0. The
engines run in lock step because their output timing does not depend on the
data, and the testbench checks that they agree.

The core reset passes a two-flop synchronizer at the southwest corner (in
``scan_mode`` the pin replaces its output) and then RESET_STAGES registered
stages, the same number to every engine and to the top's core logic. Each
engine registers the reset once more at its pin, so all engines enter and
leave reset in the same cycle, one cycle after the distributor, the collector
and the core side of the register file. The distributor forwards nothing until
the first ``line_sob`` in or after the fifth core cycle after the one in which
``core_rst_n`` rises (the sixth when the pin rises inside the synchronizer's
setup window).

The register file keeps 32-bit counters of each engine's statistics in core
and its settings in fabric. It is specified with both resets in
*Massasauga-FEC interface*, sections Register file and Resets.

Floorplan
=========

Engine
------

We size the engine from its routed estimate. The plan's synthesis estimate
fills 53% of 104 x 104 um. The macros take 1,941 um2 of that (4 x 8.36 x 33.6
um for the data banks, 8 x 6.08 x 16.8 um for the syndrome banks), which puts
the standard cells at about 3,792 um2, an average of 0.16 um2 for 24,000
cells. Hold buffers for the SRAMs' 50 ps hold, the clock tree and repair add 8
to 24% to the cells, and at 52% the side of a square outline is then

===============  ====================  ================
Growth of cells  Cells + macros (um2)  Side at 52% (um)
===============  ====================  ================
8%               6,036                 107.7
16%              6,339                 110.4
21%              6,529                 112.0
24%              6,642                 113.0
===============  ====================  ================

We first took about 112 x 112 um, which holds 52% up to 21% growth. The
engine synthesized to 24,797 cells with three decoders (commit 6f7ec3b), and
on that outline it was 48.4% utilized after placement and scan stitching and
50% once routed, so the outline was set again at RTL freeze from the routed
area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The routed engine on the 112.32 um outline held 6,196 um2 of standard cells
and macros, as the router counts them. At 52% that needs 11,915 um2 of core,
a square of 109.2 um. The core side is rounded to whole rows (0.27 um) and
whole sites (0.054 um), and the die adds a margin of one 0.54 um step all
round.

==============  ==================  ==========
Outline         Size (um)           Area (um2)
==============  ==================  ==========
Core            109.08 x 109.08     11,898
Die             110.16 x 110.16     12,135
==============  ==================  ==========

Routed on this outline the engine is at 52% (run route-4). These two figures
are the engine's outline from RTL freeze on, and a change to them needs a
report that asks for it.

The data banks stand in two stacks of two against the west and east edges with
their pins facing inward. The syndrome banks stand in four facing pairs along
the edge opposite the spine, pins toward the centre. Decoders and the
scheduler fill the centre. The window writer, syndrome generator and output
mux sit along the spine edge, and each read-modify-write unit is placed at its
own bank's pins. Macros sit flush with the core edge or leave room for full tap
rows. All pins (156 of them) are on the spine edge, and the engine routes M1
to M5. These placements are judged on the congestion map at global placement.

Top
---

The top is a 2:1 rectangle with four engines above a horizontal spine (R0,
pins on their south edge) and four below (MX, pins on their north edge). Every
gap between engines, between an engine and the die edge, and the spine itself
is at most 12 um wide.

::

   width  = 4 x 110.16 + 3 x 6.048 + 2 x 11.448  = 481.68 um
   height = 2 x 110.16 + 11.88 + 2 x 4.32        = 240.84 um

The three channels between engine columns are 6.048 um, the west and east
margins 11.448 um, the spine 11.88 um and the north and south margins
4.32 um, so the die is 481.68 x 240.84 um with an aspect of 2.00 against the
specification's 1.98 to 2.02. The width is a whole number of 0.432 um steps
(sites and M5 tracks) and the height a whole number of rows.

At any cut across the spine between engine columns, the line lanes of the
engines east of the cut and the output lanes of the engines west of it add up
to 8 x 64 = 512 bits, plus the flags. The 11.88 um spine has about 247 M4 tracks
(48 nm pitch) and 185 M6 tracks (64 nm), so the bus spills onto M6 over the
engines' spine-side halves, where the top owns M6 and M7. The engines'
crossbars stay on M1 to M5 and never share tracks with it.

The tap command skips row pieces under 14 um, which is every row piece in
these channels, so a script places a tap in each short piece and the
floorplan check counts them. The line input registers stand in the west
margin and the output registers in the east margin. The AHB pins enter at the
south edge below the middle channel, the fabric logic sits at its south end,
and the core side of the register file at the spine's centre. Engine k's lane
enters the spine at the engine's pin centre. The top's own logic synthesized
to 12,242 cells (commit 6f7ec3b), 2% over its estimate.

Clocking
========

Core clock
----------

``core_clk`` enters at the southwest corner. A trunk at the least width and
twice the spacing (M6 for east-west legs, M7 for north-south) runs to the
spine's centre, because the kit's M6 and M7 take no width between 0.032 and
0.16 um, and a balanced binary split along the spine feeds the eight
engine clock pins and the top's register groups with equal wire length. From
the corner to the spine centre is 120.4 + 240.8 = 361.2 um, and the split to
an engine column adds 116.2 + 58.1 = 174.3 um, about 535 um to every engine
pin. The macros' clock pins hang on the register tree.

============================================  ======
Insertion delay                               ps
============================================  ======
``core_clk`` pin to engine clock pin (trunk)  300
inside the engine                             <= 235
5% late derate on 535 ps, rounded up          30
margin                                        30
total against the 595 ps cap                  595
============================================  ======

=============================================  ===
Skew                                           ps
=============================================  ===
inside an engine                               45
between engine clock pins                      25
between the top's flops and the engines' mean  30
total against the 100 ps cap                   100
=============================================  ===

The engine's share is confirmed by a trial tree on the placed engine before
the top's tree is built. Clock buffers may be a faster Vt than the flops. The
engine's trial tree gave a mean insertion of 183 ps at SS (110 ps at FF) and
14 ps of skew, against its share of 235 ps and 45 ps. On the routed engine
sign-off reads a latency of 174.5 ps and a skew of 16.1 ps. The flat insertion
and skew across both levels are not measured yet.

Fabric clock and crossings
--------------------------

``fabric_clk`` enters at the south edge and gets its own small tree for the
fabric half of the register file. Core and fabric meet only through two-flop
synchronizers (``fec_sync``) on the handshake and status bits and through held
data, which is stable while it is sampled. Those paths and the asynchronous
``core_rst_n`` are constrained with the specification's 0.980 ns maximum
delay.

Power
=====

M8 and M9 carry the top's mesh, fed from a bump array over the block with at
most 40 um between bumps of one rail. The sign-off feed points are the bump
pads' full width on the M9 straps. Each engine's grid ends on M5 straps, which
are its power pins, and the top drops vias to them through M6 and M7.

The 3% static drop per rail is split 0.5% inside an engine and 2.5% in the top,
because the drops add. The SRAM budgets (2.0 mW per 128x64, 0.8 mW per 32x46)
give 14.4 mW per engine, 1.19 W/mm2 over 110 x 110 um, and the clock adds about
0.5 W/mm2. The plan review found 2.7% at that density with 50 um bumps. The
drop between bumps scales with the square of their pitch, so 40 um gives about
2.7 x 0.64 = 1.7%, inside the top's 2.5%. The review put an engine's own drop
near 0.2%. These figures rest on the typical-only fakeregfile views and are
estimates. Sign-off counts each register file at its view's own power plus
the budget, so its drop is higher than this estimate.

Timing budgets
==============

Engine pins are registered on both sides, so each side owns half the period,
0.49 ns (0.47 ns in the ECO revision). The top's pins carry the
specification's budgets:

============================  =======================  ==================================
Ports                         Budget                   Left inside, less uncertainty
============================  =======================  ==================================
``line_*``                    input 330 ps             620 ps to the west edge register
``dfr_*``                     output 470 ps            480 ps from the east edge register
``ahb_*``                     input and output 1.1 ns  1.325 ns each side
``core_rst_n`` and crossings  maximum delay 0.980 ns   whole path
============================  =======================  ==================================

SLVT stays at or below 15% of each level's cells in the base. The ECO changes
at most 3% of instances, so even if every changed cell became SLVT the ECO
revision would stay at or below 18% against the 25% cap. The flow does not use
SLVT cells at all so far, so the base share is 0% at both levels after
placement and 0% on the routed engine.

Scan and test
=============

Every flop is a mux-D scan flop after layout. ASAP7 has no scan flop with an
asynchronous reset, so every reset in the design is synchronous. ``scan_en``
selects shift and ``scan_mode`` is 1 in test modes. Clock gates use the
``fec_clock_gate`` wrapper around ICGx1_ASAP7_75t_R with ``scan_en`` as test
enable, for wide register groups with one enable (result FIFO entries, the
generator's F capture, the counter hold registers).

Engine k carries chains 4k to 4k+3, the top's core flops chains 32 to 34 and
its fabric flops chain 35. After stitching by location the engine's four
chains hold 1,266 flops each, the top's core chains 1,474 each and its fabric
chain 209 (commit 6f7ec3b).

ECO
===

Function, floorplan, pins, macro placement, power grid and clock tree are
frozen after the base. The RTL is pipelined so that its logic depth fits
0.943 ns. Each ECO round is a script on the routed database (sizing, Vt swaps,
buffering), proved equivalent and logged with WNS, TNS and instance count. All
rounds together change at most 3% of each level's instances. If the first full
pass shows more than 3% of instances on paths that fail at 0.943 ns, the base
is tightened before RTL freeze.

Units
=====

The RTL has one module per file:

===================================================  ======================================================
Modules                                              Contents
===================================================  ======================================================
fec_pkg                                              GF tables, column, quadratic root, shared sizes
fec_engine                                           engine top
fec_window_writer, fec_window_output                 input writes and alignment, output reads and due times
fec_syndrome_gen                                     the 48 sums and their writes
fec_scheduler                                        group states, sweep, busy flags, check
fec_decoder                                          one pipelined decoder
fec_dispatcher                                       result FIFO and dispatcher
fec_syndrome_bank, fec_data_bank                     read-modify-write or flip unit, arbitration, SRAM
fec_ram_128x64, fec_ram_32x46, fec_clock_gate        wrappers
fec_sync, fec_reset_sync                             synchronizers
fec_top, fec_distributor, fec_collector              top and lanes
fec_regfile, fec_regfile_core                        AHB side, and counters, snapshots, configuration
===================================================  ======================================================

The decoder and generator interfaces are fixed, and a port is added only when
both sides change together. The decoder takes a syndrome and a tag in the
cycle the bank's registered read data is valid and returns fail, count,
``out_position_0``, ``out_position_1`` and the tag exactly DECODER_STAGES
cycles later, with a count of 0 on a fail. The generator takes words one
stage after the engine's pins with their index, slot and link flag, and
returns its writes (valid, bank, address, syndrome), the valid and bank of the
next cycle's write, and a one-cycle ``group_written`` pulse with its slot.
