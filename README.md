# Massasauga-FEC

Massasauga-FEC is the receive FEC of a 400G metro coherent DSP die in ASAP7. It
takes hard decisions on a 512-bit line bus, decodes a braided extended
BCH(256,239) code over a sliding window of 16 blocks, and hands corrected
blocks to the deframer. Eight hardened engines (`fec_engine`, each with
4 x fakeregfile_128x64 and 8 x fakeregfile_32x46) sit in two rows along a
central spine of the top (`fec_top`), which adds the line distribution, the
output collection and an AHB-Lite register file on its own clock. The base
revision targets 1.02 GHz (0.980 ns) at SS, 0.63 V, 100 C.

The design is **not signed off**. The engine passes the whole sign-off at
0.980 ns on its 52% outline. The top is routed to GDS and has run the whole
sign-off twice; its last layout misses only the VSS drop, by 0.04 points,
and the mutant bar, by one mutant, and its final grid has not had a whole
run. The ECO revision at 1.06 GHz is not started. Figures come from the runs
in `runs/runs.rst`, at the commit named. Items that are not met stand in
`signoff/pending`.

![Routed top](doc/images/fec_top_routed.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| Engine sign-off at 1.02 GHz | SIGNOFF PASS | **SIGNOFF PASS** | route-4, ac68600 |
| Engine setup at SS, hold at FF | >= 0 | +71.9 ps, +11.4 ps | route-4, ac68600 |
| Top sign-off at 1.02 GHz | SIGNOFF PASS | not yet: VSS drop and mutants open; whole run not repeated on the final grid | top-route-2, ir-3; 03597c7 |
| Top setup at SS, hold at FF (its own level, engine views) | >= 0 | +82.4 ps, +20.4 ps | ir-3 (`--only ir,routing,slack`), 03597c7 grid |
| Flat setup at SS, hold at FF, both levels | >= 0 | +67.7 ps, +12.8 ps | flat timing script on top-route-2, d7667d1 |
| Insertion delay, any flop, flat (SS) | <= 595 ps | 480.3 ps | flat timing script on top-route-2 |
| Clock skew, flat (SS, FF) | <= 100 ps | 38.6 ps, 36.1 ps | flat timing script on top-route-2 |
| Engine throughput | >= 65.28 Gb/s | 65.31 Gb/s | route-4 bench |
| Top throughput | >= 522.2 Gb/s | 522.4 Gb/s | top-route-2 bench |
| Latency line to deframer | <= 540 cycles | 518 cycles | top-route-2 bench, latency script |
| Engine cells (plan 24,000, limit 48,000) | <= 48,000 | 24,785 | route-4 |
| Top own cells (plan 12,000, limit 24,000) | <= 24,000 | 12,215 | top-route-2 |
| Engine utilization | 52% | 52.1% (routed) | route-4, utilization script |
| Engine outline (at RTL freeze) | 52% of cells and macros | die 110.16 x 110.16 um, core 109.08 x 109.08 um | route-4 |
| Engine static IR drop | <= 0.5% | 0.461% (estimate: typical-only SRAM views) | route-4 |
| Top static IR drop | <= 2.5% | VDD 1.83%, **VSS 2.54%** (estimate; listed, see below) | ir-3 |
| SLVT share per level | <= 25% | 0% at both levels | SLVT script on top-route-2 |
| Die aspect | 1.98 to 2.02 | 2.00 (481.68 x 240.84 um) | channel script |
| Top channels | <= 12 um | 6.048 um between columns, 11.88 um spine, margins 4.32 to 11.66 um | channel script |
| Instances failing at 0.943 ns | <= 3% per level | 0 at both levels | path script on route-4, top-route-2 |
| Scan shift, every chain | flushes | 36 chains pass (4 x 1,266 per engine, 3 x 1,474 and 209 in the top) | scan shift on the routed netlists of top-route-2 |
| Four-state control outputs after reset | never unknown | none unknown | four-state check on the RTL |
| Engine mutants (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 19 of 20 | route-4 |
| Top mutants (all, control) | >= 26 of 30, >= 14 of 20 | **25 of 30**, 16 of 20 (listed miss) | top-route-2, 03597c7 bench |
| Coverage, engine and top (lines, branches) | >= 90% | 91.0%, 97.9% and 93.0%, 97.8% | route-4, top-route-2 |
| Decodes per codeword | twice the decoder count (6) | about 5 (estimate, not measured) | specification |
| ECO revision at 1.06 GHz | SIGNOFF PASS | not started | |

The top's drop counts each register file at its placeholder Liberty power
(5.6 mW) plus the specification's budget, so 541 mW of the top's 747 mW is
that placeholder; `signoff/pending` gives the row. Flat timing, insertion,
SLVT, channels and the scan shift ran on the layout of the top's second
whole run, before its last grid change, and `make signoff` has not yet been
run from a clean checkout.

RTL freeze is declared at commit 03597c7. The engine's outline above joins
the targets from then on, and an RTL change now needs a reason from a
report, a review or a failing test.

## Using it

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (model self-tests, sign-off of function with mutants and coverage at both levels, the engine flow through placement with its floorplan check and equivalence proof, early sign-off at both levels, the four-state and engine scan checks with their broken copies); ends with `N passed, N failed` |
| `make fec_engine-final`, `make fec_top-final` | a level to GDS, netlist, SPEF and per-corner views |
| `make signoff` | both levels from a clean build, the whole sign-off at each, then the scan shift, four-state, flat timing and target scripts, with each step's time and memory in `build/usage` |
| `make measure`, `make scan-shift`, `make xcheck` | the project's own scripts alone |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` |

Required tools: the installed `signoff` command (the project's sign-off), a
simulator, synthesis, the router and an equivalence checker. `tools/README.rst`
names the tools, their versions and the step each one runs; every command
line lives in `tools/tools.mk`. Build products go to `build/`, which is best
made a link to a cache folder. Python 3 runs the model's tests.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, resets and every conflict outcome
- `doc/integration.rst`: hand-off views, pins, clocks, resets, scan and bump positions
- `doc/design_review.rst`: the plan review's findings and the tests that cover them
- `runs/runs.rst`: the table of layout runs and a record of each that decided something
- `signoff/pending`: every sign-off item that is not met yet, with its reason
