..
   ---------------------------------------------------------------------------
   power_grid_r19_r22.rst
   Grids of both levels, bumps and drop estimates
   ---------------------------------------------------------------------------

====================================
Power Grid and Bumps, Runs r19 to r22
====================================

1 Grid
======

Both levels were built at N = 10 by::

   make pdn

The lane carries the kit's M1 and M2 rails, M5 straps of 0.12 um at
1.8 um and M6 straps of 0.288 um at 5.4 um. Its M6 straps are its supply
pins and stop 2 um short of the east edge, where the signal pins stand
on M6. The SRAM supply pins on M4 are joined by the M5 straps over them.

The top adds M7 straps of 0.544 um at 10.8 um, M8 and M9 straps of 1.6 um
at 8 um, vias from M6 to M7 at a cut pitch of 0.078 um and from M8 to M9
at 0.114 um. Each lane gets its M7 from a grid of its own, which lands on
its M6 pins. The whole grid is built with every lane on VDD. The M7 to M9
metal over lanes 2 and 3 then moves to ``VDD_SW``, with a 2 um gap to the
VDD metal around it, and the lanes' VDD pins join ``VDD_SW``. The check
found every shape of VDD, ``VDD_SW`` and VSS connected, and the parser of
the DEF found no shape of one rail over a shape of another on M7 to M9.
No rows remain between the lanes, so the top's cells stand only in the
west column and the east strip.

2 Bumps
=======

``flow/bumps.py`` writes the bump sites, the feed points for the drop
estimate and the ``[power]`` sources for sign-off into
``build/cpr_top/feeds.*``. The sites lie on a 50 um grid with one column
over the east strip and the rows centred on the die. Power and ground
alternate in both directions, and a power site over lane 2 or 3 feeds
``VDD_SW``. Each site is a 16 um pad, fed at points every 4 um along each
M9 strap of its rail under the pad. The sites are counted below.

========= ======= ============
Rail      Sites   Feed points
========= ======= ============
VDD       11      310 in all
VDD_SW    7
VSS       18
========= ======= ============

3 Drop Estimates
================

The estimates read the floorplanned grid at the typical corner and
0.7 V. The cells, which are not placed yet, draw 1.5 W/mm2 over the core
less the macros, spread over the tap cells. Each delay-line SRAM draws
5 mW, each history SRAM 3 mW, and each lane 30.7 mW at its pins, which is
the lane's own estimate. The top draws 151.3 mW in all. The shares of the
supply are 2.0% for the top (14 mV) and 0.4% for a lane (2.8 mV).

The top's first grid had the kit's M5 pitch and rows in every channel
and edge band. The channels between lanes are 4.05 um high, less than
the M8 pitch, and the bands above lane 0 and below lane 3 were 2.97 um,
so their rails met the straps of one rail at most. Their taps read up to
270 mV on VDD and 252 mV on VSS. The rows between the lanes are now cut
in the floorplan, the edge bands are dropped, and the top's M5 straps
stand at 1.8 um as in the lane. The worst drops are listed below.

==================================== ========= ========= =========
Place                                VDD (mV)  VSS (mV)  VDD_SW
==================================== ========= ========= =========
Lane, worst tap (own share 2.8)      2.61      1.59
Top, rows in channels and bands      270       252       10.4
Top, bands dropped                   237       28.0      9.7
Top, channels cut, M5 5.4 um         26.6      52.1      9.7
Top, channels cut, M5 1.8 um (kept)  17.4      19.4      9.7
Top, lane pins                       7.1       6.4       9.7
Top, history SRAM pins               7.1       7.6
==================================== ========= ========= =========

At the pins of the lanes and the SRAMs the mesh keeps within the top's
share. The worst figures of the kept grid are taps in the lower west
column, each of which draws the current of about 10 um of cells. A mesh
of 4 um M8 straps and one of 10 um pitch under the bumps were tried and
did not change these figures (17.5 and 21.3 mV), which points to the
lumped taps rather than to M8 and M9. M8 and M9 therefore keep 1.6 um at
8 um.

4 Top Clock Tree and Placement
==============================

The top was placed and its tree built in run r22 on the grid above. The
tree taps the lanes' clock pins early by their insertion delay, so the
sinks span 184 to 473 ps of latency, and the top's own registers lie
105 ps apart over all corners and edges. The run misses setup by 1,085 ps
after the tree. The worst paths start at the lanes' ``inn_valid`` pins
and cross the die to the east strip, with about 400 ps on each of three
wires::

   u_lane3/inn_valid (cpr_lane)          488.9  212.9
   remap6856/Y (AND2x4_ASAP7_75t_L)      405.7  704.9
   remap6864/Y (AND2x4_ASAP7_75t_SL)     498.4 1257.9
   -1100.3   slack (VIOLATED)

With no rows between the lanes, a net from a lane's west edge to the east
strip has no place for a repeater over its 360 um. Global routing had no
overflow, but hold repair after it found no room for its 4,468 buffers in
the rows and left hold misses (Log Excerpts of the team tools, section 3).

The run was stopped there, and the top was not routed.

5 Open Points
=============

* The channel rows must come back for repeaters, fed by straps of their
  own at the channels' pitch, or the lane-crossing nets must leave the
  lanes through pins at both ends. Neither was tried.
* The drops were estimated with lumped taps and a density figure, not
  with placed cells or the workload's activity. Sign-off's IR check with
  the bump sources has not been run.
* ``build/cpr_top/feeds.toml`` holds the ``[power]`` sources, but
  ``signoff/cpr_top.toml`` does not read it yet.
* The top's setup figures rest on the lane's timing view and the typical
  view of the history SRAM, so they are estimates.
