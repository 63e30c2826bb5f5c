..
   ---------------------------------------------------------------------------
   flat_timing_r55.rst
   Flat timing of run r55: the setup miss inside lane 0
   ---------------------------------------------------------------------------

=====================================
Flat Timing of Run r55, Lane 0 Setup
=====================================

1 Failing Lines
===============

``make flat-timing`` on the release layouts of run r55 (commit 63c310e)
passed 10 of its 12 sessions. At the slow corner, in func and in half, it
read the lines below (``build/flat_timing/summary.tsv``)::

   mode corner setup_wns_ps setup_tns_ps setup_failing_ends lane_setup_wns_ps
   func slow   -20.1        -28.1        5                  -20.1
   half slow   -20.1        -24.1        3                  -20.1

Every failing end lay inside lane 0's phase unit. The worst path runs from
``u_lane0/u_phase.g_base[2].g_sum[4].g_stored.stored$_DFF_P_`` to
``u_lane0/u_phase.quadrant[8][0]$_DFF_P_``. The lane's own sign-off passes
setup with +25.6 ps (run r55l). The record of release 1.0 put the miss
down to 22.4 ps of skew in the lane's tree left after the common-path
credit, with the cause not found. That reading was wrong, as section 2
shows.

2 Diagnosis
===========

The same path was reported with ``-format full_clock_expanded`` twice in
the router's timer, on the same layouts and at the slow corner: once in
the flat session of ``flow/flat_timing.tcl``, and once on the lane alone
from its routed database, its SPEF and its func constraints. The figures
are listed below.

=============================== ============ ============ ===========
Figure                          Lane alone   Flat top     Difference
=============================== ============ ============ ===========
Launch clock arrival            274.6 ps     435.9 ps
Capture clock arrival           228.9 ps     371.4 ps
Launch after capture            45.7 ps      64.5 ps
Common-path credit              23.3 ps      42.1 ps
Skew left after the credit      22.4 ps      22.4 ps      0
Data path, clock pin to D       745.7 ps     803.0 ps     +57.3 ps
Slack                           +37.2 ps     -20.1 ps     -57.3 ps
=============================== ============ ============ ===========

The clock trees gave the same skew in both sessions. The flat session
delays the data path by 57.3 ps, with the same loads and the same input
slews at every stage. Ten of its 16 cells were slower in the flat
session, eight of them by 3.5 to 13.9 ps, among them ``_069992_``
(AO32x1, 62.8 ps against 72.2 ps), ``remap16948`` (MAJx2, 31.2 ps against
45.1 ps) and ``_082829_`` (AO331x2, 79.8 ps against 87.8 ps). The other
six, the launch register among them, were equal to 0.1 ps.

``report_dcalc`` of these arcs gave the same table values in both
sessions, and a further line, the delay of inputs that switch together.
The router's timer adds that delay by default, and sign-off's static
timing has no such term. On ``remap16948``'s falling arc it was 13.24 ps
in the flat session, and none was printed for that gate in the lane alone.
On ``_069992_`` it was 9.28 ps in the flat session and 0.35 ps in the lane
alone (``tools/log_excerpts.rst``, section 5). The path report's 45.1 ps
for ``remap16948`` is the arc's 29.75 ps and the 13.24 ps at the late
derate of 1.05.

Timed again with each input alone, the flat session gave the results
below.

=============================== ====================== ====================
Reading                         Inputs switch together Each input alone
=============================== ====================== ====================
Worst path, flat top            -20.1 ps               +38.1 ps
Whole design, flat top          -20.1 ps               +2.7 ps
Worst path, lane alone          +37.2 ps               +38.1 ps
Whole lane alone                +25.5 ps               +25.6 ps
=============================== ====================== ====================

With every derate of the flat session set to 1.0, the joint delay still
took 55.4 ps off the path (+26.9 ps against +82.3 ps), so the derates of
the top's tree do not cause it. Why the timer finds inputs switching
together in the flat run and not in the lane alone was not traced further.

OpenROAD's static timer, which sign-off runs, timed the same flat top for
the func mode at the slow corner as a cross-check. It read setup +2.5 ps
on the whole design, +25.6 ps inside the lanes and hold +8.4 ps. Its
hierarchical link left 1,834 nets of the top and 811 of each lane
without parasitics, all of them at the lanes' ports, so its figures at
the boundary are not exact. Inside the lanes they equal the lane's
sign-off, and for the whole design the top's sign-off (+25.6 ps and
+2.5 ps). The cross-check took 654 s and is not part of the flow.

3 Fix
=====

Flat timing judges timing as sign-off times it. ``flow/flat_timing.tcl``
now runs the timing hook after the constraints, as every other timing
session of the flow does, and the hook ``inputs_alone``
(``tools/pnr_hooks.tcl``), which times each input of a gate alone. After
its reports it reads the design once more with the joint delay
(``inputs_joint``), and writes those figures beside the verdict
(``setup_wns_joint_ps`` and the columns after it). The summary prints them
and does not judge them. The row ``flat_timing:setup/*/slow`` left
``signoff/pending``.

4 Figures After
===============

``make flat-timing`` on the layouts of run r55, with the scripts of commit
c098d0c, passed all 12 sessions.

====== ====== ======== ======== ======== ======== ================ ================
Mode   Corner Setup    Lanes'   Hold     Lanes'   Setup, inputs    Failing ends,
              slack    setup    slack    hold     together         inputs together
====== ====== ======== ======== ======== ======== ================ ================
func   slow   +2.7     +25.6    +28.3    +28.3    -20.1            5
func   fast   +129.4   +376.7   +5.7     +10.2    +129.4           0
half   slow   +2.7     +25.6    +28.3    +28.3    -20.1            3
half   fast   +129.4   +376.7   +5.7     +10.2    +129.4           0
shift  slow   +3761.7  +8338.6  +28.3    +28.3    +3761.7          0
shift  fast   +4387.4  +8649.6  +5.7     +10.2    +4387.4          0
====== ====== ======== ======== ======== ======== ================ ================

All figures are in ps. Flat timing now agrees with sign-off at both
levels: setup +2.7 ps against the top's +2.5 ps, +25.6 ps inside the lanes
against the lane's +25.6 ps, and hold +5.7 ps against the top's +5.7 ps.
The lanes' hold reads +10.2 ps flat against +8.9 ps in the lane's
sign-off. A chip team whose timer gives inputs that switch together a
delay of their own will read -20.1 ps at these ends, which the README
lists as a weakness.
