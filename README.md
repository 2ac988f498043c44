# Massasauga-FEC

Massasauga-FEC is the receive FEC of a 400G metro coherent DSP die in ASAP7. It
takes hard decisions on a 512-bit line bus, decodes a braided extended
BCH(256,239) code over a sliding window of 16 blocks, and hands corrected
blocks to the deframer. Eight hardened engines (`fec_engine`, each with
4 x fakeregfile_128x64 and 8 x fakeregfile_32x46) sit in two rows along a
central spine of the top (`fec_top`), which adds the line distribution, the
output collection and an AHB-Lite register file on its own clock. The base
revision targets 1.02 GHz (0.980 ns) at SS, 0.63 V, 100 C.

Both levels of the base revision are signed off at 1.02 GHz: the engine
and the top each end in SIGNOFF PASS (runs route-5 and top-route-5), and
`make signoff` rebuilt both from a clean checkout to GDS in 64.5 minutes.
The ECO revision at 1.06 GHz (0.943 ns) is made by timing ECO rounds on the
base's routed databases (`runs/eco_rounds.rst`): 35 threshold swaps in the
engine and 3 in the top, with no cell added or moved and no net rerouted.
The engine's ECO ends in SIGNOFF PASS (run eco-engine-2). The top's ECO run
(eco-top-1) passed every check it finished but was stopped in drc, and its
bench measured 542.4 Gb/s against the 542.7 Gb/s goal. Figures come from
the runs in `runs/runs.rst`, at the commit named, and the open weaknesses
below are not sign-off items. `signoff/pending` holds the top ECO's
throughput goal and its mutant draw (25 of 30).

![Routed top](doc/images/fec_top_routed.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| Engine sign-off at 1.02 GHz | SIGNOFF PASS | **SIGNOFF PASS** | route-5, 7e3bdcf |
| Engine setup at SS, hold at FF | >= 0 | +71.9 ps, +11.4 ps | route-5 |
| Top sign-off at 1.02 GHz | SIGNOFF PASS | **SIGNOFF PASS** | top-route-5, 0f43e76 (layout of 7e3bdcf) |
| Top setup at SS, hold at FF (its own level, engine views) | >= 0 | +23.9 ps, +21.1 ps | clock-1 (+81.2 ps, +19.5 ps on top-route-5) |
| Flat setup at SS, hold at FF, both levels (func) | >= 0 | -20.3 ps (miss, see below), +12.8 ps | flat timing script, run clock-1 |
| Insertion delay, any flop, flat (SS) | <= 595 ps | 509.3 ps | flat timing script, run clock-1 |
| Clock skew, flat (SS, FF) | <= 100 ps | 49.5 ps, 46.5 ps | flat timing script, run clock-1 |
| Engine throughput | >= 65.28 Gb/s | 65.31 Gb/s | route-5 bench |
| Top throughput | >= 522.2 Gb/s | 522.4 Gb/s | top-route-5 bench |
| Latency line to deframer | <= 540 cycles | 518 cycles | top-route-5 bench, latency script |
| Engine cells (plan 24,000, limit 48,000) | <= 48,000 | 24,785 | route-5 |
| Top own cells (plan 12,000, limit 24,000) | <= 24,000 | 12,215 | top-route-5 |
| Engine utilization | 52% | 52.08% (routed) | utilization script, 7e3bdcf |
| Engine outline (at RTL freeze) | 52% of cells and macros | die 110.16 x 110.16 um, core 109.08 x 109.08 um | route-5 |
| Engine static IR drop | <= 0.5% | 0.461% (estimate: typical-only SRAM views) | route-5 |
| Top static IR drop | <= 2.5% | VDD 1.57%, VSS 1.82% (estimate, see below) | top-route-5 |
| Static IR drop, both levels | <= 3% | VDD 2.03%, VSS 2.29% | IR split script, 7e3bdcf |
| SLVT share per level | <= 25% | 0% at both levels | SLVT script, 7e3bdcf |
| Die aspect | 1.98 to 2.02 | 2.00 (481.68 x 240.84 um) | channel script |
| Top channels | <= 12 um | 6.048 um between columns, 11.88 um spine, margins 3.78 to 11.66 um | channel script, 7e3bdcf |
| Instances failing at 0.943 ns | <= 3% per level | 0 at both levels | path script, 7e3bdcf |
| Scan shift, every chain | flushes | 36 chains pass (4 x 1,266 per engine, 3 x 1,474 and 209 in the top) | scan shift on the routed netlists, 7e3bdcf |
| Four-state control outputs after reset | never unknown | none unknown | four-state check on the RTL |
| Engine mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 19 of 20 | route-5 |
| Top mutants (all, control) | >= 26 of 30, >= 14 of 20 | 26 of 30, 16 of 20 | top-route-5 |
| Coverage, engine and top (lines, branches) | >= 90% | 91.0%, 97.9% and 93.0%, 97.8% | route-5, top-route-5 |
| Decodes per codeword | twice the decoder count (6) | about 5 (estimate, not measured) | specification |
| ECO engine sign-off at 1.06 GHz | SIGNOFF PASS | **SIGNOFF PASS** | eco-engine-2, 8704e31 |
| ECO engine setup at SS, hold at FF (0.943 ns) | >= 0 | +46.7 ps, +11.4 ps | eco-engine-2 |
| ECO flat setup at SS, hold at FF (func, 0.943 ns) | >= 0 | +16.39 ps, +12.82 ps | flat timing script, 8704e31 |
| ECO engine throughput | >= 67.84 Gb/s | 67.87 Gb/s | eco-engine-2 bench |
| ECO instances added, resized or moved | <= 3% per level | 0.12% engine, 0.01% top | change script, 8704e31 |
| ECO SLVT share per level | <= 25% | 0.04% engine, 0.00% top | SLVT script, 8704e31 |
| ECO top sign-off at 1.06 GHz | SIGNOFF PASS | open: 26 checks passed, drc unfinished, mutants 25 of 30, goals would fail on throughput | eco-top-1, 8704e31 |
| ECO top throughput | >= 542.7 Gb/s | 542.4 Gb/s (the bench clock runs slow at 1 ps precision, see below) | eco-top-1 bench |

The drop figures count each register file at its placeholder Liberty power
(5.6 mW) plus the specification's budget, so 541 mW of the top's 750 mW is
that placeholder, and sign-off injects each engine's current at one node.
Run clock-1 moved the hold registers' clock gate to the middle of the die
and gave the middle channel its own tap, which took insertion and skew from
577.0 and 98.6 ps to 509.3 and 49.5 ps (`runs/top_clock.rst`). On that
layout the deframer output `dfr_data[317]` misses flat setup by 20.3 ps,
and the whole sign-off was not run on it. The other flat timing and target
figures are from `make signoff` on the layout of 7e3bdcf.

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
- The top's bench runs at 1 ps precision, so the ECO's half period of
  0.4715 ns is rounded and the simulated clock is slower than 0.943 ns: the
  same clock statement ran 2,000 periods in 1,887.528 ns (0.9438 ns each) in
  the simulator. The top bench's throughput, measured in simulated time,
  reads 542.4 Gb/s against the goal of 542.7. The engine's bench figure is
  computed from the nominal period, so it reads 67.87 Gb/s on the same
  rounded clock. A bench at 100 fs precision would need a test patch that
  make applies to a copy, and a new top run.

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
