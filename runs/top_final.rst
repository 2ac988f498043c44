=========================================
Final top grid, slew ECO and full sign-off
=========================================

The top went from the 10 um mesh of run ir-3 to a 6 um mesh, was rebuilt with
every level from a clean checkout by ``make signoff``, and took an ECO stage
for slew. The last whole run of the top is on the final bench.

Mesh at 6 um
------------

The 10 um mesh left the VSS drop at 2.54% against the top's 2.5%. M8 and M9
carry no signals, so we made the mesh as dense as their spacing rule allows
(1 um between the rails) and judged it with sign-off's ir, routing and slack
checks alone (run ir-4, commit a2c5669)::

  PASS  ir  2 of 2 items passed
        drop/VDD: 1.5667 % (at most 2.5), 11 mV at u_engine_3 (183.324, 59.4)
        drop/VSS: 1.8227 % (at most 2.5), 12.8 mV at u_engine_4 (299.34, 181.436)

The router left no marker, and setup and hold read +81.2 ps and +19.5 ps.
The VSS row left ``signoff/pending``. Each engine's current still enters the
grid at one node, and the register files count at their placeholder power
plus the budget, so these drops stay estimates.

Slew in the collector
---------------------

The first whole run on the new mesh (top-route-3, a2c5669) failed electrical
and record::

  FAIL  electrical  11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_collector.dfr_data[27]$_DFF_P_/D 0.3716 ns (at most 0.32)

The router's own report showed the same pins after global-route repair,
because hold buffers and sizing there come after ``repair_design``, and the
wires near the deframer pins detour. A second ``repair_design`` before
detailed routing cleared them at global route but left a router short, so it
was not kept. Instead the top gained an ECO stage on the routed database. It
sizes each driver over the limit up one drive strength at a time on the
extracted wires, then a fresh session legalizes only those cells, reroutes
their nets and fills again:

.. csv-table::
   :header: "Figure", "Before the ECO", "After the ECO (7e3bdcf)"

   "pins over 320 ps at SS", "8 (worst 371.6 ps)", "0 (worst 288.6 ps)"
   "cells resized, nets rerouted", "", "5, 12"
   "router markers", "0", "0"
   "setup at SS, hold at FF (sign-off)", "+81.2 ps, +19.5 ps", "+81.2 ps, +19.5 ps"

The record check failed too, since the top's figures had moved from those
recorded at top-route-2. ``make signoff`` now records each whole run.

Full sign-off from a clean checkout
-----------------------------------

``make signoff`` ran once on commit 7e3bdcf from a fresh clone with an empty
build folder (15 cores, 47 GB). It passed all eight steps in 64.5 minutes:

.. csv-table::
   :header: "Step", "Wall time", "Peak memory"

   "engine layout to GDS and views", "1:11", "1.0 GB"
   "engine sign-off, whole", "7:52", "4.0 GB"
   "top layout to GDS and views, with the ECO", "12:33", "2.0 GB"
   "bump sources check", "0:01", "0.0 GB"
   "top sign-off, whole", "36:43", "11.4 GB"
   "scan shift, 36 chains on both routed netlists", "5:01", "2.6 GB"
   "four-state check", "0:01", "0.1 GB"
   "target scripts", "1:08", "1.4 GB"

The engine passed (run route-5, the same figures as route-4). The top ended
``SIGNOFF OPEN`` on its mutant bar alone, 25 of 30 against 26 (run
top-route-4)::

  SIGNOFF OPEN fec_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits are not at hand.

Final bench
-----------

The counters run then gained decoding-enable bursts, which catch the mutant
that stops ``slot_unread`` from seeing late flips (commit f08b338). The top's
function checks on that bench (run function-final) caught 26 of 30 and 16 of
20, and the mutant row left ``signoff/pending``. A whole run of the top on
that bench and the layout of 7e3bdcf (top-route-5, commit 0f43e76) followed,
after the engine's run of the same build, and recorded its figures::

  PASS  mutants      2 of 2 items passed
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +81.2 ps and hold at FF +19.5 ps at the top's own level, with
the engines' views. The survivors of the all draw are two busy marks of one
syndrome queue entry (5 and 22), bank 7 read during issue (20) and a lost
reset of one engine's read_valid (25). The enable bursts killed the busy
marks in a hand-mutated copy of the RTL but not in sign-off's mutant
netlist, whose start state differs, and we have not found why.

Target scripts
--------------

The flat timing and target scripts ran in ``make signoff`` on the layout of
7e3bdcf:

.. csv-table::
   :header: "Target", "Limit", "Measured"

   "flat setup at SS, hold at FF (func)", ">= 0", "+41.5 ps, +12.8 ps"
   "flat setup at SS, hold at FF (shift)", ">= 0", "+231.4 ps, +12.8 ps"
   "insertion delay, core_clk at SS (FF)", "<= 595 ps", "577.0 ps (361.1 ps)"
   "skew, core_clk at SS (FF)", "<= 100 ps", "98.6 ps (56.8 ps)"
   "SLVT share, engine and top", "<= 25%", "0%, 0%"
   "engine utilization", "52%", "52.08%"
   "channels and margins", "<= 12 um", "6.048 um channels, 11.88 um spine, margins 3.78 to 11.66 um"
   "die aspect", "1.98 to 2.02", "2.00"
   "latency", "<= 540 cycles", "518 cycles"
   "static drop, engine plus top (VDD, VSS)", "<= 3%", "2.03%, 2.29%"
   "instances on paths failing at 0.943 ns", "<= 3%", "0 at both levels"

Insertion and skew now sit close to their limits, against 480.3 ps and
38.6 ps on the layout of top-route-2. The top's own flops spread from 497.8
to 577.0 ps at SS. The latest are the register file's counter holds
(``u_regfile_core``), whose leaf tree below tap 1 has four levels and arrives
75 ps after the distributor's flops, and the engines' flops lie between
478.4 and 510.0 ps. We have not traced why that tree grew since top-route-2.
Setup and hold pass with the spread, and the spread is the first thing to
win back before the ECO revision.
