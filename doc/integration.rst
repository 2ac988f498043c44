===========================
Massasauga-FEC integration
===========================

The receive FEC is delivered as one hardened block, ``fec_top``, of 481.68 x
240.84 um in ASAP7. It holds eight copies of the hardened engine,
``fec_engine`` (110.16 x 110.16 um), in two rows of four along a central spine,
and routes signals on M2 to M7. M8 and M9 carry its supply mesh under the
bumps. What the ports do is in *Massasauga-FEC interface*, and the plan in
*Massasauga-FEC specification*.

Deliverables
============

``make fec_top-final`` rebuilds both levels from the repository and leaves the
hand-off files in ``build/``.

======================  ================================================  ================================================
View                    Top                                               Engine
======================  ================================================  ================================================
GDS                     ``build/fec_top/final.gds``                       ``build/fec_engine/final.gds``
Netlist                 ``build/fec_top/final.v``                         ``build/fec_engine/final.v``
Parasitics              ``build/fec_top/final_CORNER.spef``               ``build/fec_engine/final_CORNER.spef``
Abstract                ``build/fec_top/routed_views/fec_top.lef``        ``build/fec_engine/routed_views/fec_engine.lef``
Timing (per corner)     ``build/fec_top/routed_views/fec_top_CORNER.lib`` ``build/fec_engine/routed_views/fec_engine_CORNER.lib``
Constraints (per mode)  ``build/fec_top/routed_views/fec_top_MODE.sdc``   ``build/fec_engine/routed_views/fec_engine_MODE.sdc``
======================  ================================================  ================================================

CORNER is slow, fast or typical, and MODE func or shift, in both revisions.
The final stage writes the DEF, the netlist, the SPEF of each corner and the
constraints of each mode (``flow/final.tcl``, and ``flow/modes.tcl`` one
session a mode, from ``constraints/LEVEL.sdc`` with ``SDC_MODE`` set); the
routed views follow. The kit's extraction rules have one corner, so the three
SPEF files hold the same wires under their corner's name. Both revisions also
keep the extraction as ``final.spef``, which the base's routed views read.

The timing views are written one corner to a session (slow, fast, typical),
from the constraints' ``view`` mode, which leaves out the input drivers so
that no driver is counted into the arcs. The register files have no layout,
so both GDS files leave them as empty cells, and their timing is a typical
view with a 10% derate.

ECO revision
------------

The ECO revision runs the core clock at 0.943 ns (1.06 GHz) and is made by
timing ECO rounds on the base's routed databases, with function, floorplan,
pins, macro placement, power grid and clock tree unchanged. ``make
fec_engine-eco`` and ``make fec_top-eco`` build it from whatever base make
builds, the engine first, since the top's rounds read the engine's ECO views.

======================  ==================================================  ==================================================
View                    Top                                                 Engine
======================  ==================================================  ==================================================
GDS                     ``build/fec_top/eco/final.gds``                     ``build/fec_engine/eco/final.gds``
Netlist                 ``build/fec_top/eco/final.v``                       ``build/fec_engine/eco/final.v``
Parasitics              ``build/fec_top/eco/final_CORNER.spef``             ``build/fec_engine/eco/final_CORNER.spef``
Abstract                ``build/fec_top/eco/views/fec_top.lef``             ``build/fec_engine/eco/views/fec_engine.lef``
Timing (per corner)     ``build/fec_top/eco/views/fec_top_CORNER.lib``      ``build/fec_engine/eco/views/fec_engine_CORNER.lib``
Constraints (per mode)  ``build/fec_top/eco/views/fec_top_MODE.sdc``        ``build/fec_engine/eco/views/fec_engine_MODE.sdc``
======================  ==================================================  ==================================================

The set is the base's, under ``eco/`` with ``views`` for ``routed_views``.
The constraints are written from ``eco/fec_top.sdc`` and ``eco/fec_engine.sdc``,
which differ from the base's in the core period and the crossing bounds that
follow it. The line, deframer and AHB delays are the base's.

Placement
=========

* Pins: the line input on the west edge (M4), the deframer output on the east
  edge (M4), and ``core_clk``, ``core_rst_n``, the AHB-Lite port, ``fabric_clk``
  and the scan pins on the south edge (M7).
