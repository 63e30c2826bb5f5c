..
   ---------------------------------------------------------------------------
   release_1_1.rst
   Sign-off runs of release 1.1
   ---------------------------------------------------------------------------

================================
Release 1.1 Sign-off, Run r65
================================

1 Changes
=========

Release 1.1 changes four things against release 1.0 (commit 63c310e,
layouts of run r55), each entered in ``doc/design_review.rst`` with its
failing case.

* R4-1: the supply bumps stand at the specified 50 um pitch, interleaved
  per rail, with ``VDD_SW`` sites over lanes 2 and 3 only. The drop
  estimate now runs in the analyzer that sign-off runs and agrees with it
  within 2% (``runs/power_grid_50um.rst``), and the top's M7 over the
  lanes and its M8 and M9 straps were sized again from it. The floorplan
  check holds the pitch and the rail of each site.
* R4-2 and R4-4: the output stage takes its reset from a register of its
  own in the east strip, released one cycle after the core reset and
  bypassed in test mode, so that no reset net crosses the die to its
  registers. The delay line's read slot starts one step further on (at
  -11), an assertion holds it 12 behind the write slot, and
  ``drain_busy`` stays on the synchronizer's own reset.
* R4-3: the die is sized at 63% of the routed cells and SRAMs of every
  level (goal 100,650 um2), and the growth goes to the lanes, which are
  synthesized at 62% of their cores and stand at 67.2% after routing.
* The top's ``clk`` scan chains stay within the west column or the east
  strip, and the east strip's three chains take scan pins at the east end
  of the south edge (``runs/scan_regions_r60s_r62s.rst``).

The first whole sign-off of the top on these changes (run r64) failed one
item: a clock pin of the input stage read 60.012 ps of slew at the
typical corner against 60 ps. The two clock leaves that the history
SRAMs' clock pins join after the tree stood out (67 ps at the slow corner
in the flow's extraction, 83 ps in sign-off's), while no other clock pin
read over 32 ps at the typical corner. The repair on the routed database
now gives the buffers of such leaves the SLVT cell of the same size
(``CLOCK_SINK_SLEW`` in ``flow/cpr_top.cfg``), which keeps their places and
wires. Run r65 is r64 with that change.

2 Runs
======

The lane was laid out with eight threads (run r60l) and signed off with
``signoff run signoff/cpr_lane.toml -j 8 --record`` (run r63l). The top of
run r65 was laid out with eight threads in a scratch clone and signed off
there with ``--record``. That run passed every check but ``levels``, whose
lane GDS had been merged again when the repair script changed and so
differed from the one that run r63l judged in its header dates. The power
check then counted each lane at 0 W, so its power and drop figures were
not kept. A clean clone at eight threads rebuilds the same DEF and
netlists at both levels.

The release run took a clean clone of commit aad8171 with an empty
``build/`` and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: both
levels laid out, the whole sign-off of each, lane first, with its figures
written to ``runs/signoff.csv``, and then the project's own checks.
Commit f88379d adds those figures and nothing else, and is the
release. ``signoff run --release`` then ran at both levels on the same
layouts, lane first, with that file in place.

3 Before and After
==================

The figures of release 1.1 are set against those of release 1.0 below,
from the sign-off runs of each release (r55l and r55 against r65l and
r65) and the project's own checks of the same layouts.

============================== ================== ========================== ==========================
Figure                         Limit              Release 1.0 (r55)          Release 1.1 (r65)
============================== ================== ========================== ==========================
Die                                               431.46 x 220.32 um         454.788 x 220.32 um
Die area                       at most 100,650    95,059 um2                 100,199 um2
Outline                        about 2:1          1.96:1                     2.06:1
Die utilization                58 to 68%          66.7%                      63.5%
Lane utilization, own core     58 to 68%          71.1%                      67.2%
Top utilization, own core                         52.1%                      50.9%
Bump pitch                     50 um              30 um                      50 um
Drop, top, VDD                 2.1% (2.0% at r55) 1.52%                      1.31%
Drop, top, VDD_SW              2.1% (2.0% at r55) 1.58%                      1.96%
Drop, top, VSS                 2.1% (2.0% at r55) 1.81%                      1.48%
Drop, lane                     0.3% (0.4% at r55) 0.22%                      0.22%
Drop summed at 1.25x, worst    3%                 2.53% (VSS)                2.72% (VDD_SW)
Power, lane                                       35.8 mW                    35.7 mW
Power, whole design                               177.4 mW                   177.1 mW
Setup, lane, slow corner       0                  +25.6 ps                   +32.9 ps
Setup, top, slow corner        0                  +2.5 ps                    +5.8 ps
Worst setup class, top                            core reset synchronizer    ``eq_data`` into the west
                                                  to the output stage        column's input registers
