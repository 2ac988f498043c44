# Massasauga-FEC

Massasauga-FEC is the receive FEC of a 400G metro coherent DSP die in ASAP7. It
takes hard decisions on a 512-bit line bus, decodes a braided extended
BCH(256,239) code over a sliding window of 16 blocks, and hands corrected
blocks to the deframer. Eight hardened engines (`fec_engine`, each with
4 x fakeregfile_128x64 and 8 x fakeregfile_32x46) sit in two rows along a
central spine of the top (`fec_top`), which adds the line distribution, the
output collection and an AHB-Lite register file on its own clock. The base
revision targets 1.02 GHz (0.980 ns) at SS, 0.63 V, 100 C.

This state changes the engine's scheduler and correction path (commits
35a969c to 259f978): an overdue uncorrectable check now closes its slot and
both neighbours, so every check ends before its slot is rewritten, each flip
carries its block's generation, so a late flip never lands in the slot's next
block, and the sweep passes slots that are not live in no cycle. Both
revisions were laid out again on it.

The engine is signed off in both revisions: SIGNOFF PASS at 0.980 ns (run
route-6) and at 0.943 ns (run eco-engine-4). The top is not signed off in either
revision. At 0.980 ns it passes every check but its mutant score, 25 of 30
against 26. At 0.943 ns (run eco-top-2) the rounds changed 3 of its cells,
and the top's `min_reset` run fails on the RTL and the netlists at the exact
period. Both misses stand in `signoff/pending`.
The measured decodes per codeword (5.74 on average, at least 5, against 6)
also stand there. `make signoff` was not run from a clean checkout on this
state. The last such run (commit 7e3bdcf, before these changes) passed 8 of
8 steps in 64.5 minutes. The landing checks passed from a fresh clone with
an empty HOME at commit ffb76c0 (16 passed, 0 failed). Figures come from the
runs in `runs/runs.rst`, at the commit named.

![Routed top](doc/images/fec_top_routed.png)

| target | specification | base, 0.980 ns | ECO, 0.943 ns | runs |
|---|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | route-6 (228ead4), eco-engine-4 (64b1999) |
| Engine setup at SS, hold at FF | >= 0 | +65.1 ps, +12.6 ps | +46.1 ps, +12.6 ps | route-6, eco-engine-4 |
| Top sign-off | SIGNOFF PASS | not signed off: all checks but mutants pass | not signed off: bench and gatesim fail on min_reset; drc, mutants and goals unfinished at landing | top-route-6 (layout f9f7b93), eco-top-2 |
| Top setup at SS, hold at FF (own level, engine views) | >= 0 | +91.0 ps, +20.0 ps | slack, electrical and clocks pass (figures not read) | top-route-6, eco-top-2 |
| Flat setup at SS, hold at FF, both levels (func) | >= 0 | +30.57 ps, +10.06 ps | +21.09 ps, +10.00 ps | flat timing script on top-route-6 and route-6, and on the ECO runs |
| Flat setup and hold, shift mode | >= 0 | +330.78 ps, +10.06 ps | +293.78 ps, +10.00 ps | same |
| Insertion delay, any flop, flat (SS) | <= 595 ps (plan margin 565) | 518.6 ps | unchanged tree | flat timing script, top-route-6 |
| Clock skew, flat (SS, FF) | <= 100 ps (plan margin 70) | 48.9 ps, 36.3 ps | unchanged tree | flat timing script, top-route-6 |
| Engine throughput | >= 65.28, 67.84 Gb/s | 65.31 Gb/s | 67.87 Gb/s | route-6, eco-engine-4 benches |
| Top throughput | >= 522.2, 542.7 Gb/s | 522.4 Gb/s | 542.9 Gb/s | top-route-6, eco_top_bench |
| Latency line to deframer | <= 540 cycles | 518 cycles | 518 cycles | latency script, top-route-6 |
| Engine cells (limit 48,000) | <= 48,000 | 25,661 | 25,661 | route-6 |
| Top own cells (limit 24,000) | <= 24,000 | 12,205 | 12,205 | top-route-6 |
| Outline (at RTL freeze) | die-area goals | engine 110.16 x 110.16 um, top 481.68 x 240.84 um | same | goals of route-6 and top-route-6 |
| Engine utilization | 50 to 54% | 53.20% (routed) | same cells and places | utilization script, top-route-6 build |
| Engine static IR drop | <= 0.5% | 0.461% | 0.476% | route-6, eco-engine-4 |
| Top static IR drop | <= 2.5% | VDD 1.571%, VSS 1.829% | VDD 1.62%, VSS 1.89% | top-route-6, eco-top-2 |
| Static IR drop, both levels | <= 3% | VDD 2.033%, VSS 2.290% | not run | IR split script, top-route-6 |
| SLVT share per level | <= 25% | 0% at both levels | 0.03% engine, 0% top | SLVT script |
| ECO instances added, resized or moved | <= 3% per level | | 0.08% engine (24 threshold swaps), 0.01% top (3) | change script |
| ECO rounds proved equivalent to the base | every round | | engine and top round 1 | equivalence checker, `make fec_engine-eco fec_top-eco` |
| Die aspect, channels | 1.98 to 2.02, <= 12 um | 2.00, 6.048 um between columns, 11.88 um spine | same | channel script |
| Scan shift, every chain | flushes | all 36 chains pass | not run on the ECO netlists | scan shift on the routed netlists, layout f9f7b93 |
| Four-state control outputs after reset | never unknown | none unknown | same RTL | four-state check on the RTL |
| Engine mutants (all, control) | >= 85%, >= 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | route-6, eco-engine-4 |
| Top mutants (all, control) | >= 85%, >= 70% | **25 of 30** (miss), 15 of 20 | unfinished at landing | bench3_top and bench4_top, eco-top-2 |
| Coverage, engine and top (lines, branches) | >= 90% | 91.6%, 98.0% and 93.4%, 97.9% | same | route-6, bench3_top |
| Decodes per codeword | 6 | **5.74 mean, 5 minimum** (miss) | same | `make engine-probe`, +case=workload |

