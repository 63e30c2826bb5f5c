..
   ---------------------------------------------------------------------------
   lane_utilization_r55_r58.rst
   The lane's own utilization against the die's area goal, runs r55 to r58
   ---------------------------------------------------------------------------

======================================================
Lane Utilization Against the Die Goal, Runs r55 to r58
======================================================

1 Failing Line
==============

The floorplan check of the release layouts (run r55) reads::

   FAIL (pending)     floorplan/cpr_lane/utilization           71.1% of its own core (9172 um2 of cells, 3892 um2 of SRAM, target 58 to 68%)
   INFO               floorplan/cpr_top/own_utilization        52.1% of its own core (9748 um2 of cells, 1404 um2 of SRAM)
   PASS               floorplan/cpr_top/die_utilization        66.7% of the core with 4 lanes counted by their cells (target 58 to 68%)

The die is 431.46 x 220.32 um, 95,059 um2 against the goal of at most
95,300 um2. The lane strip is 355.266 x 51.84 um.

2 Area Budget
=============

The top's routed cells of run r55 were summed by where they stand, from
``build/cpr_top/final.def`` and the cells' LEF sizes (fill, decap and tap
cells left out).

================= ========= ========== ========== ========== ======
Part              Width     Area       Cells      SRAMs      Full
================= ========= ========== ========== ========== ======
West column       56.16 um  12,373 um2 7,482 um2  1,404 um2  71.8%
East strip        20.034 um 4,414 um2  2,053 um2             46.5%
Three channels    4.32 um   4,604 um2  75 um2                1.6%
================= ========= ========== ========== ========== ======

A lane at 68% needs 19,212 um2 of core for its 13,064 um2 of cells and
SRAMs, about 800 um2 more than it has, so 3,200 um2 for the four lanes.
The die can grow by 241 um2 before it meets the goal. The rest has to
come from the top's own core. The west column is fuller than any lane.
The channels hold the repeater rows of the 53 nets that cross the lanes,
and the one between lanes 1 and 2 also the 2.0 um gap between the two
rails' metal. The east strip is 20 um wide because at 12 um the router
left shorts at the lanes' east edges (run r41).

3 Attempts
==========

3.1 Run r55: the lane takes the growth
--------------------------------------

The ring detector (review finding R3-1) added 8.5% to each lane after
the die goal had been set. The lane kept its 192 rows at 66% of its core
after synthesis, and grew to 71.1% after routing, while the die stayed at
95,059 um2. Every sign-off check of both levels passes on this layout.

3.2 Run r56l: slack spent for area
----------------------------------

The lane passes setup with +25.6 ps at sign-off. The lane alone was laid
out again with the placement and setup repair giving the slack beyond the
target to area and power (the router's option, through a hook). Its cells
fell from 9,122 to 8,965 um2 (1.7%), its utilization in the flow's report
from 70.9% to 70.1%, and setup from +25.5 to +16.4 ps. That is a fifth of
the way to 68%, so the change was not kept.

3.3 Runs r57 and r58: the top's own core given to the lanes
-----------------------------------------------------------

The channels between lanes 0 and 1 and between lanes 2 and 3 were
narrowed from 4.32 to 2.16 um, the one between lanes 1 and 2 kept at
4.32 um for the rail gap, the east strip narrowed from 20 to 14 um, the
lane's core taken at 63.5% after synthesis, and the slack spent for area
as in run r56l. Both levels were laid out from synthesis with six threads
(runs r57l and r57).

================================= ================ ===================
Figure                            Run r55          Runs r57l and r57
================================= ================ ===================
Die                               431.46 x 220.32  440.748 x 216.00
Die area                          95,059 um2       95,202 um2
Outline                           1.96:1           2.04:1
Lane strip                        355.266 um long  369.252 um long
Lane cells after routing          9,122 um2        8,943 um2
Lane utilization (flow's report)  70.9%            67.3%
Lane setup, flow                  +25.5 ps         +17.6 ps
Top setup, flow                   +2.5 ps          +7.0 ps
Router violations, top            0                60
================================= ================ ===================

The 60 violations were M8 spacing faults of ``VDD``, one every 8 um along
the west edge of the switched lanes' area. The lanes now began 1.3 um
further east, so that an M7 strap of ``VDD`` at x = 56.0 um fell into the
gap west of the switched area instead of over a lane. The grid kept that
strap's vias onto M8, whose straps are cut at the gap, and each via's M8
pad stood 0.224 um from the cut end of its strap.

The grid script was changed for run r58 to drop a via onto M8 or M9 that
reaches into the gap from outside the switched area, and the top was laid
out again from the grid on, with eight threads. The router left no
violation, but setup failed by 127.0 ps at 566 ends (TNS -10,727.5 ps):
+2.6 ps after the clock tree, -162.0 ps after global routing. The worst
paths cross the die: from the output stage in the east strip to the scan
outputs on the south edge of the west column (17 buffers over 646 um of
wire, the east strip's registers clocked 80 ps after the port reference),
and from the core reset synchronizer to the output stage. These crossings
were already the top's critical paths in run r55 (+2.5 ps at sign-off).
Longer lanes lengthen each of them by about 14 um, and with the result
turning on the thread count (+7.0 ps with six, -127.0 ps with eight) the
layout would not repeat in CI, which lays out with four.

The via change was not kept either: a strap of ``VDD`` whose middle lies
in the gap stays whole on ``VDD``, and the change would also drop the vias
that join it.

4 Result
========

Three attempts missed the lane's band of 58 to 68% within the die goal:
r55 (71.1%), r56l (70.1%), and r57 and r58 (67.3%, whose top did not
close). The row ``floorplan/cpr_lane/utilization`` stays in
``signoff/pending`` with the figure of run r55. Both levels keep the
layouts of run r55. Meeting both the die goal and the lane's band would
take a larger die goal (63% of the present cells and SRAMs of every level
needs about 100,600 um2), or the crossing paths of the top moved off the
lanes' length, which is an RTL change.
