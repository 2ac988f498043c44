===========================
First routed engine
===========================

The engine was taken from its stitched placement through the clock tree,
timing and hold repair, global and detailed routing, fill, GDS and per-corner
views, then through the whole sign-off. Three decoders, commit 6f7ec3b for
the first run and 16e3bf7 (the clock fix below) for the second.

Trial tree
----------

The tree builder ran on the placed engine with clock wires estimated on M5
and the register files taken off the clock net, then hung back on the
register tree beside the nearest leaf buffer::

  Latency 183.0 - 197.2 ps, skew 14.3 ps, largest slew at a register 45.3 ps
  REPORT tree at slow: mean insertion 183.2 ps
  REPORT tree at fast: mean insertion 109.9 ps

That is inside the engine's share of 235 ps and 45 ps of the 595 ps and
100 ps targets. Hold repair then added 1,419 buffers, most of them in front of
the register files' 50 ps hold.

Routing
-------

Global routing had no overflow. Nine gcell edges exceeded the capacity left
by the 25% layer adjustment, all with free tracks, and the tightest spot was
102% in the syndrome bank channels. The first detailed route left three
markers on data bank 0's ``rdata_out[0]``, where an M5 track sat right over
the pin and its via landed 24 nm from the bank's VSS bar. A thin M5 routing
blockage over each bank's pin edge cleared them, and the router then reported
0 markers.

First whole sign-off
--------------------

Every layout, timing and deck check passed, but the routed netlist failed
gate simulation from the first word of every run and failed equivalence on
four macro pins::

  FAIL  gatesim  12 of 24 items passed
        fail final/case=workload,figures: fails from seed1, seed2, seed3, ones:
        BENCH FAIL cycle 525: word 1: data dfd7196bf4459f78, expected b58fab3f55c3be95
  FAIL  equiv    5 of 6 items passed
        fail macros: 4 of 1432 macro inputs differ from the synthesised netlist:
        g_data_bank[2].u_bank.u_ram.u_macro/rclk, .../wclk, g_data_bank[1]...

The script that hangs the register files back on the tree chose the nearest
leaf buffer of any kind, and for data banks 1 and 2 that leaf sat below a
clock gate of the correction path. Those banks were then clocked only while
the gate's enable was high. The search now walks each candidate back to the
clock port and refuses any path through a clock gate. The stitched netlist,
which CI proves, is taken before the tree, so only sign-off's proof on the
routed netlist could see this.

.. csv-table::
   :header: "Check", "First run (6f7ec3b)", "Second run (16e3bf7)"

   "gatesim", "12 of 24", "24 of 24"
   "equiv", "5 of 6 (4 macro clock pins)", "6 of 6"
   "rtl", "4 of 6 (61 undecided registers)", "7 of 7"
   "power, ir", "could not run (workload fails on the final netlist)", "ir fails: 0.787% on VDD and VSS"
   "setup at SS", "+59.2 ps", "+43.3 ps"
   "hold at FF", "+12.8 ps", "+10.5 ps"

Static drop
-----------

With the gate-level workload running, the second run measured 91.1 mW and
failed only ir::

  FAIL  ir  0 of 2 items passed
        fail drop/VDD: 0.78743 % (at most 0.5), 5.51 mV at g_syndrome_bank[0].u_bank.u_ram.u_macro
        fail drop/VSS: 0.787 % (at most 0.5), 5.51 mV at g_syndrome_bank[6].u_bank.u_ram.u_macro

The worst points were the syndrome banks on the far edge. At a strap pitch of
2.88 um only two or three M5 straps cross a 6.08 um bank, so the bank's current
entered its M4 bars through few vias. A first try gave each bank a macro grid
with straps at a quarter of the pitch, but pdngen then cut the core straps
around the banks' halos and left 2,000 rail pins unconnected (grid failed).
Halving the core strap pitch to 1.44 um instead gave 0.461% on VDD and 0.460%
on VSS, with routing still clean and timing unchanged.

Third whole sign-off
--------------------

The third run (commit e698a3d, with ``--record``) gave SIGNOFF PASS at
0.980 ns. Its report's lines are in ``runs/signoff/fec_engine.txt``.

.. csv-table::
   :header: "Figure", "Value"

   "setup slack at SS", "+44.6 ps"
   "hold slack at FF", "+11.4 ps"
   "clock latency, skew", "173.5 ps, 22.9 ps"
   "utilization (cells, taps and macros over the core)", "50.1%"
   "static drop", "0.461%"
   "power (workload, typical corner)", "91.1 mW, of it 82.0 mW in the register files"
   "router violations, DRC violations", "0, 0"
   "mutants (all, control)", "28 of 30, 19 of 20"
   "coverage (lines, branches)", "91.0%, 97.9%"

The register files' power rests on the kit's typical-only fakeregfile views,
so the power and drop figures are estimates. The run took 11.6 minutes with
four cores.
