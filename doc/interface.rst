========================
Massasauga-FEC interface
========================

The top takes one 512-bit word a cycle from the line and hands it, corrected,
to the deframer 518 cycles later. Lane k (bits 64k+63 to 64k) goes to engine
k and back. A 32-bit AHB-Lite slave on ``fabric_clk`` holds the settings and
the counters. The line, the deframer and the engines run on ``core_clk``.

We number cycles of each clock from a reference edge. A value is in cycle n
when it is present at the port between rising edges n and n+1. The port
budgets are in *Massasauga-FEC specification*, section Timing budgets.

Ports
=====

Top (``fec_top``)
-----------------

=================  ===  =====  ======  ==================================================
Port               Dir  Width  Clock   Description
=================  ===  =====  ======  ==================================================
``core_clk``       in   1              core clock, southwest corner
``core_rst_n``     in   1      async   core reset, active low, southwest corner
``fabric_clk``     in   1              AHB clock, south edge
``line_valid``     in   1      core    word valid, west edge
``line_sob``       in   1      core    word 0 of a block on every lane, with line_valid
``line_data``      in   512    core    lane k in bits 64k+63 to 64k
``dfr_valid``      out  1      core    word valid, east edge
``dfr_sob``        out  1      core    word 0 of a block, with dfr_valid
``dfr_data``       out  512    core    lane k in bits 64k+63 to 64k
``ahb_hresetn``    in   1      fabric  bus reset, active low, synchronous to fabric_clk
``ahb_hsel``       in   1      fabric  slave select
``ahb_haddr``      in   12     fabric  byte address, bits [1:0] ignored
``ahb_htrans``     in   2      fabric  transfer type
``ahb_hwrite``     in   1      fabric  1 for a write
``ahb_hsize``      in   3      fabric  must be 2 (32 bits)
``ahb_hwdata``     in   32     fabric  write data, in the data phase
``ahb_hready``     in   1      fabric  bus ready
``ahb_hrdata``     out  32     fabric  read data
``ahb_hreadyout``  out  1      fabric  slave ready
``ahb_hresp``      out  1      fabric  1 for ERROR
``ahb_irq``        out  1      fabric  interrupt, active high, registered
``scan_en``        in   1              shift enable
``scan_mode``      in   1              test mode
``scan_in``        in   36             chain inputs
``scan_out``       out  36             chain outputs
=================  ===  =====  ======  ==================================================

Chains 4k to 4k+3 run through engine k, chains 32 to 34 through the top's core
flops and chain 35 through its fabric flops. In shift mode both clocks run at
10 ns. ``scan_out`` is defined only in shift mode. In functional mode it
follows the last flop of each chain, and nothing may sample it.

Engine (``fec_engine``)
-----------------------

Every engine pin is on the spine edge and registered inside the engine.

=========================  ===  =====  ===========================================================
Port                       Dir  Width  Description
=========================  ===  =====  ===========================================================
``core_clk``               in   1      core clock
``core_rst_n``             in   1      synchronous reset, active low, from a top register
``in_valid``               in   1      word valid
``in_sob``                 in   1      word 0 of a block, with in_valid
``in_data``                in   64     word
``out_valid``              out  1      word valid
``out_sob``                out  1      word 0 of a block, with out_valid
``out_data``               out  64     corrected word
``cfg_enable``             in   1      1 lets the scheduler issue decodes
``cfg_passes``             in   4      passes per group, 0 for no limit
``stat_corrected``         out  4      flips written in this cycle, 0 to 4
``stat_uncorrectable``     out  3      nonzero final syndromes plus late flips in this cycle, 0 to 5
``scan_en``                in   1      shift enable
``scan_mode``              in   1      test mode
``scan_in``                in   4      chains 4k to 4k+3
``scan_out``               out  4      chains 4k to 4k+3, tied 0 in RTL and stitched in layout
=========================  ===  =====  ===========================================================

The engine registers ``core_rst_n`` in one flop and resets every other flop,
its pin registers included, from that copy, so it enters and leaves reset one
cycle after the pin. If ``core_rst_n`` is low in cycles c to c+N-1,
``in_valid`` is ignored in cycles c to c+N, and ``out_valid`` and the
statistics are 0 in cycles c+2 to c+N+1. The engine needs ``core_rst_n`` low
for one cycle, and the top gives it at least three. ``cfg_enable`` and
``cfg_passes`` are static except after a configuration transfer, and the
engine acts on a new value from the next group it visits. With
``cfg_enable`` at 0 no decodes are issued, words still pass with the same
latency, corrections already in flight complete, and every valid group is
still checked, so ``stat_uncorrectable`` then counts every codeword with
errors.