The drop figures count each register file at its placeholder Liberty power
(5.6 mW) plus the specification's budget, and sign-off injects each engine's
current at one node, so they stay estimates. Insertion and skew now lie
inside the plan's margin of 565 ps and 70 ps, but not by a change to the
tree: on this layout the placer put the register file's hold-register clock
gate beside the spine (319.7, 124.5 um), where it stood at the north edge
(254.3, 239.8 um) in the layout of 7e3bdcf that read 577.0 ps and 98.6 ps.
No script places that gate, so the margin rests on placement
(`runs/top_clock.rst`).

RTL freeze is declared at commit 03597c7. The engine's outline above joins
the targets from then on, and an RTL change now needs a reason from a
report, a review or a failing test.

## Open weaknesses

- The engine's `late_flip` run reaches flips that land after the next block
  has taken the slot in 15 of the 16 slots, with stimulus timing that was
  searched for on the current RTL and may miss after a scheduling change.
  Its stat_uncorrectable check allows one count less for each pair of an
  unlinked block that left both errors, since the pins don't show whether
  that pair was ever decoded.
- The top's mutant score is under its bar, 25 of 30 (control 15 of 20, runs
  bench3_top and bench4_top). Two survivors drop the busy mark of a syndrome queue entry
  (engines 3 and 5). Such an entry matters only if its bank's port is taken
  for two cycles in a row just as a neighbour group starts, and dropping
  every such mark in all eight banks left every engine run passing. One in
  engine 6 never clears slot_unread, which shows only with a flip into an
  unlinked block after its read-out while its slot is still free, and no
  top run makes one. A trial on a copy of the bench ran 32 cut episodes in
  the mirrored dense_burst phase, each with errors of ten blocks in one data
  bank and CTRL.enable written 150 to 460 cycles after the unlinked block
  started. Engine 0 dropped no flip and the mutant kept all eight engines'
  counts equal. The enable reached the engines no earlier than 319 cycles
  after that start, and with the line paused behind the tenth block the
  correction path drained about three flips in four cycles, so every flip
  landed before its word was read. A pause placed just before the slot's
  next block, with full-rate traffic until then, was not tried. The output's assertion on slot_unread fails in the
  counters, dense_burst and release,idle runs on a copy of the RTL with
  this change in every engine, but sign-off builds its mutants without
  assertions, so only the pins can catch it there. Bank 7 requested in every issue cycle holds the
  check's bank 7 reads to cycles without issue, and a lost reset of
  read_valid ends within the 4 reset cycles, since the read pointer's own
  reset stops every read. The `dense_burst` run now starts with the same
  blocks and errors in every lane and requires equal counts from all eight
  engines, which catches engine 6 losing the closing of overdue checks.
