..
   ---------------------------------------------------------------------------
   power_grid_50um.rst
   Top grid at a 50 um bump pitch
   ---------------------------------------------------------------------------

====================================================
Power Grid at a 50 um Bump Pitch, Runs r60g and r61g
====================================================

1 Cause
=======

The specification sets the supply bumps at a 50 um pitch, and release 1.0
was laid out with bumps at 30 um, because the flow's drop estimate read
1.4 to 1.8 times lower than sign-off and the grid could not be sized from
it (run r47). The bumps are back at 50 um, and the top's grid was sized
again from an estimate that now agrees with sign-off. Run r60g is the
estimate on the new outline (die 454.356 x 220.32 um, lanes 378.162 um
long), with no layout. Run r61g lays out the top with the chosen grid and
reads sign-off's power and drop checks on it, with four threads.

2 What the Estimate Left Out
============================

Sign-off's drop analysis takes a lane's current in at the middle and the
west end of each of its M6 supply pins, where the abstract has one shape
along the lane and one stub at its west edge. The router's own analysis,
which ran the estimate, spreads the same current along the pins. Run on
the routed top of release 1.0 with sign-off's own powers, resistances and
feed points, it read a third to a half of sign-off's drop, so the gap lay
in the analysis and not in the grid. The estimate now runs in the analyzer
that sign-off runs, on the grid's DEF.

The inputs were checked one by one against sign-off's logs and reports
of run r55. The resistances of M1 to M9 and of the vias already matched
(the flow's 0.400 ohm per square on M8 and M9 against sign-off's 0.401),
and the feed points were the same. The lanes drew 34.7 mW in the estimate
against 35.8 mW, and the history SRAMs 3 mW against 6.3 mW, since
sign-off adds the limits' 3 mW to each SRAM's own 3.3 mW. The top's cells
drew 30 mW spread over every tap, the repeater channels included, against
21.5 mW at sign-off, which the channels hold almost none of. The estimate
now takes 1.4 W/mm2 over the rows outside the channels, and sign-off's
figures for the SRAMs and lanes.

The calibration below reads the layouts of run r55, the estimate on the
floorplanned grid and sign-off on the routed top.

================================================ ======= ======= =======
Drop of run r55 (mV)                             VDD     VDD_SW  VSS
================================================ ======= ======= =======
Estimate of release 1.0                          9.07    3.44    5.51
Router's analysis, sign-off's inputs, routed top 5.34    3.56    4.93
Sign-off's analyzer, estimate's former inputs    10.3    10.7    12.3
Sign-off's analyzer, sign-off's inputs (kept)    10.7    11.0    12.7
Sign-off                                         10.65   11.05   12.64
================================================ ======= ======= =======

The kept estimate reads 1.52%, 1.58% and 1.82% where sign-off read
1.52%, 1.58% and 1.81%.

The switched rail that came out unfed in run r47 was not seen again. The
router's analysis did read 289 mV on ``VDD`` with M8 and M9 at 2.0 um,
at the taps of the repeater channel between lanes 0 and 1. With those
straps no ``VDD`` strap on M8 reaches into the channel, and the grid
builder leaves the channel's ``VDD`` rows without M7 (PDN-0178). A pitch
of half 8 um is refused by the grid builder at the former 2.2 um spacing
(PDN-0175).

3 Grid
======

At 50 um the release grid read well over 2.1% (first row below). The
nearest M7 strap stood 2.3 um from the lanes' pin middles, where half of
a lane's current comes in, and the M6 pin between carried it. Setting the
resistance of one layer a hundred times lower then showed M8 and M9 as the
largest shares, since a lane's current runs along M8 to the nearest bump
of its rail, up to 50 um away. The steps are given below (run
r60g, estimate, lanes at 35.8 mW).

================================================== ======= ======= =======
Grid at 50 um, estimated drop (mV)                 VDD     VDD_SW  VSS
================================================== ======= ======= =======
Release grid, four rows of bumps                   22.1    22.4    24.9
Lane M7 on the pins' middles, every 11.0086 um     19.5    16.7    20.3
and five rows of bumps                             10.9    18.8    16.7
and M8, M9 1.8 um every 5.6 um                     9.7     14.0    11.5
the same in four rows                              15.1    12.3    14.1
M8 0.48 um every 1.16 um instead (not kept)        8.7     12.8    9.6
Lane M7 every 5.5043 um, M8, M9 every 5.6 um       9.4     13.3    10.9
Kept: M8 offset 0.24 um, M9 1.1 um, gap cleared    10.0    13.2    10.5
================================================== ======= ======= =======

The lane grid's M7 stands from 0.45 um into each lane every 5.5043 um, so
that the 34th ``VDD`` strap lies 0.45 um west of the pins' middle and its
``VSS`` strap 0.45 um east, and the first strap of each rail lies within
1.4 um of the pins' west stubs. M7 stays at its widest legal 0.64 um.

