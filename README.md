# Massasauga-FEC

Massasauga-FEC is the receive FEC of a 400G metro coherent DSP die in ASAP7. It
takes hard decisions on a 512-bit line bus, decodes a braided extended
BCH(256,239) code over a sliding window of 16 blocks, and hands corrected
blocks to the deframer. Eight hardened engines (`fec_engine`, each with
4 x fakeregfile_128x64 and 8 x fakeregfile_32x46) sit in two rows along a
central spine of the top (`fec_top`), which adds the line distribution, the
output collection and an AHB-Lite register file on its own clock. The base
revision targets 1.02 GHz (0.980 ns) at SS, 0.63 V, 100 C.

![Placed engine](doc/images/fec_engine_placed.png)

The design is **not signed off**. This landing holds the trial netlist: the
full RTL at size, both testbenches, constraints, and the flow through global
placement and scan stitching at both levels, plus a routed engine. The table
below gives each target against what was measured, with the run and commit
that gave the figure.

TARGETS_TABLE

## Using it

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (model self-tests, sign-off of function at both levels, the engine flow through placement with its floorplan check and equivalence proof, early sign-off at both levels, the top's placement and floorplan check); ends with `N passed, N failed` |
| `make fec_engine-stitch`, `make fec_top-stitch` | a level through scan stitching; stages are `synth floorplan macros pins grid taps place stitch` |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` |

Required tools: the installed `signoff` command (the project's sign-off), a
simulator, synthesis, the router and an equivalence checker. `tools/README.rst`
names the tools, their versions and the step each one runs; every command
line lives in `tools/tools.mk`. Build products go to `build/`, which is best
made a link to a cache folder. Python 3 with pytest runs the model's tests.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, resets and every conflict outcome
- `doc/design_review.rst`: the plan review's findings and the tests that cover them
- `runs/runs.rst`: the table of layout runs and a record of each that decided something
- `signoff/pending`: every sign-off item that is not met yet, with its reason