Line and deframer
=================

Latency
-------

There is no ready in either direction. The line may hold ``line_valid`` low in
any cycle, and the deframer must take every word with ``dfr_valid``.

Let T0 be the cycle of word 0 of a block on the line and A_w the cycle of its
word w. Word w appears at the deframer port in cycle

::

   max(T0 + 518 + w, A_w + 6 + MIN_LATENCY)

which is 518 cycles after it entered at full rate and at most 518 cycles for
any idle pattern, against the specification's 540. Of the 518, the engine
takes 512 (ENGINE_LATENCY) and the top 6. Words leave in the order they
arrived, at most one a cycle. Each engine obeys the same rule at its own pins
with 512 and MIN_LATENCY.

Idle and stop
-------------

Every block starts at the deframer exactly 518 cycles after it started on the
line, so idle cycles before a block are kept. Idle cycles inside a block are
removed at the deframer as long as each word arrives at least 6 + MIN_LATENCY
cycles before it is due. A word that arrives later leaves 6 + MIN_LATENCY
cycles after it arrived, and ``dfr_valid`` is low until then. When the line
stops, every word still in the design leaves when due, and the last one has
left 518 cycles after it entered.

Alignment, cut blocks and dfr_sob
---------------------------------

After a core reset the distributor forwards nothing until the first
``line_sob`` in or after the fifth core cycle after the one in which
``core_rst_n`` rises (the sixth when the pin rises inside the synchronizer's
setup window), and from that word on forwards every word. Each engine then applies these rules to every
word with ``in_valid``:

* A word without ``in_sob`` after a complete block, or while unaligned, is
  dropped and never appears at the output. The engine stays unaligned until
  the next word with ``in_sob``.
* A word with ``in_sob`` after a complete block, or while unaligned, starts a
  new block.
