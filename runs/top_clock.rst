=====================================
Top clock insertion and skew margin
=====================================

The top's clock runs from the core_clk pin through its own trunk to the
centre of the spine, splits twice to the four engine columns, and reaches the
top's registers through three tap stages at each column, which stand in for
the engines' own insertion. The clock gate of the register file's hold
registers (``u_regfile_core.u_hold_gate``) takes stages of its own from the
centre. On the layout of 7e3bdcf, flat timing read 577.0 ps of insertion and
98.6 ps of skew at SS, against 480.3 ps and 38.6 ps on top-route-2. We aim at
565 ps and 70 ps, so that the timing ECO at 0.943 ns inherits margin.

Cause
-----

We traced the tree on the base build (commit 2df6d27, the layout of
7e3bdcf), with the flow's extraction of the routed database. The latest
registers were the 576 hold registers behind the clock gate, not the
counters on the tap 1 tree:

* The gate, an ICGx1, was placed at the north edge (254.3, 239.8 um) beside
  its enable logic, 120 um from the split centre (241.0, 120.2 um). Its
  registers spread over the middle channel and the spine (x 141 to 325 um,
  y 3 to 240 um).
* The centre buffer drove a third branch of 120 um to the gate stages, so
  its net held 370 um of wire instead of the two split legs alone.
* Rooted at the edge, the gate's tree spanned the core height in five levels
  (238 to 243 ps below the gate at CTS, against four levels and 131 to
  155 ps for the tap trees). Routed, the hold registers arrived at 556 to
  566 ps.
* The other registers of the middle channel were split by x between the
  trees of columns 1 and 2, so both trees ran the length of the channel.
  Routed, they arrived at 514 to 529 ps and 533 to 543 ps, against 486 to
  506 ps for columns 0 and 3.

The trunk was not the cause. Every 80 um leg was routed as 78.5 to 78.8 um
of M6 with its rule, and the vertical leg as 119.2 um of M7, so no leg
detours around the denser straps. Where the gate stood on top-route-2 was not
checked, since that layout was not rebuilt, so the link between the growth
and the grid changes is not shown.

Fix
---

The fix is in the top's clock script and settings (commit 203b804):

* Before its stages are placed, the clock gate moves to the middle of its
  registers' bounding box and is legalized in the spine (233.4, 121.2 um).
  Its tree now has three levels, 135 to 148 ps below the gate, and the
  centre net holds 252 um of wire.
* Registers nearer the centre than any column (385 of them) take a fifth tap
  from the centre, with 8 stages, which stand for the two split levels and
  the column taps.
* The gate stages go from 2 to 5.

We judged the stage counts at CTS and global route on scratch copies. With
the gate moved and 2 stages the hold registers came 45 ps early, with 4
stages the middle columns were still 30 ps late at global route, and the
centre tap with 5 gate stages gave the closest groups.