- Engine mutants, 27 of 30 (control 18 of 20). A lost full flag of syndrome
  bank 6 overwrites a delta only when the queue is full and the bank's port
  is taken for two cycles in a row, which no run produced. A closed slot's
  result written into the result FIFO is dropped on the next cycle, because
  the slot stays closed until its check starts and that check waits for
  this result. A pass counter that saturates at 13 lifts a limit of 14 or
  15 passes, which no run shows at the pins, since a group that fails on
  every pass keeps its neighbours out until its own stop. The sweep's jump
  to another slot and a generator write claimed one cycle too long change
  only the issue order and the timing of a delta.
- At the exact ECO period of 0.943 ns the top's `min_reset` run with seed 5
  and random start state 2 fails: dfr words appear in the two cycles after
  a core reset is asserted and in its release cycle (run eco_top_bench).
  It passed while the bench's clock ran at about 0.9438 ns, and the base's
  runs at 0.980 ns pass. Whether the bench's reset model or the design's
  reset path is at fault was not found. It stands in `signoff/pending` for
  the ECO top.
- The ECO design files (`eco/fec_engine.json`, `eco/fec_top.json`) repeat
  the base's bench lists by hand. They had fallen behind once (run
  eco-engine-3), and no check compares them.
- The clock insertion and skew margin rests on where the placer puts the
  register file's hold-register clock gate (see above).

## Using it

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (model self-tests, sign-off of function with mutants and coverage at both levels, the engine flow through placement with its floorplan check and equivalence proof, early sign-off at both levels, the four-state and engine scan checks with their broken copies, and the engine probe runs with the late flip check's broken copy); ends with `N passed, N failed` |
| `make fec_engine-final`, `make fec_top-final` | a level to GDS, netlist, SPEF and per-corner views |
| `make signoff` | both levels from a clean build, the whole sign-off at each, then the scan shift, four-state, flat timing and target scripts, with each step's time and memory in `build/usage` |
| `make fec_engine-eco`, `make fec_top-eco` | the ECO revision of a level at 0.943 ns from the base's routed database: rounds with their equivalence proofs, GDS, DEF, netlist, SPEF per corner, views per corner and SDC per mode in `build/LEVEL/eco` |
| `make eco-changes`, `make eco-slvt`, `make eco-flat-timing` | the ECO's change share and SLVT share at each level, and flat timing at 0.943 ns on the ECO sign-off runs |
| `make eco-bad` | the change count, SLVT share and equivalence proof each fed a bad input they must refuse |
| `make measure`, `make scan-shift`, `make xcheck` | the project's own scripts alone |
| `make engine-probe` | the engine bench on the RTL with a probe that counts decodes per codeword and late flips |
| `make late-flip-undropped` | the engine's `late_flip` run on a data bank copy that lets every flip land, which it must catch |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` |

Required tools: the installed `signoff` command (the project's sign-off), a
simulator, synthesis, the router and an equivalence checker. `tools/README.rst`
names the tools, their versions and the step each one runs; every command
line lives in `tools/tools.mk` and, for the ECO, `tools/eco.mk`. Build products go to `build/`, which is best
made a link to a cache folder. Python 3 runs the model's tests.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, resets and every conflict outcome
- `doc/integration.rst`: hand-off views, pins, clocks, resets, scan and bump positions
- `doc/design_review.rst`: the plan review's findings and the tests that cover them
- `runs/runs.rst`: the table of layout runs and a record of each that decided something
- `signoff/pending`: every sign-off item that is not met yet, with its reason
