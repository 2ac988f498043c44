=======================================================
Release 1.2: register file across a core reset, clean-6
=======================================================

Two defects of the register file were seen at the top's ports, in both
revisions. Both lie in ``fec_regfile`` and ``fec_regfile_core``, so the
engines are untouched and the top was laid out again in both revisions.

Defects and repair
------------------

STATUS[2] lagged the rise of STATUS[0]. The rise of the synchronized
``core_ready`` made a configuration transfer due only at the next fabric
edge, so the first STATUS read that showed STATUS[0] = 1 after a core reset
read 0x0000_0001 instead of 0x0000_0005, while the core still held its
reset configuration. The rise now counts into STATUS[2] in the same cycle
(e29c2b5).

Counter reads were accepted while a core reset cleared the hold registers.
The hold registers' gate opened on the internal reset, which cleared them
at its first edge, while the fabric accepted counter reads until
``core_ready`` fell, one or two fabric cycles later, and could sample them
as they changed. The hold registers now carry no reset. A snapshot's copy
takes effect only while the core is alive, and the registers are cleared
in the cycle ``core_alive`` rises, while the fabric still refuses counter
reads (e29c2b5). The counters restart only with a copy that is taken, so a
dropped copy loses no count.

The bench's scratch runs then showed that a snapshot whose copy was
dropped still compared the previous hold registers with the thresholds and
set STATUS[8] again from the last snapshot, after software had cleared it
(CORR_THRESHOLD 0, SNAPSHOT written 0 to 3 fabric cycles after
``core_rst_n`` fell: STATUS 0x0000_0101 after the reset). Such a snapshot
now sets no flag (d9cba6b), and the same scratch run read 0x0000_0001. That
run is not part of the committed bench.

Tests
-----

The top bench gained two tests, written from the interface document, which
follow existing tests in two runs, since the design check allows twelve
runs: ``+test=registers,status_poll`` and ``+test=core_reset,reset_reads``
(0f42fe0). On the register file of fae4d13 both fail at 0.980 and 0.943 ns:

::

  BENCH FAIL [status_poll] core cycle 5007, 4906568: round 0 (core_rst_n low 10 core cycles
    from 4 fabric cycles after the first read), read 17: STATUS 00000001, STATUS[0] rose with STATUS[2] clear
  BENCH FAIL [reset_reads] core cycle 4468, 4379068: round 0 (core_rst_n low 8 core cycles
    from 4 fabric cycles after the first read): read 6 of CORRECTED_5 answered OKAY with 00000000,
    the snapshot left 00000048

``status_poll`` failed in all 12 rounds and ``reset_reads`` 7 times, in the
waiting read of round 5 as well. Both pass on the repaired RTL at both
periods. The bench's RTL simulation time rose to 28.6 s at 0.980 ns and
26.2 s at 0.943 ns, against 40 s.

Interface figures
-----------------

A scratch test on the repaired RTL wrote CTRL or a threshold 300 times and
then read STATUS in every fabric cycle, at a random point of the fabric
clock. Counted from the write's data phase to the first read with
STATUS[2] = 0, like the SNAPSHOT row of the interface's values table:

=============  =========  ============  ============  ============
Core period    Seed       8 cycles      9 cycles      10 cycles
=============  =========  ============  ============  ============
0.980 ns       1          62            173           65
0.980 ns       2          67            154           79
0.943 ns       1          167           133           0
0.943 ns       2          181           119           0
=============  =========  ============  ============  ============

The test is not committed. The times at which ``dfr_valid`` falls after
``core_rst_n`` and the first ``line_sob`` taken after a reset, which the
interface now also states, were not measured.

Layouts
-------

The top laid out from e29c2b5 routed clean in one router call (+57.6 ps
setup, +17.4 ps hold on the router's timer; ECO +29.4 ps). A whole
sign-off of that layout, run pre-1, passed every check but ``record``,
which compares with the release 1.1 figures: top setup +93.6 ps (was
+113.7) and cell area 3,477.2 um2 (was 3,390.9). Its mutant draw caught 26
of 30 in both revisions, with survivors 8, 20, 21 and 23.

The top laid out from d9cba6b, in run clean-6, left one router marker
after 13 rounds near the east edge's output registers (x 468 to 471 um,
y 114 um), and extraction refused it:

::

  [WARNING DRT-9910] 1 violations are left after 13 rounds; this call does not close the route.
  [WARNING RCX-0572] Net _02949_ touches metal of another net.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The route stage now calls the router up to twice more while markers are
left, each call going on from the last one's wires (b8082e0). On the same
global route the second call also left one marker and the third none:

::

  REPORT route call 1: 1 router markers
  REPORT route call 2: 1 router markers
  REPORT route call 3: 0 router markers
  REPORT setup WNS 60.5 ps TNS 0.0 ps
  REPORT hold WNS 17.2 ps TNS 0.0 ps