* A word with ``in_sob`` while a block holds 1 to 31 words cuts that block.
  The new block starts at once in the cut block's slot. Words of the cut block
  due at the deframer more than 10 cycles after the cutting ``line_sob`` (at
  the engine's pins, more than 4 cycles after the cutting ``in_sob``) are
  discarded. If the cut block was being output, the
  output stops and resumes with word 0 of the new block when it is due.
  Earlier blocks leave when due.

``dfr_sob`` marks word 0 of every block that started with ``line_sob``. A
block at the deframer has 32 words unless it was cut, and then it has only the
words that left before the cut, possibly none. The deframer must take
``dfr_sob`` as the start of a block whatever the count of the block before.
Corrections around a cut and after a reset are described in *Massasauga-FEC
specification*, sections Start of a stream and Alignment and cuts.

``dfr_valid`` and ``dfr_sob`` are taken from engine 0. All eight engines see
the same ``in_valid`` and ``in_sob`` in the same cycle, and their output timing
does not depend on the data, so every lane of ``dfr_data`` belongs to the same
word. The testbench checks that every engine's ``out_valid`` and ``out_sob``
agree.

Register file
=============

Access rules
------------

* A transfer starts in a cycle with ``ahb_hsel``, ``ahb_hready`` and
  ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY
  and change nothing.
* Only 32-bit accesses (``ahb_hsize`` = 2) are accepted. Any other size gets
  an ERROR and changes nothing, whatever the address.
* ERROR takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then
  both high.
* Every access has zero wait states except a counter read during a snapshot,
  which waits (``ahb_hreadyout`` low, ``ahb_hresp`` low) until the snapshot
  completes.
* A write to SNAPSHOT and a read of a counter get ERROR while STATUS[0] is 0.
  A write to a counter register is ignored with OKAY. Every other register is
  a fabric register and answers OKAY to any 32-bit access.
* Unmapped addresses read 0 and ignore writes, with OKAY. Writes to read-only
  registers and to reserved bits are ignored, and reserved bits read 0.
* A write takes effect at the end of its data phase, so a read in the next
  transfer returns the written value.
* ``ahb_hrdata`` is 0 except in the last data phase cycle of an OKAY read.
* Outside its own data phases the slave drives ``ahb_hreadyout`` 1 and
  ``ahb_hresp`` 0.

Register map
------------

============  =================  ==========  ===========  ======================================
Offset        Register           Access      Reset        Contents
============  =================  ==========  ===========  ======================================
0x000         ID                 RO          0x4D46_0100  design and revision
0x004         CTRL               RW          0x0000_0001  [0] enable, [7:4] passes
0x008         CORR_THRESHOLD     RW          0xFFFF_FFFF  corrected count threshold
0x00C         UNCORR_THRESHOLD   RW          0x0000_0000  uncorrectable count threshold
0x010         STATUS             RO, W1C     see below    status and sticky flags
0x014         IRQ_ENABLE         RW          0x0000_0000  [8], [9] enable STATUS[8], STATUS[9]
0x018         SNAPSHOT           WO          reads 0      [0] = 1 starts a snapshot
0x100 + 8k    CORRECTED_k        RO, core    0x0000_0000  engine k corrected bits, last snapshot
0x104 + 8k    UNCORRECTABLE_k    RO, core    0x0000_0000  engine k uncorrectable, last snapshot
============  =================  ==========  ===========  ======================================

Here k = 0 to 7, so the counters occupy 0x100 to 0x13C.

CTRL. Bit 0 (enable) drives ``cfg_enable`` of every engine. Bits [7:4]
(passes) drive ``cfg_passes``, where 0 means no limit and n limits each group
to n passes. Both reach the engines by a configuration transfer.

CORR_THRESHOLD and UNCORR_THRESHOLD. A snapshot in which the corrected count
of any engine is greater than CORR_THRESHOLD sets STATUS[8], and one in which
the uncorrectable count of any engine is greater than UNCORR_THRESHOLD sets
STATUS[9]. At their reset values STATUS[8] is never set and STATUS[9] is set
by any uncorrectable count.

STATUS.

=====  ==============  ======  =============================================================
Bit    Name            Access  Meaning
=====  ==============  ======  =============================================================
0      core_ready      RO      core is out of reset and has been for 16 core cycles
1      snapshot_busy   RO      a snapshot is in progress
2      config_busy     RO      a configuration transfer is due or in progress
8      corr_over       W1C     a snapshot found a corrected count over its threshold
9      uncorr_over     W1C     a snapshot found an uncorrectable count over its threshold
=====  ==============  ======  =============================================================

Bits 8 and 9 reset to 0, are sticky and are cleared by writing 1. Bit 0
follows the core through a two-flop synchronizer, which keeps sampling during
a fabric reset, and bit 2 is 1 from the end of a fabric reset until its
transfer completes. ``ahb_irq`` is the OR of STATUS[9:8] & IRQ_ENABLE[9:8],
registered in fabric, so it follows a change of either one cycle later.

Counters. Each engine has a corrected and an uncorrectable counter of 32 bits
in core. They add the engine's statistics ports every cycle and saturate at
0xFFFF_FFFF. Software sees them only through the hold registers that a
snapshot fills (CORRECTED_k and UNCORRECTABLE_k). A codeword is counted as
uncorrectable once, at its final check, and never for a failed decode. A flip
that arrives after its word has left is also counted as uncorrectable.

Snapshot
--------

Snapshot requests and acknowledges cross through two-flop synchronizers in a
four-phase handshake.

1. A write of 1 to SNAPSHOT[0] with STATUS[0] = 1 and STATUS[1] = 0 sets
   STATUS[1]. The request rises once the acknowledge is seen low.
2. In the cycle the core sees the request, it copies all 16 counters into the
   hold registers, loads each counter with that cycle's statistics, compares
   the copied counts with its thresholds and raises the acknowledge with both
   flags held.
3. The fabric sees the acknowledge, takes the flags and drops the request.
4. The core sees the request low and drops the acknowledge.
5. The fabric sees the acknowledge low. STATUS[1] falls, and STATUS[8] and
   STATUS[9] are set if the flags say so.

No count is lost or counted twice, since the counts up to the copy cycle go
to the hold registers and the copy cycle's own count starts the next
interval. The hold registers change only at a snapshot's copy, and are
cleared once after a core reset (section Core reset alone).

Configuration
-------------

The enable, pass count and both thresholds are held in fabric and copied to
core over a held shadow register with a second four-phase handshake.

1. A transfer becomes due after a fabric reset, after any write to CTRL,
   CORR_THRESHOLD or UNCORR_THRESHOLD, and when STATUS[0] rises. Several
   causes while one is due make a single transfer. STATUS[2] is 1 from the
   first cause until the last transfer completes.
2. When no transfer is in progress and the acknowledge is seen low, the fabric
   loads the shadow from its registers and raises the request.
3. In the cycle the core sees the request it copies the shadow into its
   configuration and raises the acknowledge.
4. The fabric drops the request, the core drops the acknowledge, and the
   transfer is complete when the fabric sees it low.

``cfg_enable`` and ``cfg_passes`` follow the core copy through registered
stages, the same number to every engine. The core reset values of the
configuration equal the fabric reset values.

Requests that meet
==================

=============================================================  =====================================================================================
Case                                                           Outcome
=============================================================  =====================================================================================
two corrections on one syndrome entry                          applied in queue order, order free since XOR deltas commute
two flips on one data word                                     applied in queue order, order free since each flips its own bit
decoder read against a pending correction of its entry         cannot happen (busy rule)
check read against a pending correction of its group           cannot happen (check waits for groups g-1, g, g+1 to be idle)
two crossing codewords issued together                         cannot happen (busy rule, one group issues in a cycle)
generator write and correction write on one bank               generator first, correction waits, never on one entry
flip against the output read of its word                       flip dropped and counted as uncorrectable if the read comes first or on the same edge
input write over a word not yet read out                       cannot happen (slot reuse)
counter update against a snapshot copy                         copy takes the counts before the cycle, counter restarts with that cycle's count
counter read against a counter update                          read returns the hold register, which counter updates never change
counter read during a snapshot                                 waits until the snapshot completes, then returns its values
counter read right after a SNAPSHOT write                      waits, returns the new snapshot
SNAPSHOT write while STATUS[1] is 1                            ignored, OKAY
write to CTRL or a threshold during a transfer                 register updated at once, sent by a following transfer
snapshot and threshold transfer at the same time               snapshot compares with the thresholds the core holds in its copy cycle
W1C of STATUS[8] or [9] in the cycle a snapshot sets it        bit stays 1
read after a write to the same register                        returns the written value
=============================================================  =====================================================================================

Resets
======

Core reset alone
----------------

``core_rst_n`` is asynchronous. It passes a two-flop synchronizer at the
southwest corner and then RESET_STAGES registered stages, the same number to
every engine and to the top's core logic. Each engine adds one stage of its
own, so the engines enter and leave reset together, one cycle after the top's
core logic. A core reset

* empties every engine (window, syndromes, scheduler, correction path) and the
  spine and collector stages, so words in flight are lost
* returns the core counters and core configuration to their reset values
* makes STATUS[0] fall, then rise 16 core cycles after the reset ends plus the
  fabric synchronizer, and the rise starts a configuration transfer that sends
  the fabric registers' values
* leaves the hold registers as the last snapshot left them until 16 core
  cycles after the reset ends, when they are cleared, before STATUS[0] rises
* leaves the fabric registers as they are

Words due at the deframer up to 5 core cycles after the cycle in which
``core_rst_n`` falls still leave, and ``dfr_valid`` is 0 from the sixth (the
seventh when the pin falls inside the synchronizer's setup window).

The core side of both handshakes (the request synchronizers, the acknowledges
and the snapshot sequence) carries no reset, so the core answers a request in
its own time, during the reset too. A snapshot whose copy cycle falls in the
reset or in the 16 core cycles after it copies nothing and restarts no
counter. It completes as usual, sets no flag, and leaves the hold registers as
they are (0 once cleared). A counter read waiting for it
ends when the snapshot completes, with ERROR if STATUS[0] is then 0 and
otherwise with the hold registers' values. A configuration transfer that meets
the reset completes too. A copy inside the reset is lost to it, and the
transfer that STATUS[0] starts sends the fabric registers' values again.

Fabric reset alone
------------------

``ahb_hresetn`` is the bus's own reset. It is synchronous to ``fabric_clk``,
timed as an AHB input and used without a synchronizer, so the slave leaves
reset on the same edge as its master and a transfer in the first cycle after
it is accepted. A fabric reset

* returns the fabric registers and STATUS[9:8] to reset values and ``ahb_irq``
  to 0. STATUS[0] is not reset: its synchronizer keeps following the core, so
  with the core alive it reads 1 straight after a fabric reset
* abandons a snapshot in progress. The core may or may not take it, so the
  hold registers hold either the previous or the new snapshot, never a mix,
  since all 16 are copied in one cycle.
* abandons a configuration transfer in progress and starts a new one at its
  end, which sends the reset values
* leaves the core counters counting and the hold registers as they are

From the first ``fabric_clk`` edge that samples ``ahb_hresetn`` low, the slave
drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` 0, and
accepts nothing.

Both resets
-----------

When both resets overlap, every register of both halves returns to its reset
value. The order in which they end is free. The fabric reset's transfer and
the one that STATUS[0] starts send the same reset values, whether they run as
one transfer or two, so the end state does not depend on the order.

No transfer in reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The
distributor forwards nothing during a core reset and until the first
``line_sob`` after it, and each engine ignores ``in_valid`` while in reset.
The AHB slave is fabric logic and accepts nothing during a fabric reset. It
reaches core registers across the clock crossing and follows STATUS[0], so
counter reads and SNAPSHOT writes answer ERROR while STATUS[0] is 0. That
covers the first cycle after a core reset ends and the 16 core cycles after it
plus the fabric synchronizer. STATUS[0] falls within 4 fabric cycles after the
core enters reset. Until then an OKAY counter read returns what the last
snapshot left, since the hold registers carry no reset and change only while
counter reads are refused, and a SNAPSHOT write is answered by the core as in
section Core reset alone. Both clocks must run during either reset. Outside a
reset ``fabric_clk`` may stop.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 4 core cycles. The fabric learns of a
core reset only through STATUS[0], which stays low for at least 20 core cycles
after the reset ends. At the specified 2.5 ns fabric clock that is at least 8
fabric cycles, so the fabric always sees it and re-sends the configuration.
With a slower bus clock a core reset must also last at least 4 fabric cycles,
or the fabric can miss it and the core keeps the reset configuration.

=========================================================================  ===========
Need                                                                       Core cycles
=========================================================================  ===========
edge lost at the synchronizer when the pin falls near it                   1
engine's own reset stage, then its cleared output registers                2
statistics register ahead of the counters                                  1
total                                                                      4
=========================================================================  ===========

A pulse of N cycles gives at least N - 1 cycles of internal reset, and
RESET_STAGES carries it unchanged. The counters leave reset adding the
statistics of the last reset cycle, which come from cleared engines only if
the internal reset lasts at least 3 cycles, because of the engine's own stage
and its output registers. The spine stages and the collector's middle stage
carry no reset and are flushed within 2 cycles of internal reset, which the
minimum also covers.

``ahb_hresetn`` must be low for at least 4 fabric cycles.

=================================================================  ===================
Step, from the first reset edge E0                                 Time after E0
=================================================================  ===================
request flop cleared                                               0
request crosses to core (maximum delay)                            <= 0.98 ns
core synchronizer sees it low (two flops plus one edge of phase)   <= 3.92 ns
core acknowledge falls                                             <= 4.90 ns
acknowledge crosses to fabric (maximum delay)                      <= 5.88 ns
fabric synchronizer (two flops, no reset) shows it low             E4 (10 ns)
=================================================================  ===================

So after 4 fabric cycles the fabric leaves reset with both handshakes idle and
starts its transfer cleanly, and its synchronizers, which have no reset, show
the core's acknowledges and STATUS[0] as they are in the first cycle after the
reset. No edge is lost at the start because ``ahb_hresetn`` is synchronous.

Values fixed by the RTL
=======================

These values are set by the RTL. Cycle counts across the two clocks depend on
their phase and were seen in simulation at 0.980 ns and 2.5 ns.

========================================================  ===========================================
Value                                                     Entry
========================================================  ===========================================
MIN_LATENCY (engine, at most 16)                          6
DECODER_STAGES                                            4
RESET_STAGES                                              3 in the top, and 1 more inside each engine
SNAPSHOT write to STATUS[1] low, fabric cycles            9 to 10
CTRL or threshold write to STATUS[2] low, fabric cycles   8 to 10
core reset end to STATUS[0] high                          at least 20 core cycles, then 2 to 3 fabric cycles
========================================================  ===========================================
