..
   ---------------------------------------------------------------------------
   route_lane_r17_r20.rst
   First routed lanes, SRAM channel and lane grid
   ---------------------------------------------------------------------------

===============================
Lane Routing, Runs r17 to r20
===============================

1 Run
=====

The lane was taken from synthesis to a routed database, GDS and its
abstract by::

   make build/cpr_lane/ir_estimate.done build/cpr_lane/final.gds build/cpr_lane/abstract.done

Runs r17 and r18 were made at N = 8 with ``fakeram7_64x256``, runs r19
and r20 at N = 10 with the generated ``fakeram7_64x320``. Timing is at
the slow corner for setup and at both corners for hold, with the clock
tree propagated, 5% OCV, 25 ps setup and 8 ps hold uncertainty. Wires are
estimated from global routes in r17 and extracted after detailed routing
in r18 and r20. Run r17 stopped after detailed routing, so its timing
was not recorded. The delay-line SRAM has a typical view only, so every
figure on its paths is an estimate.

2 Cause and Fix
===============

Run r17 kept the SRAM channel of 30 um. Global routing overflowed at the
west SRAM, with up to 162% of the tracks in use near (224.6, 4.6) um,
and the router left 2,080 violations after six rounds, 1,271 of them M6
shorts between x = 210 um and 250 um. The router's own messages stand in
the Log Excerpts of the team tools, section 3.

The SRAM blocks M1 to M4, so M6 is the only horizontal layer over it. The
delay line's FIFO did not fit the 30 um channel, and about half of its
cells were placed west of the west SRAM. Its input and output then
crossed the SRAM beside the shared write data, about 770 nets against
some 600 free M6 tracks. Run r18 widens the channel to 60 um, which holds
the FIFO beside both SRAMs. The lane keeps its width, since the channel
is part of the core that the utilization sets. Global routing then left
two gcell edges over their adjusted capacity, and the router finished
clean.

The lane grid of run r19 first read 5.3 mV on VDD and 8.6 mV on VSS in
the drop estimate, against the lane's share of 0.4% (2.8 mV at 0.7 V).
The worst points were the end caps beside the SRAMs, where the rails end.
The estimate now spreads the cell power over the tap cells and leaves the
end caps without load, and the M5 straps stand at 1.8 um instead of the
kit's 5.4 um. Halving the M6 pitch as well gave 2.4 mV, but M6 carries
every net over the SRAMs, so it keeps the kit's pitch.

The figures of the runs are compared below. Overflow counts the gcell
edges over their adjusted capacity after the last reroute (in r20 all of
them with free tracks left), and violations are the detailed router's
count.

===================== ========= ========= =========
Figure                r17       r18       r20
===================== ========= ========= =========
N                     8         8         10
SRAM channel (um)     30        60        60
Core width (um)       311.850   311.850   360.180
Overflow (edges)      6         2         7
Router violations     2,080     0         0
WNS func (ps)                   28.7      -165.4
TNS func (ps)                   0.0       -87,455
Hold (ps)                       9.7       7.6
Cells                           44,617    55,651
Cell area (um2)                 6,238     7,801
Utilization (%)                 64.1      64.8
SLVT share (%)                  13.1      16.4
===================== ========= ========= =========

The drop estimates of the lane grid at N = 10 are listed below, at
30.7 mW (20.7 mW of cells at 1.5 W/mm2 over the core less the SRAMs, and
5 mW for each SRAM, the 4 mW of a 64 x 256 scaled by width).

========================= =========== ===========
Grid                      VDD (mV)    VSS (mV)
========================= =========== ===========
M5 5.4 um, end caps fed   5.30        8.58
M5 5.4 um                 4.35        2.63
M5 2.7 um                 2.98        1.77
M5 2.7 um, M6 2.7 um      2.38        1.37
M5 1.8 um (kept)          2.61        1.59
========================= =========== ===========

3 Clock Tree and Hold
=====================

The tree of run r20 has a latency of 275 to 283 ps at the slow corner,
with 7.6 ps of skew between its leaves and 33 ps of slew at the
registers. Both SRAM clock pins hang on leaf nets of the register tree.
Hold repair with a margin of 10 ps added 880 buffers after the tree and
281 after global routing, and the routed lane meets hold by 7.6 ps. Shift
mode meets setup with 5,974 ps.

4 Open Points
=============

* At N = 10 the lane misses setup by 165 ps. The paths are bound by logic
  (35 cells from ``in_drift`` to ``u_phase.angle[7]``, 26 from
  ``u_phase.sine`` to ``u_derot.derotated_i``), and synthesis already
  reported the clock missed by 363 ps. The fix lies in the RTL.
* The hold margin of 10 ps shrinks to 7.6 ps by routing. The 4 to 6 ps
  that flat timing loses inside a block are not yet left in hand.
* The drop estimate places the cells' current on the tap cells, since the
  cells are not placed at this stage. The lane was not analysed with its
  placed cells or with the workload's activity.
* The ASAP7 kit has no metal fill rules, so fill consists of decap and
  filler cells only. The kit has no antenna rules, and the check found
  nothing.
* The lane's GDS leaves the SRAMs as empty cells, since neither SRAM view
  has a layout.
