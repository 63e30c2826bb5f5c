..
   ---------------------------------------------------------------------------
   closure_r40_r54.rst
   Outline, grid and timing closure after RTL freeze
   ---------------------------------------------------------------------------

==================================================
Closure After RTL Freeze, Runs r40 to r54
==================================================

1 Runs
======

Run r40 rebuilt the layouts of runs r34 and r37 from commit 9ca7a53 and
read them with sign-off's power, drop and slack checks alone. Runs r41 to
r44 laid out the new outline, r45 signed off the lane and r46 read the
top's slack, clocks, electrical limits, power, drop and goals on r44's
layouts. Runs r48 to r54 laid out the design with the ring detector. Each
run is ``make gds abstract`` with eight threads, and sign-off runs use four.
The table of all runs is ``runs/runs.csv``.

2 Flow Against Sign-off Timing (r40)
====================================

On the routed top of run r37 the flow's report read -4.8 ps at
``u_combiner.scaled_phase[15]`` where sign-off passed with +1.2 ps, and
sign-off read +3.6 ps at that end. The flow's SPEF came from the layout
tool's own extractor. Its net capacitance was 13.6% above sign-off's (the
median over 74,985 nets) and its resistance 2% below. With sign-off's
SPEF read into the flow's timing session, the end read +1.1 ps.

The flow's final parasitics are now extracted from the final DEF with
OpenROAD's extractor, the kit's rules and the kit's via resistances, which
on r37 gives sign-off's SPEF byte for byte. What remains is the layout
tool's delay of some arcs, for example an AND5x1 that it timed at 75.7 ps
where OpenSTA gives 68.9 ps at the same 44.9 ps slew and 1.11 fF load.
That leaves the flow a few ps pessimistic, and the repair on the routed
database aims 5 ps over the bar.

======================================== =========== ============
End, run r37                             Flow        Sign-off
======================================== =========== ============
``u_combiner.scaled_phase[15]``, before  -4.8 ps     +3.6 ps
same, flow with sign-off's SPEF          +1.1 ps     +3.6 ps
``u_out_stage.main_lanes[3]``            -1.5 ps     +4.2 ps
======================================== =========== ============

3 Outline (r41 to r44)
======================

The delay-line SRAM became 41.58 x 46.80 um, and the lane 192 rows high,
so that four lanes give about 2:1. Four faults came up on the way.

* r41, lane: the 18 rows over the SRAMs filled with cells, and the strip
  over the east SRAM overflowed (14 at global routing, 11,985 violations in
  the sixth detailed-routing pass, when the run was stopped). The rows over
  the SRAMs now stay free for the output wires, and the lane routes clean.
* r41, top: with a 12 um east strip the global router overflowed by 335,
  and detailed routing left shorts on M6 and M7 and V6 cuts at the lanes'
  east edges. Separately, 4,158 V7 spacing faults came from the repeater
  channels, where a stub extended into a lane-grid strap got a second via
  on top of the strap's own. The strip is now at least 20 um, and a stub
  that meets an existing via takes none.
* r42: 670 east pins of lanes 0 and 2 had no access point. The top's M6
  tracks run every 0.064 um, which meets the 2.16 um lane grid only every
  8.64 um, and those lanes stood on odd multiples of 4.32 um. The east pins
  moved to M4, whose tracks meet every lane, with the east SRAM one halo
  in from the edge.
* r43: both levels routed with no violation, but the top read -7.6 ps at
  11 ends of the combiner's scaling stage (logic 557 ps of the path, clock
  skew -13.6 ps). Run r44 lets the repair on the routed database swap Vt,
  which gave +6.2 ps with the SLVT share at 8.1%.

4 Drop With the Lanes' Power (r45 to r47)
=========================================

The lane's whole sign-off on r44 (run r45) passed: 34.75 mW at the
workload and 0.22% drop. In r46 the top's power check counted each lane at
that figure, and the drop failed::

   fail drop/VDD: 2.3769 % (at most 2), 16.6 mV at u_lane0 (67.886, 194.295)
   fail drop/VDD_SW: 2.5889 % (at most 2), 18.1 mV at u_lane3 (67.886, 25.815)
   fail drop/VSS: 2.8226 % (at most 2), 19.8 mV at u_lane3 (115.808, 21.28)

The largest currents, up to 7.5 mA, ran in single M8 segments at the
lanes' west ends. Sign-off takes 0.401 ohm per square for M7 to M9, while
the floorplan estimate had taken about 0.34 ohm per square for M8 and M9
and 30.7 mW per lane. With the estimate set to sign-off's figures, the
grid was tried at the floorplan (run r47, no layout).

==================================== ========= ========= =========
Grid, estimated drop (mV)            VDD       VDD_SW    VSS
==================================== ========= ========= =========
r44 grid, 50 um bumps                12.1      10.7      10.9
bumps at 40 um                       10.0      7.0       8.6
and M7 1.088 um wide                 9.4       6.4       7.8
and M8, M9 1.8 um wide (kept)        8.8       5.7       7.3
==================================== ========= ========= =========

Halving the pitch of M7 or of M8 and M9, or M8 and M9 at their widest
2.0 um, left parts of the switched rail unfed in the estimate, so none of
them was kept. The estimate still reads lower than sign-off, by a factor
of 1.4 to 1.8 on the r44 grid, so sign-off's own drop check of the final
layouts decides.

5 Ring Detector and Final Outline (r48, r49)
============================================

The ring detector added 8.5% to the lane's cells after the scan swap
(7,615 to 8,262 um2). At 65% of its core the lane made the die 96,927 um2
(r48), over the 95,300 um2 goal. The lane is now placed at 66% and the
top's column and strip at 58%.

