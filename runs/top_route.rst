=====================================
First routed top and the 52% outline
=====================================

The top was taken from its stitched placement through its own clock trunk,
timing and hold repair, global and detailed routing, fill, GDS and
per-corner views, and then through the whole sign-off. The engine was first
routed again on the outline that the specification derives at RTL freeze.

Engine outline
--------------

On the 112.32 um outline the routed engine held 6,196 um2 of cells and
macros, 50% of its core. At 52% that gives a 109.08 um core and a 110.16 um
die. The engine was laid out again on it and passed the whole sign-off
(run route-4, commit ac68600)::

  SIGNOFF PASS fec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. csv-table::
   :header: "Figure", "112.32 um (route-3)", "110.16 um (route-4)"

   "utilization", "50.1%", "52.1%"
   "setup slack at SS", "+44.6 ps", "+71.9 ps"
   "hold slack at FF", "+11.4 ps", "+11.4 ps"
   "clock latency, skew", "173.5 ps, 22.9 ps", "175.6 ps, 16.8 ps"
   "static drop", "0.461%", "0.461%"
   "router violations, DRC violations", "0, 0", "0, 0"

Setup improved, since the shorter wires more than paid for the denser
placement. The top shrank with it to 481.68 x 240.84 um with the same
channels.

First whole sign-off of the top
-------------------------------

The first run (top-route-1, commit a576897, 490 x 245 um) failed eight
checks that read the routed netlist, all on one fault::

  ERROR rtl  error run: yosys exited with 1: .../layout/final.v:49423:
        ERROR: Cannot add cell `\clk_gate_0_0' because a signal with the same name was already created

The trunk script named each buffer and its output net alike, which Verilog
does not allow. The nets are now named after their buffers with ``_out``.
The same run showed the parasitics check missing 25 trunk nets, for the same
reason, and one real fault in the testbench::

  FAIL  gatesim  fail synth/test=slow_bus,fabric_ns=200: fails from ones:
        BENCH FAIL [slow_bus] core cycle 306, 300318: slave not OKAY and ready outside a data phase

With a 200 ns fabric clock the start-up released ``ahb_hresetn`` at the first
fabric edge, below the specified 4 cycles, so from an all-ones start the
register file held ``counter_wait`` and never answered. The start-up now waits
for 4 fabric edges as well. DRC, LVS, timing, clocks and the bench passed.

Second whole sign-off
---------------------

The second run (top-route-2, on the 481.68 um die with commit 354be92's
fixes) failed five checks:

* ``structure``: ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are never read. The
  interface ignores the byte address and treats SEQ as NONSEQ, so they are
  listed under ``[[allow]]`` with that reason.
* ``crossings``: the scan inputs, untimed for setup in functional mode, showed
  as 32 unlisted crossings, and the entry for ``core_rst_n`` in shift mode
  matched nothing, since sign-off does not search shift mode. Timing the scan
  inputs in functional mode failed by 239 ps through the engines' views, so
  they stay untimed there and are listed as a crossing. Sign-off's equivalence
  check, with ``scan_en`` at 0, proves that the netlist does not read them.
* ``electrical``: ``core_rst_n`` met logic with no buffer, because
  ``buffer_ports`` passes over it. The clock tree script now inserts one beside
  the pin.
* ``levels``: the engine's run was started at the same time and had not yet
  judged the GDS. ``make signoff`` runs the engine first.
* ``ir``: the bump list still held points of the 245 um die. The list is now
  written from the routed mesh by ``scripts/bump_sources.py``.

Static drop of the top
----------------------

With the feed points on the mesh the top read 9.36% of static drop on VDD
against its share of 2.5%. The worst points were the engines' centres, where
sign-off injects each engine's whole current at one node. The top draws
747 mW, and 541 mW of it is the register files' placeholder Liberty power,
which sign-off counts in addition to the specification's budget of 2.0 and
0.8 mW a macro. We strengthened the grid step by step and judged each step
with sign-off's ir check alone:

.. csv-table::
   :header: "Grid", "VDD", "VSS"

   "M8, M9 1.6 um at 20 um; M6 0.288 um at 10.8 um; M7 0.544 um at 21.6 um", "9.36%", "9.21%"
   "M8, M9 2 um at 10 um", "7.27%", "7.05%"
   "and M6 at 5.4 um, M7 at 10.8 um", "3.66%", "3.90%"
   "and M6 at 2.7 um, M7 at 5.4 um", "1.91%", "2.58%"
   "and M6 0.544 um wide (kept, run ir-3)", "1.83%", "2.54%"
   "and M8, M9 at 5 um", "1.47%", "1.68%"
   "M8, M9 at 6 um (kept, run ir-4)", "1.57%", "1.82%"

Halving the M6 and M7 pitch halved the drop, so the path from the mesh down
to the engines' M5 pins was the bottleneck, not the mesh itself. The denser
straps still route with no marker, and sign-off reads setup +82.4 ps and hold
+20.4 ps on that layout. M7 at 4.32 um cost 47 ps of setup at global route,
beyond the 20 ps the route script accepts, and a mesh at 5 um passed the drop
but left 285 spacing markers between VDD and VSS straps 0.5 um apart on M8
and M9, so neither was kept.

M8 and M9 carry no signals, so the mesh costs no routing track. We made it
as dense as the spacing rule allows, 2 um straps at 6 um with 1 um between
the rails, and sign-off's ir check then read VDD 1.57% and VSS 1.82% (run
ir-4). The router left no marker, and the top's own setup and hold read
+81.2 ps and +19.5 ps. With the register files at the specification's budget
the top would draw about 206 mW instead of 747 mW.

Not run
-------

The whole sign-off of the top on the final grid, and ``make signoff`` from a
clean checkout, were not run. The flat timing and target scripts ran on the
second run's layout (481.68 um die, before the grid changes): setup +67.7 ps
at SS, hold +12.8 ps at FF, insertion 480.3 ps and skew 38.6 ps at SS, no
SLVT cell, engine utilization 52.1%, channels of 6.048 um and margins under
12 um, die aspect 2.00, latency 518 cycles, and no instance on a path that
fails at 0.943 ns at either level.