Run clean-6
-----------

Clean-6 is ``make signoff THREADS=8`` in a fresh clone of 3f40c9b with an
empty build folder. Its first start laid out and signed off both engines
and stopped at the top's extraction (above); the script was stopped there.
The clone was then brought to b8082e0, which changes only the top's route
stage, and ``make signoff`` started again on the same build folder. The
engine layouts and the top's stages up to global route were reused, since
their inputs had not changed, and every sign-off ran again:

::

  PASS  engine_layout        0:01.03    0.0 GB  ended 23:09:35
  PASS  engine_eco_layout    0:01.47    0.0 GB  ended 23:09:37
  PASS  engine_signoff      10:20.39    4.0 GB  ended 23:19:56
  PASS  engine_eco_signoff  10:33.65    5.1 GB  ended 23:20:10
  PASS  top_layout          17:15.24    2.2 GB  ended 23:26:52
  PASS  top_bumps            0:00.72    0.0 GB  ended 23:26:53
  PASS  top_eco_layout       2:09.57    1.7 GB  ended 23:29:02
  PASS  top_eco_bumps        0:00.63    0.0 GB  ended 23:29:03
  PASS  scan_shift           5:09.20    2.7 GB  ended 23:34:12
  PASS  scan_shift_eco       5:18.38    2.7 GB  ended 23:39:31
  PASS  four_state           0:00.84    0.1 GB  ended 23:39:31
  PASS  decode_count         0:00.72    0.1 GB  ended 23:39:32
  PASS  top_signoff         58:38.59   10.5 GB  ended 00:25:31
  PASS  top_eco_signoff     58:17.69   11.3 GB  ended 00:27:21
  PASS  targets              0:50.70    1.5 GB  ended 00:28:11
  PASS  eco_targets          0:45.63    1.5 GB  ended 00:28:57

  16 passed, 0 failed

::

  SIGNOFF PASS fec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS fec_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The engines' figures equal release 1.1's. The top's, against run clean-5:

=====================================  ======================  ======================  ======================
Figure                                 clean-5 (861a173)       clean-6 base, 0.980 ns  clean-6 ECO, 0.943 ns
=====================================  ======================  ======================  ======================
Top setup SS, hold FF (own level)      +113.7 ps, +16.9 ps     +108.5 ps, +17.1 ps     +71.5 ps, +17.1 ps
Top cells (synthesis)                  12,215                  12,263                  12,263
Top cell area                          3,390.9 um2             3,428.2 um2             3,428.2 um2
Flat setup SS, hold FF (func)          +35.02 ps, +12.04 ps    +35.02 ps, +8.84 ps     +22.89 ps, +8.84 ps
Flat setup SS, hold FF (shift)         +287.43 ps, +12.04 ps   +271.91 ps, +8.84 ps    +234.91 ps, +8.84 ps
Insertion SS, skew SS and FF           531.3 ps, 55.6, 43.5    560.8 ps, 78.7, 54.4    same tree
Static IR drop, both levels            VDD 2.019%, VSS 2.276%  VDD 2.019%, VSS 2.276%  VDD 2.090%, VSS 2.347%
Top mutants (all, control)             24 of 30, 14 of 20      26 of 30, 14 of 20      26 of 30, 15 of 20
Top coverage (lines, branches)         93.6%, 97.9%            93.6%, 98.0%            same RTL and bench
ECO changes                            engine 95, top 0        none (base)             engine 95, top 0.01%
=====================================  ======================  ======================  ======================

The flat ECO setup fell from +26.03 to +22.89 ps and flat hold from +12.04
to +8.84 ps, both still met. The flat clock figures are inside the
specification's 595 ps and 100 ps, but skew at SS (78.7 ps) is now over the
plan's margin of 70 ps, and insertion (560.8 ps) within 5 ps of its 565 ps.
The latest clock pins at SS are the top's own registers (486.0 to 560.8 ps,
against 482.1 to 515.8 ps at the engines' registers and 451.6 to 543.8 ps at
the register files). The tree's script was not changed; the hold-register
gate stands by the same tap rule and vote (403 against 314 registers). The
mutant survivors are 8, 20, 21 and 23, as in release 1.1.

``.ci/run`` from a fresh clone of b8082e0 with an empty HOME passed 19 of
19 in 52 minutes, niced beside clean-6's top sign-offs.

Release runs
------------

``signoff run --release`` on clean-6's build, each with its own output
folder. The engines' were started once the engines' sign-offs had recorded
their figures, and the tops' (about 50 minutes each, side by side) once
the tops' had:

::

  SIGNOFF PASS fec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS fec_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Their figures equal clean-6's. ``signoff lock`` gives LOCK PASS in the
checkout.
