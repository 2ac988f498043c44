==================================
Placed timing of the trial netlist
==================================

Both levels were placed on their floorplans at 0.980 ns and timed at SS with
scan flops, clock gates, 5% derates and 30 ps of setup uncertainty, ideal
clocks, after scan stitching and repair. The target for the trial netlist is
a WNS no worse than -49 ps (5% of the period) at both levels.

First placement
---------------

The engine missed by 88 ps on 62 endpoints. Every one was an ``out_data``
pin register reached from the ``core_rst_n`` pin through the output enable
logic::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: out_data_q[..] (rising edge-triggered flip-flop clocked by core_clk)
  slack (VIOLATED)   -88.2

The port budget gives the reset pin half the period, and the engine used the
pin directly for ``out_valid``, ``out_sob``, the stat outputs and the input
valid register. The fix registers ``core_rst_n`` once at the pin and resets
everything from that register. All engines still leave reset in the same
cycle, one cycle after the top's own core logic.

A second path went from the syndrome RAM's read data through the scheduler's
lane select into the decoder's first-stage tables (-60 ps in synthesis at
0.943 ns). The decoder gained an input register, so ``DECODER_STAGES`` went
from 3 to 4, and the throttle and result FIFO depth follow from it.

The top missed by 256 ps on 16 endpoints, all in the register file's core
side::

  Startpoint: u_regfile_core.uncorrectable_hold[78]
  Endpoint: u_regfile_core.uncorrectable_over[1]
  slack (VIOLATED)   -256.48

The 32-bit threshold compares ran in the snapshot's copy cycle. They now
compare by 16-bit halves over two cycles before the acknowledge. This also
mended a functional fault: the old compare could use thresholds newer than
the snapshot's copy cycle.

Results
-------

.. csv-table::
   :header: "Level", "Commit", "WNS (ps)", "TNS (ps)", "Failing endpoints", "Worst endpoint"

   "fec_engine", "draft RTL", "-88.2", "-3,846", "62", "``out_data`` from ``core_rst_n``"
   "fec_engine", "0fe6d12", "+44.3", "0", "0", "decoder stage 3 ``out_position_1``"
   "fec_top", "draft RTL", "-256", "-4,614", "16", "``uncorrectable_over`` compare"
   "fec_top", "0fe6d12", "+86.4", "0", "0", "``corrected_count`` saturating add"

The engine's trial route showed no overflow, with the tightest spot at 117%
by the pin corner of syndrome bank 5. The top's was 123% in the spine near
x = 461 um, with 1.2% of the die over 100%. Hold was not judged, since it is
repaired after the clock tree. Commit 06b1e98 (before the fixes, rerun with
the same flow) already gave +29.9 ps on the engine and -11.5 ps on the top,
because the first run's RTL was an earlier draft.