* ``core_clk`` and ``core_rst_n`` sit at the southwest corner, beside the die's
  clock generator.
* The block takes M1 to M7 for its own wiring. Nothing of the chip may route
  over it below M8.

Clocks and constraints
======================

=============  ==========  ===========  =====================  ====================
Clock          Functional  Scan shift   Setup uncertainty      Hold uncertainty
=============  ==========  ===========  =====================  ====================
``core_clk``   0.980 ns    10 ns        30 ps                  8 ps
``fabric_clk`` 2.5 ns      10 ns        75 ps                  8 ps
=============  ==========  ===========  =====================  ====================

The ECO revision runs ``core_clk`` at 0.943 ns and keeps everything else in
this table. Its clock tree is the base's.

The top's tree reaches the engines' ``core_clk`` pins at 288.7 to 291.8 ps at
SS and 190.2 to 193.2 ps at FF, from the top's pin, in both revisions (router
report after the tree, commit f9f7b93). The engines' own trees add about
180 ps at SS and 108 ps at FF to their registers.

The clocks are asynchronous to each other. The port delays count from the
mean clock arrival at the block's registers, so the chip's own tree must
balance its flops to that arrival.

================================  ===========================
Port group                        Delay outside the block
================================  ===========================
``line_*`` inputs                 330 ps
``dfr_*`` outputs                 470 ps
AHB-Lite inputs and outputs       1.1 ns
``scan_*`` (functional mode)      half the clock period
================================  ===========================

``constraints/fec_top.sdc`` takes the mode from the environment variable
``SDC_MODE`` (``func`` or ``shift``). In functional mode ``scan_en`` and
``scan_mode`` are held at 0.

Resets
======

* ``core_rst_n`` is asynchronous and must be low for at least 4 core cycles,
  and for at least 4 fabric cycles when ``fabric_clk`` is slower than its
  2.5 ns.
* ``ahb_hresetn`` is synchronous to ``fabric_clk`` and must be low for at least
  4 fabric cycles.

Either reset can be applied alone. *Massasauga-FEC interface*, section
Resets, gives what each one clears.

Test
====

There are 36 scan chains, clocked on the rising edge. Chains 0 to 31 run
through the engines (four each, ``scan_in[4k]`` to ``scan_in[4k+3]`` for engine
k), chains 32 to 34 through the top's core flops, and chain 35 through its
fabric flops. The scan flops have an inverting output, so a chain inverts its
data once for each flop. In shift mode ``scan_en`` and ``scan_mode`` are 1, every
clock gate is open and ``core_rst_n`` bypasses its synchronizer.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
slow corner). The M8 and M9 mesh has straps of 2 um at a 6 um pitch, VDD and
VSS alternating 3 um apart.

==========================================  ===============  ===============
Power at TT on the workload run             Base, 0.980 ns   ECO, 0.943 ns
==========================================  ===============  ===============
Engine                                      91.3 mW          94.2 mW
Top with eight engines                      750.5 mW         774.2 mW
Static drop, engine (limit 0.5%)            0.461%           0.476%
Static drop in the top, VDD and VSS         1.570%, 1.826%   1.621%, 1.885%
==========================================  ===============  ===============

The figures are sign-off's (run clean-2, all four configurations). They
rest on estimates: the register files have typical timing views only and placeholder Liberty power (5.6 mW each, to which sign-off
adds the specification's budget), so about 730 mW of the top's figure is
register-file power, and each engine's current enters the top's grid at one
node.

Bumps
-----

Until the package gives its bump map, the block is signed off with bumps of
16 um on a 40 um grid for each rail:

* VDD bumps centred at x = 20.54 + 40 i um and y = 30 + 40 j um;
* VSS bumps centred at x = 30.54 + 40 i um and y = 50 + 40 j um;
* each bump lands on the M9 strap of its rail nearest its grid column, where
  the whole pad lies on the strap (VDD straps run from y = 5.54 to 235.54 um,
  VSS straps from 2.54 to 238.54 um). A pad also covers one or two more
  straps of its rail, which sign-off does not count as feed points.

That gives 60 bumps of each rail.

``scripts/bump_sources.py`` turns this rule into the sign-off's feed points
from the routed mesh. The static IR drop limit of 3% per rail is shared
between the levels: 0.5% inside the engine and 2.5% in the top's mesh.