M8 and M9 keep 1.8 um straps at the kit's 1.0 um spacing of wide metal,
one strap of each rail every 5.6 um, which is 1.43 times the metal of the
8 um pitch. Narrow M8 straps of 0.48 um at 0.1 um spacing read 1.2 mV less
on ``VDD_SW``, but dropped 211 vias at the gap and were not kept.

Four rows leave the top and bottom 27 um of the west column 80 um from a
``VDD`` bump, where five rows fit the die with 16 um pads. The middle row
then stands over the gap between the rails, and the floorplan check found
its ``VDD`` pads over lane 2, so the power sites of that row over the lanes
stay empty. Five rows give 13 ``VDD``, 7 ``VDD_SW`` and 22 ``VSS`` sites.

The M8 offset of 1.0 um left the top ``VDD_SW`` strap of lane 2 reaching
0.76 um into the gap, with its vias, and the grid step now cuts any strap
that reaches into the gap out of the switched area and drops its vias
there. At an M8 offset of 0.24 um that strap lies inside the area, and at
an M9 offset of 1.1 um the west ``VDD_SW`` strap clears the gap by 0.04 um,
so one via is dropped in all. A DEF scan of the kept grid found no M7 to
M9 via pad of either rail in the gap. At that M8 pitch both rails have a
strap over each repeater channel. Where a rail has none, the grid step now
runs M7 from its channel strap on M6 to its next M8 strap north, and at an
M8 offset of 1.0 um this added 21 straps of ``VDD`` to each channel. With
2 mW drawn in the channels, 14 times the channels' power at sign-off in
run r55, the kept grid read 8.7 mV there.

4 Layout and Sign-off (r61g)
============================

The top was laid out from the floorplan on with the kept grid and the lane of
run r60l. The router left no violation, in detailed routing and in the
repair after it, and a scan of the final DEF found no overlap of ``VDD``
and ``VDD_SW`` on M7 to M9 and no via pad in the gap. The floorplan check
passed all 14 items, the bump lines among them::

   PASS    floorplan/cpr_top/bump_pitch      9 columns and 5 rows, steps of 50.000 to 50.000 um (exactly 50)
   PASS    floorplan/cpr_top/bump_interleave 22 ground and 20 power sites alternating
   PASS    floorplan/cpr_top/bump_rails      13 VDD, 7 VDD_SW, 22 VSS, 16 um pads

The lane of run r60l has no passing sign-off run of its own yet, so
sign-off counted each lane at 0 W. Its power and drop checks were run
twice, as given and with each lane set to 35.834 mW, its power of run
r55, through a configuration in the build folder that adds
``macro_mw.cpr_lane`` to the top's. The second run reads::

   drop/VDD pass 1.4376 % (at most 2.1), 10.1 mV at u_lane1 (65.038, 138.135)
   drop/VDD_SW pass 1.8894 % (at most 2.1), 13.2 mV at u_lane2 (65.038, 81.975)
   drop/VSS pass 1.4686 % (at most 2.1), 10.3 mV at u_lane3 (117.466, 21.28)

The estimate of the same grid is compared with sign-off below.

======================================= ======= ======= =======
Drop of run r61g (mV)                   VDD     VDD_SW  VSS
======================================= ======= ======= =======
Estimate, lanes at 35.8 mW              10.0    13.2    10.5
Sign-off, lanes at 35.8 mW              10.1    13.2    10.3
Estimate, lanes at 0 W                  7.7     0       6.5
Sign-off, lanes at 0 W                  5.47    0       5.55
======================================= ======= ======= =======

With the lanes counted, the estimate lies within 2% of sign-off on every
rail. The top's own power was 34.3 mW at sign-off against 30.8 mW in the
estimate, and the drop of the top alone reads up to 41% high in the
estimate, because each tap draws the current of 25 um of cells at one
point. The largest current in one segment was 6.9 mA, on ``VDD_SW``.
The top's flow timing after routing was +2.0 ps setup and +9.9 ps hold.

Two earlier layouts were not signed off. The first, at an M8 offset of
1.0 um, was stopped when the channel and gap faults of section 3 came up.
The second left 35 M7 shorts of ``VDD`` and ``VDD_SW`` in the channel
between lanes 2 and 3, where the changed via rule had moved vias onto M8
to ``VDD_SW`` while their M7 stayed on ``VDD``. Vias onto M8 off the lanes
are dropped again, as in release 1.0.

5 Not Checked
=============

* The lanes of run r60l were not signed off, and the top's drop with each
  lane at its own power of that run is not known. The ``VDD_SW`` margin
  of 1.5 mV covers about 11% more lane power.
* No whole sign-off of the top was run on r61g: DRC, LVS, slack and the
  other checks are open, and so is the M8 and M9 spacing at the kit's
  deck.
* The lane's own estimate now runs in the same analyzer and reads 0.49%
  on ``VDD`` and 0.26% on ``VSS`` on the lane of run r60l, against 0.22% at
  sign-off in run r55. It was not calibrated.
* The integration tables of the hand-off still list the bump sites of
  run r55 until they are generated from this layout.