========================= ================== ==================
Figure                    r44                r49
========================= ================== ==================
Die                       432.0 x 220.3 um   431.5 x 220.3 um
Die area                  95,178 um2         95,059 um2
Lane                      352.4 x 51.8 um    355.2 x 51.8 um
Lane, own core routed     67.9%              71.7%
Die, routed cells         63.2%              67.4%
Setup, flow, lane / top   +22.4 / +6.2 ps    +25.3 / +4.8 ps
Hold, flow, lane / top    +12.8 / +8.1 ps    +11.6 / +8.2 ps
========================= ================== ==================

6 Electrical Limits and Bumps (r50, r51)
========================================

The first release run (rel1, commit a01c92f) failed the lane's electrical
check on the layout of r49, which r45 had passed on r44, and was stopped
there::

   fail slew/func/SS: 30 pins over; worst rebuffer3651/A 0.3496 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The 30 pins hang on one BUFx2 with 44 fF of load, where the layout tool's
repair had read no fault, and repair on the routed database had put an
AND2 and an inverter on ``rst_n`` beside its buffer. The nets from the
ports to their buffers are now kept from repair, and the last repair aims
25% under the slew limit. The lane of r51 passes sign-off's electrical and
slack checks, and so does the top's electrical check.

Run r50 read the lane's power on r49 at 36.0 mW. The top's drop check of
r50 passed at 31.3 mW, because the lane's run of r50 was partial and the
lanes were counted at 0 W, so it decided nothing. The bumps moved from 40
to 35 um for r51, which brought the estimated VSS drop from 7.3 to 6.7 mV
and VDD_SW from 5.7 to 3.6 mV, with VDD near 9 mV in both.

========================= ================== ==================
Figure                    r49                r51
========================= ================== ==================
Setup, flow, lane / top   +25.3 / +4.8 ps    +19.7 / +3.0 ps
Hold, flow, lane / top    +11.6 / +8.2 ps    +10.0 / +7.3 ps
Lane, own core routed     71.7%              71.3%
Die, routed cells         67.4%              66.6%
Bump sites VDD/SW/VSS     19 / 9 / 27        24 / 15 / 39
========================= ================== ==================

7 SRAM Clocks (r52)
===================

A clean-clone CI run on r51 failed two steps. Equivalence of the routed
top found a difference at ``u_history.u_state_log.u_macro.clk``: the clock
tree step hangs each SRAM clock pin on the nearest leaf net after the
tree is built, and with the new outline the nearest leaf of the history
SRAMs belonged to ``ring_clk``. Each pin now joins the nearest leaf of the
tree that starts at the net it left. The floorplan check called chain 7
of the top unstitched, because repair had put a CKINVDCx20 on the chain's
path from ``scan_in[7]`` and the check followed BUF, HB and INV cells
only, while the scan shift through the same chain passed. The check now
follows CKINV cells as well.

============================= ============================ ====================
Figure                        r51                          r52
============================= ============================ ====================
History SRAM clock            leaf of ``ring_clk``         leaf of ``clk``
Routed top against the RTL    not equivalent               proved equal
Setup, hold, top (flow)       +3.0 ps, +7.3 ps             +4.3 ps, +10.3 ps
============================= ============================ ====================

The lane's layout of r52 is that of r51, DEF for DEF.

8 Test Mode Tree, M7 Width and Bumps (r53, r54)
===============================================

The top's sign-off of r52 found 14 pins at 0.39 ns against 0.32 ns
behind the INVx1 that inverts ``test_mode`` for the reset synchronizers'
selects. The flow's timing held ``test_mode`` by case analysis and saw no
slew there. ``test_mode`` is now left free in the flow's timing, as
``scan_en`` was, and the top of r53 passed sign-off's electrical check.

The top's sign-off of r53 then passed every check but DRC, which found
the 1.088 um M7 straps over the 0.64 um that M7.W.2 allows::

   fail rule/M7.W.2: 169 of 'Max. horizontal width of M7 : 640nm' at (14.14, 108.90) in cpr_top

Its drop, with each lane counted at its own run's power, was 1.66% on
VDD, 1.81% on VDD_SW and 1.85% on VSS. M7 went to 0.64 um and the bumps
to a 30 um pitch for r54, from the estimates below (run r54, no layout).

================================ ========= ========= =========
Grid, estimated drop (mV)        VDD       VDD_SW    VSS
================================ ========= ========= =========
M7 1.088 um, 35 um bumps (r53)   9.0       3.6       6.7
M7 0.64 um, 35 um bumps          9.5       3.9       7.3
M7 0.64 um, 30 um bumps (r54)    9.1       3.4       5.5
================================ ========= ========= =========

The power intent check also failed on r53, because its walk back from a
clamp enable stopped after 12 gates, in the repaired ``test_mode`` tree.
The walk now goes 64 gates deep.

9 Free Ports After the Second Reading (r54, r55)
================================================

The top's sign-off of r54 found 35 pins of the ``scan_en`` tree at
0.34 ns against 0.32 ns, where the flow read 11 ps at the same pins. The
flow's timing frees ``scan_en`` and ``test_mode`` from their case
analysis when it first reads a mode's SDC, but reads the SDC again once
the clock tree stands, which set the case analysis once more, so every
repair after the tree saw those trees as constant. The ports are now
freed after both readings. Both levels of r55 pass sign-off, the lane at
+25.6 ps setup and +8.9 ps hold and the top at +2.5 ps and +5.7 ps; flat
timing of the top reads -20.1 ps inside lane 0 (listed).

10 Not Run
=========

The estimates of sections 4 and 6 were not repeated with the lanes'
final power of run r51. Flat timing, equivalence, the four-state and scan
runs of these layouts are part of the sign-off run recorded in the README.
