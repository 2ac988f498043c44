====
Runs
====

One row for each layout run that decided something. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates and the
specification's uncertainty, as the router reports it after scan stitching.
Hold is not judged before the clock tree. Cells are the synthesis count;
utilization is standard cells and macros over the core after placement.

.. csv-table::
   :header: "Run", "Commit", "Level", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold", "Overflow", "DRC", "Cells", "Utilization"
   :widths: 14, 9, 10, 12, 8, 9, 8, 8, 6, 8, 10

   "trial-1", "draft RTL", "fec_engine", "stitch", "-88.2", "-3,846", "not run", "0 (trial route)", "not run", "28,048", "50.8%"
   "trial-1", "draft RTL", "fec_top", "stitch", "-256", "-4,614", "not run", "0 (trial route)", "not run", "11,565", "87.2% (engines included)"
   "trial-2", "06b1e98", "fec_engine", "stitch", "+29.9", "0", "not run", "not run", "not run", "27,144", "51.0%"
   "trial-2", "06b1e98", "fec_top", "stitch", "-11.5", "-11.5", "not run", "not run", "not run", "11,576", "87.2%"
   "trial-3", "0fe6d12", "fec_engine", "stitch", "+44.3", "0", "not run", "not run", "not run", "27,036", "51.0%"
   "trial-3", "0fe6d12", "fec_top", "stitch", "+86.4", "0", "not run", "not run", "not run", "12,220", "87.2%"
   "trial-4", "6f7ec3b", "fec_engine", "stitch", "+53.6", "0", "not run", "not run", "not run", "24,797", "48.4%"
   "trial-4", "6f7ec3b", "fec_top", "stitch", "+49.1", "0", "not run", "not run", "not run", "12,242", "87.2%"
   "route-1", "6f7ec3b", "fec_engine", "whole sign-off", "+59.2", "0", "+12.8", "0", "0", "24,785", "50.0%"
   "route-2", "16e3bf7", "fec_engine", "whole sign-off", "+43.3", "0", "+10.5", "0", "0", "24,785", "50.0%"
   "route-3", "e698a3d", "fec_engine", "SIGNOFF PASS", "+44.6", "0", "+11.4", "0", "0", "24,785", "50.1%"
   "route-4", "ac68600", "fec_engine", "SIGNOFF PASS", "+71.9", "0", "+11.4", "0", "0", "24,785", "52.1%"
   "top-route-1", "a576897", "fec_top", "whole sign-off, FAIL", "+104.2", "0", "+5.1", "0", "0", "12,217", "engines as macros"
   "top-route-2", "354be92", "fec_top", "whole sign-off, FAIL", "+117.2", "0", "+20.0", "0", "0", "12,215", "engines as macros"
   "ir-3", "03597c7", "fec_top", "ir, routing, slack", "+82.4", "0", "+20.4", "0", "not run", "12,215", "engines as macros"
   "ir-4", "a2c5669", "fec_top", "ir, routing, slack", "+81.2", "0", "+19.5", "0", "not run", "12,215", "engines as macros"
   "top-route-3", "a2c5669", "fec_top", "whole sign-off, FAIL", "+81.2", "0", "+19.5", "0", "0", "12,215", "engines as macros"
   "route-5", "7e3bdcf", "fec_engine", "SIGNOFF PASS", "+71.9", "0", "+11.4", "0", "0", "24,785", "52.1%"
   "top-route-4", "7e3bdcf", "fec_top", "whole sign-off, OPEN", "+81.2", "0", "+19.5", "0", "0", "12,215", "engines as macros"
   "top-route-5", "0f43e76", "fec_top", "SIGNOFF PASS", "+81.2", "0", "+19.5", "0", "0", "12,215", "engines as macros"
   "clock-1", "8601ec0", "fec_top", "slack, electrical, clocks, ir, grid", "+23.9", "0", "+21.1", "0", "0", "12,215", "engines as macros"
   "clock-2", "ec3bfa5", "fec_top", "slack, electrical, clocks, ir, grid: FAIL (hold, port skew)", "+47.7", "0", "-13.0", "0", "0", "12,213", "engines as macros"
   "eco-engine-2", "8704e31", "fec_engine", "SIGNOFF PASS at 0.943 ns", "+46.7", "0", "+11.4", "no net rerouted", "0", "24,785", "52.1%"
   "eco-top-1", "8704e31", "fec_top", "whole sign-off at 0.943 ns, stopped in drc", "+44.2", "0", "+19.5", "no net rerouted", "not finished", "12,215", "engines as macros"
   "route-6", "228ead4", "fec_engine", "SIGNOFF PASS (fixed scheduler RTL)", "+65.1", "0", "+12.6", "0", "0", "25,661", "53.2%"
   "top-route-6", "74ff3b2", "fec_top", "whole sign-off, FAIL (mutants 24 of 30)", "+91.0", "0", "+20.0", "0", "0", "12,205", "engines as macros"
   "eco-engine-3", "05ff683", "fec_engine", "whole sign-off at 0.943 ns, FAIL (mutants 25 of 30, stale bench list)", "+46.1", "0", "+12.6", "no net rerouted", "0", "25,661", "53.2%"
   "eco-engine-4", "64b1999", "fec_engine", "SIGNOFF PASS at 0.943 ns", "+46.1", "0", "+12.6", "no net rerouted", "0", "25,661", "53.2%"
   "eco-top-2", "3d7c9ba", "fec_top", "whole sign-off at 0.943 ns: bench and gatesim FAIL (min_reset), drc and mutants unfinished at landing", "passes", "0", "+20.0", "no net rerouted", "not finished", "12,205", "engines as macros"
   "clean-1", "791fee2", "fec_engine", "SIGNOFF PASS at 0.980 and 0.943 ns, layouts equal to route-6's", "+65.1", "0", "+12.6", "0", "0", "25,661", "53.2%"
   "clean-1", "791fee2", "fec_top", "ECO top: all passed but drc, which was stopped; bench and gatesim failed only on stale pending rows, base top stopped", "passes", "0", "+20.0", "0", "not finished", "12,205", "engines as macros"
   "clean-2", "e0381bc", "fec_engine", "SIGNOFF PASS at 0.980 ns and, ECO, at 0.943 ns (+46.1 ps setup)", "+65.1", "0", "+12.6", "0", "0", "25,661", "53.2%"
   "clean-2", "e0381bc", "fec_top", "SIGNOFF PASS at 0.980 ns and, ECO, at 0.943 ns (+71.8 ps setup)", "+91.0", "0", "+20.0", "0", "0", "12,205", "engines as macros"
   "clock-3", "d97947e", "fec_top", "clock tree, equal to clean-2's byte for byte; stopped in detailed route", "+33.8 (router, after the tree)", "0", "+25.0 (router)", "not run", "not run", "12,205", "engines as macros"
   "clean-3", "d97947e", "fec_engine", "SIGNOFF PASS at 0.980 and 0.943 ns, release runs SIGNOFF PASS on both, layouts equal to clean-2's", "+65.1", "0", "+12.6", "0", "0", "25,661", "53.2%"
   "clean-3", "d97947e", "fec_top", "both revisions: layouts equal to clean-2's; sign-offs stopped by a full disk; release runs SIGNOFF PASS on both (the second, after the emptied record file was restored)", "+91.0", "0", "+20.0", "0", "0", "12,205", "engines as macros"
   "gate-1", "d31fa7b (rule sinks)", "fec_top", "detailed route: FAIL, 2 router shorts on M6 at the east edge, extraction refused; gate at the median of its registers, 107 ps spread of the top's flops at global route", "+79.4 (router, global route)", "0", "+25.0 (router)", "539 tracks on 346 edges", "2", "12,213", "engines as macros"
   "gate-2", "d31fa7b (rule tap)", "fec_top", "to GDS and views; flat (flow extraction) 509.5 ps, 50.5 ps at SS, 329.6 ps, 39.6 ps at FF", "+70.6 (router, final)", "0", "+18.1 (router)", "495 tracks on 316 edges", "0", "12,213", "engines as macros"
   "gate-3", "9de1a76", "fec_top", "to GDS and views in the worktree with make fec_top-stitch THREADS=8, make fec_top-final THREADS=4; DEF and netlist equal to gate-2's byte for byte; hand-off set per corner and mode written", "+70.6 (router, final)", "0", "+18.1 (router)", "495 tracks on 316 edges", "0", "12,213", "engines as macros"
   "lane-1", "f44d8f3", "fec_engine", "to GDS: utilization script FAIL (55.02%) on the first version of the lane-packed issue; 54.60% with the sums through clock gates", "+31.9 (router, final)", "0", "+12.6 (router)", "0", "0", "27,015", "55.0%"
   "lane-2", "f44d8f3", "fec_engine", "to GDS and the ECO round: 53.98%; ECO at a 45 ps margin resized 2,253 cells, at 25 ps 95", "+26.9 (router, final)", "0", "+13.5 (router)", "0", "0", "26,072", "53.98%"
   "clean-4", "68dbdb5", "fec_engine", "make signoff: SIGNOFF PASS at 0.980 ns (+35.7 ps) and at 0.943 ns (+26.3 ps)", "+35.7", "0", "+10.5", "0", "0", "26,060", "53.98%"
   "clean-4", "68dbdb5", "fec_top", "make signoff: top layout FAIL, extraction refused 4 faults left by the post-route ECO's reroute at the deframer pins (RCX-0577); every later top step failed on the missing layout", "+71.1 (router, route)", "0", "+21.2 (router)", "0", "2 shorts, 2 end-of-line", "12,205", "engines as macros"
   "top-eco-1", "3abb325", "fec_top", "to GDS: the post-route ECO swaps the two slew drivers to LVT in place, no reroute, extraction clean", "+71.1 (router, final)", "0", "+21.2 (router)", "0", "0", "12,205", "engines as macros"
   "clean-5", "861a173", "fec_engine", "make signoff, 16 of 16 steps: SIGNOFF PASS at 0.980 ns and 0.943 ns (+26.3 ps); release runs SIGNOFF PASS on both", "+35.7", "0", "+10.5", "0", "0", "26,060", "53.98%"
   "clean-5", "861a173", "fec_top", "make signoff: SIGNOFF OPEN on mutants alone in both revisions (24 of 30); with the bench of 300e5c7, release runs on f26e118 SIGNOFF PASS on both (26 of 30)", "+113.7", "0", "+16.9", "0", "0", "12,215", "engines as macros"
   "pre-1", "e29c2b5", "fec_top", "whole sign-off in both revisions (no record): every check passed but record, which compares with release 1.1's figures; mutants 26 of 30", "+93.6", "0", "+17.4", "0", "0", "12,208", "engines as macros"
   "clean-6", "3f40c9b", "fec_top", "make signoff: top route left 1 marker after 13 rounds, extraction refused (RCX-0577); engines passed", "+63.9 (router, global route)", "0", "+18.4 (router)", "0", "1", "12,263", "engines as macros"
   "clean-6", "b8082e0", "fec_engine", "make signoff, 16 of 16 steps: SIGNOFF PASS at 0.980 ns and 0.943 ns (+26.3 ps), layouts reused from the first start; release runs SIGNOFF PASS on both", "+35.7", "0", "+10.5", "0", "0", "26,060", "53.98%"
   "clean-6", "b8082e0", "fec_top", "make signoff: third router call closed the route; SIGNOFF PASS in both revisions (ECO +71.5 ps), mutants 26 of 30; release runs SIGNOFF PASS on both", "+108.5", "0", "+17.1", "0", "0", "12,263", "engines as macros"

Records
-------

* `First synthesis and the decoder count <first_synthesis.rst>`_
* `Placed timing of the trial netlist <trial_placement.rst>`_
* `First routed engine <engine_route.rst>`_
* `First routed top and the 52% outline <top_route.rst>`_
* `Final top grid, slew ECO and full sign-off <top_final.rst>`_
* `Top clock insertion and skew margin <top_clock.rst>`_
* `ECO rounds at 1.06 GHz <eco_rounds.rst>`_
* `Scheduler fixes and the base laid out again <closure.rst>`_
* `Bench fixes and sign-off of both revisions from one build <release.rst>`_
* `Release 1.0: the clock gate's place and run clean-3 <release_1_0.rst>`_
* `Decodes per codeword in release 1.1 <decode_count.rst>`_
* `Release 1.1: runs clean-4 and clean-5 <release_1_1.rst>`_
* `Release 1.2: register file across a core reset, clean-6 <regfile_reset.rst>`_

Slack of the route runs is sign-off's, extracted, at SS for setup and FF for
hold. Trial runs are the router's own figures after placement. The eco runs
are timed at the ECO period of 0.943 ns, the others at 0.980 ns.
