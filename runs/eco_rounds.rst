==========================
ECO rounds at 1.06 GHz
==========================

The ECO revision runs the core clock at 0.943 ns. Each level's rounds start
from the base's routed database (engine ``12_fill.odb``, top ``13_eco.odb``)
and read the base sign-off's parasitics at SS and FF. A round repairs setup
with threshold swaps, sizes and buffers, repairs only the hold ends that
miss, legalizes the new and resized cells with every other cell locked,
reroutes the nets whose pins changed, and fills again. Registers, clock gates
and the clock tree are left untouched. ``make fec_engine-eco`` and ``make
fec_top-eco`` build both levels from whatever base make builds, and the top's
rounds read the engine's ECO views.

The base is commit 2df6d27 as built in the shared cache, the same content as
the signed-off layout.

Rounds
------

WNS, TNS and hold come from the router's timer: "start" on the base
sign-off's parasitics, "after" on the round's own extraction, at SS for setup
and FF for hold. Instances are the level's cells without fillers and taps.
Changed counts every instance added, resized or moved against the base
(``make eco-changes``).

.. csv-table::
   :header: "Level", "Round", "Commit", "Setup WNS start, after (ps)", "TNS after (ps)", "Hold WNS start, after (ps)", "Instances", "Changed", "Nets rerouted", "Equivalent"
   :widths: 10, 7, 8, 12, 8, 12, 8, 12, 8, 10

   "fec_engine", "round1", "8704e31", "+30.6, +36.0", "0", "+12.7, +13.4", "28,542", "35 (0.12%), all threshold swaps", "0", "yes"
   "fec_top", "round1", "8704e31", "+11.5, +15.3", "0", "+17.6, +16.8", "25,329", "3 (0.01%), all threshold swaps", "0", "yes"
   "fec_engine", "round1", "f9f7b93 base", "+27.3, +36.7", "0", "+12.6, +13.1", "29,311", "24 (0.08%), all threshold swaps", "0", "yes"
   "fec_top", "round1", "f9f7b93 base", "+21.8, +29.1", "0", "+21.5, +22.5", "23,846", "3 (0.01%), all threshold swaps", "0", "yes"

The router's extraction reads setup some 8 to 10 ps worse than sign-off's:
the engine's repair reached +45.5 ps on sign-off's parasitics and read
+36.0 ps on its own, the top's +23.4 ps and +15.3 ps. The sign-off runs
below are the figures that count.

Sign-off
--------

The engine's whole run on ``signoff/fec_engine_eco.toml`` (run eco-engine-2,
layout of 8704e31, with ``--record``) passed::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
        setup/func/SS: 0.046713 ns, u_writer.word_data[34]$_DFF_P_/QN to u_generator.row_sums[14]$_DFFE_PP_/D
        hold/func/FF: 0.011371 ns, scan_in[3] to u_dispatcher.low_column[12]$_DFF_P_/SI
  PASS  goals        5 of 5 items passed
        period_ns: 0.943 (at most 0.943)
        bench_throughput_gbps: 67.87 (at least 67.84)
  SIGNOFF PASS fec_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen counted 35 cells resized and none added, removed or moved, and no net
rerouted. Its first whole run (eco-engine-1, same layout) failed only on
record, since it ran without ``--record``. The stream was then written again,
so the top's run needed the second engine run on the new stream's digest.

.. csv-table::
   :header: "Figure", "Base at 0.980 ns (route-5)", "Engine ECO at 0.943 ns (eco-engine-2)"

   "setup at SS, hold at FF", "+71.9 ps, +11.4 ps", "+46.7 ps, +11.4 ps"
   "bench throughput", "65.31 Gb/s", "67.87 Gb/s"
   "power", "91.1 mW", "94.0 mW"
   "SLVT cells", "0", "11 (0.04%)"

The top's whole run on ``signoff/fec_top_eco.toml`` (eco-top-1, layout of
8704e31, ``-j 4`` on a loaded machine) passed 26 checks, among them frozen,
equiv, rtl, slack, electrical, clocks, sdc, bench, gatesim, lvs, routing and
ir. It was stopped after 63 minutes, with drc through 97 of its 245 windows
and mutants unfinished, so levels, goals and record were not reached and the
run has no verdict. Its reports read setup +44.2 ps at SS
(``u_regfile_core.uncorr_threshold_hold[17]`` to
``uncorrectable_upper_greater[1]``) and hold +19.5 ps at FF. A run of levels alone on the same layout
(eco-top-levels) passed, so the engine's run eco-engine-2 stands for the
engines' GDS in the top. The top's bench printed::

  FIGURE throughput_gbps 542.4
  FIGURE latency_cycles 518

which is under the goal of 542.7 Gb/s. The bench's timescale is 1 ns/1 ps,
so the half period of 0.4715 ns is rounded. The same clock statement in a
bench of its own ran 2,000 periods in 1,887.528 ns, 0.9438 ns each, in the
simulator, and the top's figure is taken in simulated time. The engine's
bench computes its figure from the nominal period and reads 67.87 Gb/s on
the same slow clock. The goals check would fail the top on this figure.

A run of mutants alone on the ECO configuration (eco-top-mutants) failed the
all draw, with control passing::

  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The base top caught 26 of 30 at 0.980 ns (top-route-5) and 25 in