Global route read the deframer outputs 85 ps short (105 ps in the route
script's own check) after the hold buffers' incremental reroute in the east
margin, and every clock variant tried read 28 to 146 ps short there, where
the base read +21 ps. The route gate was therefore raised from 20 to 120 ps
(commit 8601ec0), and the layout was routed.

Results
-------

Run clock-1 is the top from floorplan to GDS with ``make fec_top-final
THREADS=6`` on commit 8601ec0's scripts, with the engine of the base build.
Flat figures are from ``scripts/flat_timing.tcl`` on sign-off's parasitics
of both levels, the top's from ``signoff run signoff/fec_top.toml --only
slack,electrical,clocks`` and the engine's from ``--only parasitics`` on the
base build. Sign-off's slack, electrical and clocks checks passed, with a
clock skew of 49.5 ps at the top's own level. Before figures are those of
``make signoff`` on 7e3bdcf (top-route-4, top-route-5, ir-4)::

  PASS  insertion_core_clk_SS        509.3 ps   (at most 595 ps)
  PASS  skew_core_clk_SS              49.5 ps   (at most 100 ps)
  INFO  top_core_clk_SS       4422 clock pins, late arrival 459.7 to 509.3 ps
  INFO  engines_core_clk_SS   40512 clock pins, late arrival 467.9 to 491.3 ps
  FAIL  setup_wns_func_SS            -20.32 ps   (at least 0 ps)

.. csv-table::
   :header: "Figure", "Before (7e3bdcf)", "After (clock-1, 8601ec0)"

   "flat insertion, core_clk at SS (FF)", "577.0 ps (361.1 ps)", "509.3 ps (325.5 ps)"
   "flat skew, core_clk at SS (FF)", "98.6 ps (56.8 ps)", "49.5 ps (46.5 ps)"
   "top flops, engine flops at SS", "497.8 to 577.0, 478.4 to 510.0 ps", "459.7 to 509.3, 467.9 to 491.3 ps"
   "top setup at SS, hold at FF (sign-off slack)", "+81.2 ps, +19.5 ps", "+23.9 ps, +21.1 ps"
   "setup, hold (router after route)", "+41.0 ps, +16.8 ps", "-22.2 ps, +16.0 ps"
   "flat setup at SS, hold at FF", "+41.5 ps, +12.8 ps", "-20.3 ps, +12.8 ps"
   "static drop VDD, VSS", "1.57%, 1.82%", "0.26%, 0.27% (not comparable, see below)"
   "router markers", "0", "0"

The grid was not changed. With the flow's own extraction of both levels in
place of sign-off's, the same script read 566.2 ps and 97.5 ps at SS on the
base build and 501.2 ps and 48.9 ps on clock-1, so the flow's extraction
reads about 10 ps less insertion than sign-off's.

Sign-off's ir and grid checks passed on clock-1 (``--only ir,grid``)::

  drop/VDD: 0.258 % (at most 2.5), 1.81 mV at load_slew6013 (205.038, 115.29)
  drop/VSS: 0.26557 % (at most 2.5), 1.86 mV at load_slew5802 (199.476, 125.28)

The worst points are top cells, where run ir-4 found the engines' centres.
This build holds no sign-off output of the engine, so the engines' current
was most likely not counted, and the figure cannot be compared with ir-4.
Since the grid is unchanged, we expect the drop of ir-4.

On the fixed engine
-------------------

With the engine of the fixed scheduler RTL, the same tree needed two flow
changes before it routed. The global route read dfr_data[237] 162.4 ps short
after the reroute around the hold buffers, so the groute stage now repairs
setup once more on the rerouted wires (commit 0fa7a6d, +6.2 ps), and the
route gate went back to 20 ps. The slew ECO stage also sizes the gates of
routed paths under the setup margin (commit d36bca8); on clock-1 it took
dfr_data[317] from -22.2 to +15.2 ps with 5 cells. Routed (run clock-2,
commit ec3bfa5), the router read +40.8 ps and +15.8 ps, but sign-off's own
checks failed (``--only slack,electrical,clocks,ir,grid``)::

  FAIL  slack   34 of 36 items passed
        fail hold/func/FF: -0.012974 ns (at least 0), scan_in[32] to u_distributor.spine_data[115]$_DFF_P_/SI; 516 of 9865 endpoints miss, by 3.189 ns in all
  FAIL  clocks  15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.051983 ns (at most 0.049), u_distributor.west_data[423]$_DFF_P_/CLK at 0.5297, mean 0.4777; 41 of 1029 port registers over
  PASS  ir      2 of 2 items passed
        drop/VDD: 0.22414 % (at most 2.5), 1.57 mV at load_slew6036 (190.863, 115.29)

With the hold registers no longer late, the mean arrival of the top's
registers fell to 477.7 ps, and the line-input registers of the west margin
now arrive 52 ps after it. Sign-off times the line and scan inputs against
the register nearest that mean, one corner at a time, so at FF their hold
misses by up to 13 ps, where the router, which picks its reference with both
corners loaded, read +15.8 ps. The old tree keeps those registers within the
port-skew bar because its late hold registers raise the mean. The drop is
again not comparable with ir-4, since this build held no power run of the
engine.

The base therefore went back to the signed-off column taps (commit f9f7b93),
keeping the second setup repair and the ECO stage's setup sizing. The plan's
margin of 565 ps insertion and 70 ps skew stays open. A tree that meets it
must also bring the west margin's port registers to the new mean, for
instance with a tap of their own one stage shorter, and was not tried.

Layout of f9f7b93 and the gate's place
--------------------------------------

The layout of f9f7b93 keeps the column taps and two gate stages, and the
whole sign-off of run clean-2 (``release.rst``) read 518.6 ps of insertion
and 48.9 ps of skew at SS, 336.0 ps and 36.3 ps at FF, inside the plan's
565 ps and 70 ps. The tree scripts were not changed for it: global
placement put the hold registers' gate in the spine at (319.68, 124.47 um),
77 um east of its 577 registers' centroid (242.9, 123.2 um) and 46 um east
of its enable's driver, where on 7e3bdcf it had put it at the north edge.
From the north edge its tree spanned the core height (see Cause); the tree
below the gate in the spine was not traced level by level. The margin thus
rested on a placer's choice that no script made.

Since commit d97947e the top's clock script moves the gate to that place,
in its row's orientation, before its stages are placed
(``hold_gate_location`` in the top's settings), whatever global placement
chose. Its registers and the rest of the top keep their placement.

The top rebuilt from synthesis with ``make fec_top-final THREADS=8`` on
d97947e (run clock-3) gave a clock tree database (``9_cts.odb``) equal byte
for byte to that of run clean-2, and was stopped in detailed routing once
run clean-3 started. Run clean-3, ``make signoff THREADS=8`` from a clean
clone of d97947e (``release_1_0.rst``), reported the gate at (319680,
124470) in database units, orientation MX, and rebuilt the top's routed DEF
and netlist equal byte for byte to clean-2's, and its GDS equal but for the
dates in its headers. The figures of clean-2 are thus those of the scripted
gate.

Other places for the gate were not laid out. Which places along the spine
keep the margin is therefore not known; a change to the register file's
RTL or to the top's floorplan should lay the top out again and read the
flat script's figures.

The gate's place derived by query
---------------------------------

Since commit d31fa7b the top's clock script no longer holds a coordinate. It
finds the gate's place from the design by ``hold_gate_rule`` in the top's
settings, legalizes it onto the nearest free sites of a row (clear of placed
cells, blocks and blockages), in that row's orientation, and prints a REPORT
line with the place. Three rules are in the script:

* ``sinks``: the median of the clock pins that the gate's gated clock drives
  (576 pins, x 153.3 to 330.2 um, y 2.3 to 240.2 um; median (241.03,
  119.75) um, mean (243.47, 123.28) um). Placed at (240.570, 119.340) um, R0.
* ``centre``: beside the centre split buffer, whose net feeds the gate's
  stages. Placed at (240.570, 120.960) um, R0, 1.6 um from the median's
  place, so it was only compared at the tree.
* ``tap``: beside the last tap buffer of the column that will clock most of
  ``u_regfile_core``'s registers on the free clock, by the nearest-column rule
  that moves them (403 to column 1, 314 to column 2, 1 to column 3). Placed
  at (182.466, 120.690) um, MX, beside column 1's tap. The settings take this
  rule.

The first rule tried was ``sinks``. The gate then stands at the split
centre, so its two stages and its tree carry less wire than from the old
place, 77 um east, and its registers come early: at the tree (router,
placement estimate, SS) they arrived at 424.7 to 436.4 ps against 468.3 to
507.1 ps for the rest of the top's flops; at the old place 480.4 to 492.1 ps,
beside column 1's tap 466.8 to 478.4 ps. At global route the top's own flops
spread over 107 ps with the median place (gated 488.8 to 503.5 ps, others
529.3 to 596.2), against 49 ps at the old place and 55 ps beside the tap
(the global-route estimate reads about 60 ps later than routed). The margin
of 70 ps therefore cannot hold at the median, whatever the engines add.
Its layout (run gate-1) also stopped in detailed route with two shorts on M6
at the east edge (x 471 um, by the deframer pins), and extraction refused it
(RCX-0577), so it has no routed figures. The gate stages (2) were set for the
old place; a place at the centre would need the gate's branch held back by
about 40 ps, which no stage count was tried for.

``tap`` was laid out to GDS and views (run gate-2, ``make fec_top-final
THREADS=4`` from the tree on, on a copy of the worktree with the rule set in
its clock script). Run gate-3 rebuilt the top in the worktree from the
committed scripts (9de1a76) at the same thread counts, and its DEF and
netlist equal gate-2's byte for byte. The figures below are from ``scripts/flat_timing.tcl`` in
functional mode on the flow's own extraction of both levels
(``build/LEVEL/final.v`` and ``final.spef`` linked in place of sign-off's
``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef``), since a top
sign-off was not run. The flow's extraction reads about 10 ps less insertion
than sign-off's (see Results above), so the old place was measured the same
way, on release 1.0's build (clean-3, equal to clean-2), beside its sign-off
figures.

.. csv-table::
   :header: "Figure", "Old fixed place, sign-off parasitics (clean-2)", "Old fixed place, flow extraction (clean-3 build)", "Rule tap, flow extraction (gate-2)"

   "gate place (um)", "(319.68, 124.47) MX", "(319.68, 124.47) MX", "(182.466, 120.690) MX"
   "flat insertion at SS (plan margin 565, limit 595)", "518.6 ps", "511.0 ps", "509.5 ps"
   "flat skew at SS (plan margin 70, limit 100)", "48.9 ps", "51.2 ps", "50.5 ps"
   "flat insertion, skew at FF", "336.0 ps, 36.3 ps", "327.7 ps, 36.2 ps", "329.6 ps, 39.6 ps"
   "top flops, engine flops at SS", "", "467.0 to 511.0, 459.8 to 489.7 ps", "461.7 to 509.5, 459.0 to 489.0 ps"
   "gated registers at SS (router, top only, final SPEF)", "", "489.9 to 511.0 ps", "483.0 to 495.2 ps"
   "flat setup at SS, hold at FF", "+30.57 ps, +10.06 ps", "+33.92 ps, +12.74 ps", "+42.27 ps, +8.36 ps"
   "router after final stage: setup, hold", "", "", "+70.6 ps, +18.1 ps, 0 router markers"

With the gate beside column 1's tap, insertion and skew hold the plan's
margin at SS with about the old place's room (55 ps and 19.5 ps), and the
gated registers are no longer the latest. At FF the skew is 3.4 ps wider,
and the flat hold at FF 4.4 ps narrower; both stay within their limits here,
but neither was read with sign-off's parasitics, and the top's sign-off
(port skew, hold at FF) was not run on this layout. The rule reads the
register file's own registers, so a change to the register file or to the
floorplan moves the gate with them; a tie between two columns, or a register
file that spreads evenly over both middle columns, would make the choice
fragile.

Open
----

The margin with the gate beside the tap stands on the flow's extraction;
sign-off's flat figures and the top's sign-off on that layout are still to
be read. The ECO revision keeps this tree.
