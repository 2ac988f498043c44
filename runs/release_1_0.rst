===================================================
Release 1.0: the clock gate's place and run clean-3
===================================================

Release 1.0 ships both revisions: the base at 0.980 ns and the ECO revision
at 0.943 ns. This record covers the last scripted change before it, the
clean-checkout run that rebuilt and signed off both revisions (run
clean-3), and ``signoff run --release`` on all four configurations.

The hold registers' clock gate
------------------------------

The plan's clock margin, 565 ps of insertion and 70 ps of skew at SS, was
met by the layout of f9f7b93 (518.6 ps and 48.9 ps in run clean-2), but it
rested on where global placement put the register file's hold-register
clock gate (``top_clock.rst``). Commit d97947e moves the gate, in the top's
clock script, to the place it held in that layout, (319.68, 124.47 um) in
the spine, before its stages are placed. The script reports the place:

::

  REPORT u_regfile_core.u_hold_gate.u_cell at 319680 124470 MX

The top rebuilt with ``make fec_top-final THREADS=8`` on d97947e (run
clock-3) gave a clock tree database equal byte for byte to clean-2's; it was
stopped in detailed routing to make room for clean-3.

Run clean-3
-----------

Run clean-3 is ``make signoff THREADS=8`` from a clean clone of d97947e,
started at 09:32 with an empty build folder, while release runs shared the
machine (below). Its first eleven steps passed:

==================  ==========  ========  =====================================
Step                Wall time   Memory    Result
==================  ==========  ========  =====================================
engine_layout       2:49        1.0 GB    to GDS and views
engine_eco_layout   5:21        1.3 GB    one round, proved equivalent
engine_signoff      27:37       4.0 GB    SIGNOFF PASS, 0.980 ns
engine_eco_signoff  25:57       5.1 GB    SIGNOFF PASS, 0.943 ns
top_layout          41:18       2.0 GB    to GDS and views
top_bumps           0:02        0.0 GB    bump list matches the routed mesh
top_eco_layout      7:42        1.7 GB    one round, proved equivalent
top_eco_bumps       0:04        0.0 GB    bump list matches the routed mesh
scan_shift          14:12       2.6 GB    all 36 chains, base netlists
scan_shift_eco      11:41       2.6 GB    all 36 chains, ECO netlists
four_state          0:02        0.1 GB    no unknown control output
==================  ==========  ========  =====================================

At 12:08 the disk filled while both top sign-offs wrote their reports, with
the build folders of earlier runs and experiments still on it. Both top
sign-offs stopped on the write (``OSError: [Errno 28] No space left on
device``), and the two target steps, which read their parasitics, failed.
No status file could be written for the four steps, and the script's count,
which looked for PASS and FAIL in those files, printed ``11 passed, 0
failed``. Commit 3183664 makes the script list its steps and fail each one
whose status file does not say PASS; ``scripts/signoff.sh --summary`` on
clean-3's files now prints ``11 passed, 4 failed`` and exits 1. The build
folder of a whole run holds about 16 GB once done.

Every layout clean-3 rebuilt equals clean-2's: the routed DEF and netlist of
both levels and both revisions byte for byte, and the GDS files record for
record but for the dates in the library and cell headers. The engine
sign-off reports of clean-3 give the same figures as clean-2's, but for the
simulators' run times.

The four failed steps were taken up again on clean-3's build, without a new
layout. The two top sign-offs ran as release runs (next section) into
``build/signoff/NAME``, where the targets read them. The two target steps
then passed with the script's own commands (``targets`` 2:39 and
``eco_targets`` 2:02, 1.5 GB). Flat timing read +30.57 ps setup at SS,
518.6 ps insertion and 48.9 ps skew, as in clean-2. So every one of the 15
steps has passed on clean-3's build, but not within one uninterrupted run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the build of clean-3:

=====================  ===========================  ==========  ========  =================================
Configuration          Run                          Wall time   Memory    Verdict
=====================  ===========================  ==========  ========  =================================
fec_engine             10:08 to 10:48               40:11       4.2 GB    SIGNOFF PASS, 28 passed
fec_engine_eco         10:08 to 10:51               42:55       5.6 GB    SIGNOFF PASS, 29 passed
fec_top                12:18 to 13:48               1:30:23     11.0 GB   SIGNOFF FAIL: record (error)
fec_top_eco            12:18 to 13:48               1:29:50     12.0 GB   SIGNOFF FAIL: record (error)
fec_top, again         13:52 to 15:14               1:21:21     11.2 GB   SIGNOFF PASS, 29 passed
fec_top_eco, again     13:52 to 15:14               1:21:06     12.2 GB   SIGNOFF PASS, 30 passed
=====================  ===========================  ==========  ========  =================================

In the first runs of the two tops every check passed but ``record``, which
failed on the clone's record file::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for fec_top: run once with --record, and commit it

When the disk filled, the two top sign-offs of clean-3, which run with
``--record``, left the clone's ``runs/signoff.csv`` empty. The committed
file holds the rows of clean-2. Their figures equal these runs' but for the
simulators' run times (for example ``rtl_simulation_s`` 22.4 s against
20.9 s). The file was restored from the commit, and both top release runs
were started again on the same build. Both ended in SIGNOFF PASS::

  SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS fec_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Their record checks passed (19 of 19 items against clean-2's rows). As in
every top run, sign-off's drc ran the deck on 245 of the die's 1225 windows,
and its mutant draw set aside 4 mutants by its own rule and drew others.

The release runs start from the clone, which has no lock folder beside it,
so their lock check reads N/A. ``signoff lock`` in the project's own
checkout compared the two locked limit files and passed (``LOCK PASS``, 0
of 2 missing or changed).

Memory and disk
---------------

Two release runs of a top were stopped by the kernel's out-of-memory
killer and are not counted: the ECO top's on clean-2's build at 09:46, 34
minutes in, beside the base top's release run, two top layouts and two
engine sign-offs, and the ECO top's on clean-3's build at 11:06, 11 minutes in, beside
clean-3's two top sign-offs and the base top's release run on clean-2's
build. The last two release runs of the tops on clean-3's build were
stopped by hand at 12:15 when the disk filled. Release runs started while
clean-3 ran were given a raised out-of-memory score, so that a shortage
would stop them and not clean-3's steps.

The base top's release run on clean-2's build (commit fed847a, whose
layouts are the same) ended in SIGNOFF PASS after it had been given the
raised score::

  SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