Hold, lane, fast corner        0                  +8.9 ps                    +11.1 ps
Hold, top, fast corner         0                  +5.7 ps                    +10.7 ps
Clock-pin slew, top, typical   60 ps                                         54.9 ps
Cells synthesized, lane                           56,674                     56,674
Cells synthesized, top                            42,623                     42,643
Cell area routed, lane                            9,122 um2                  9,198 um2
Cell area routed, top                             9,748 um2                  9,547 um2
============================== ================== ========================== ==========================

4 Worst Setup Paths by Region
=============================

``make path-regions`` counts the 100 worst setup ends of the top at the
slow corner by the regions of their start and end, from the flow's final
report on the layout that sign-off reads. On run r65 it reads, in func
and half alike::

   Start                  End                     Ends  Worst ps
   west column port       west column              100       3.9
   100 worst ends, 3.9 to 8.0 ps
   PASS no start or end matching ^scan_out u_core_reset_sync among the 100 worst ends

No scan output and no register of the core reset synchronizer starts or
ends one of them. The output stage's reset register is timed by recovery
and removal from the synchronizer, with +139.5 ps of recovery slack at
the slow corner. On the layouts of run r55 the same count found
``u_core_reset_sync.release_stages[1]`` at the start of two of the 100
worst ends (+2.5 and +5.2 ps in the flow's report), and the check fails
there, as it must. In run r58 the scan outputs of the east strip's chains
were the worst ends (-127.0 ps).

5 Own Checks
============

The project's own checks of ``make signoff`` gave the results below on
the layouts of run r65.

====================== ==============================================
Check                  Result
====================== ==============================================
Equivalence            both levels, synthesized and routed, proved
Isolation              770 lane outputs, each straight into its clamp
Power intent           both strategies agree with the netlist
Four-state runs        isolation, control and rail-fault runs pass
Scan shift             8 lane and 41 top chains flush, each top chain
                       within one region
Flat timing            12 of 12 sessions pass
Worst ends by region   no scan output or core reset synchronizer among
                       the 100 worst ends, in func and half
Floorplan check        lane 7 of 7, top 15 of 15, nothing listed
====================== ==============================================

6 Flat Timing With Inputs Switching Together
============================================

At release 1.0 the router's timer, with its delay for inputs that switch
together, read -20.1 ps at 5 ends inside lane 0, where the same paths
read +37.2 ps in the lane alone. On the layouts of run r65 that reading is
+11.2 ps inside the lanes, against +35.0 ps with each input alone,
so it is no longer negative, and the arrival windows of the gates' inputs
were not compared. The reading stays a listed weakness in the README.

7 Verdicts
==========

The verdict line of each run is listed below. The lock check is not
applicable in a clone, which has no locked set beside it.

=============================== ===================================================================================
Run                             Verdict
=============================== ===================================================================================
``make signoff``, ``cpr_lane``  SIGNOFF PASS cpr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
                                levels, goals, faults, record
``make signoff``, ``cpr_top``   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                                faults, record
``--release``, ``cpr_lane``     SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                                levels, goals, faults
``--release``, ``cpr_top``      SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
=============================== ===================================================================================

``make signoff`` took 68 minutes with eight threads, and its own checks
passed as listed in section 5. The record check of the release runs found
every figure equal to ``runs/signoff.csv`` (18 items at the lane, 19 at the top). The lane's release
run started before the file was committed, when its lane rows already
equalled those of the commit. ``signoff lock`` in the working copy gave
LOCK PASS. From a clean clone of commit aad8171 with an empty ``HOME``,
``make ci`` passed 22 of 22 steps in 25 minutes.

8 Not Run and Weaknesses
========================

* The lock check is not applicable in a clone, which has no locked set
  beside it. ``signoff lock`` in the working copy gave LOCK PASS.
* The top's setup margin at sign-off is +5.8 ps, on the ``eq_data``
  inputs into the west column's input registers.
* ``drain_busy`` released a cycle late (R4-4) is caught by an assertion
  in the RTL only, since no run of the locked testbench resets the core
  during a power-down sequence.
* The delay-line SRAM and the history SRAM have typical views only, so
  the figures that touch them are estimates.