top-route-4. The bench's clock is the only input that differs, and we have
not traced which survivor it adds.

Flat timing
-----------

``make eco-flat-timing`` runs the flat script at 0.943 ns in both modes at SS
and FF on the ECO sign-off runs of both levels (eco-engine-2 and eco-top-1,
whose layout and parasitics it reads), with ``TOP_SDC`` naming the ECO constraints. At 0.943 ns we
ran the base only in func at SS, on the base sign-off's parasitics. The
other base figures come from the flat script at 0.980 ns on the layout of
7e3bdcf, and hold, insertion and skew do not depend on the period:

.. csv-table::
   :header: "Figure", "Base", "ECO at 0.943 ns"

   "setup at SS, func", "+4.50 ps (0.943 ns)", "+16.39 ps"
   "setup at SS, shift", "not run at 0.943 ns", "+194.42 ps"
   "hold at FF, func and shift", "+12.8 ps", "+12.82 ps"
   "hold at SS, func", "+40.24 ps (0.943 ns)", "+40.24 ps"
   "insertion, core_clk at SS (FF)", "577.0 ps (361.1 ps)", "577.0 ps (361.1 ps)"
   "skew, core_clk at SS (FF)", "98.6 ps (56.8 ps)", "98.6 ps (56.8 ps)"

The worst flat path is still ``dfr_data[275]`` from the collector. Its
inverter (``_12662_``, INVx2 at RVT) drives 21 fF with a 197 ps slew, and
the top's repair swapped only the output buffer after it, since sizing and
buffering on that edge did not route clean (see below). The next four
``dfr_data`` pins have +25.8 to +28.8 ps. The clock tree is untouched, so
insertion and skew keep their base figures.

Where the paths were
--------------------

Flat timing of the base at 0.943 ns (func, SS, the flat script with the ECO
constraints on the base sign-off runs) passed by +4.50 ps. The worst paths
were the top's own, from the collector's ``dfr_data`` flops to the deframer
pins::

  u_collector.dfr_data[275]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)   22.30 fF  137.6 ps slew
  _12662_/Y (INVx2_ASAP7_75t_R)                               21.23 fF  196.9 ps slew  122.8 ps
  output7953/Y (BUFx6f_ASAP7_75t_L)
  dfr_data[275] (out)                                         4.50 ps slack

19 ``dfr_data`` pins had under 45 ps. Inside each engine 21 ends had under
45 ps, with the same slack flat as alone (+30.65 ps on the decoders'
``out_position`` registers and the scheduler's ``check_unread``). No path
that crosses an engine pin had under 98 ps, so neither level's pin budgets
needed work. The engine's round aims at 45 ps and the top's at 40 ps.

Records
-------

Hold padding. The router's hold repair pads every end that meets hold by a small
margin. On the engine that added 240 hold buffers and resized 67 cells where
no end missed, which would have spent a third of the change budget on
nothing. The rounds repair only the ends that miss the hold margin (8 ps on
the engine, 10 ps on the top), and neither level had one.

Sizes and buffers at the top. The top's first round with swaps, sizes and
buffers added 62 buffers, resized 118 cells, moved 8 of the base's cells and
rerouted 264 nets. The router ended with 51 shorts and spacing faults on the
crowded east edge by the deframer pins, and extraction refused the layout. Moved base cells would also have failed sign-off's frozen
placement. The top's rounds now take threshold swaps alone.

Swaps and the route session. With swaps alone, the incremental global route
still took the wires off the six nets of the swapped cells (among them
``dfr_data[275]``), and the detailed router left one M6 short at the east
edge. A threshold swap keeps every pin shape, so the rounds now swap
thresholds before they open the incremental session, and only the later
sizes and buffers open nets. Both levels then rerouted nothing and ended with
no router marker.

Repair price. Raising the area that 1% of the period is worth from 1.2% to
20% at the top changed nothing (the same three swaps and +15.3 ps), so it
was not kept.

Stream digests. The top's sign-off judges the engine by the digest of its
GDS, and KLayout writes the time into each stream. A rerun of the engine's
round that gave an equal DEF still wrote a new GDS, so the ECO streams are
now written again only when their inputs change in content, as the base's
stages are.

Open
----

* The top's worst flat path (``dfr_data[275]``) keeps +16.39 ps. Its RVT
  inverter is not swapped, and sizes and buffers on the east edge need a
  route that ends clean before they can be kept.
* ``eco/eco.mk`` wires one round a level. A second round needs its own
  ``eco_round`` line with the first round's database as its start, and
  parasitics of that database at SS and FF. The round writes its own
  extraction as one file, which reads 8 to 10 ps worse than sign-off's.
* The top's database keeps the base engine's abstract. The ECO engine's LEF
  differs from it only by the SLVT implant layers that its swaps brought in,
  and sign-off reads the ECO LEF.
* ``make signoff`` now runs the ECO of both levels and signs off both ECO
  configurations. The ECO top's throughput reads 542.9 Gb/s on the bench's
  exact clock, its mutants 26 of 30 after the bench's mirrored-lane change,
  and it ends in SIGNOFF PASS in run clean-2 (``release.rst``).
