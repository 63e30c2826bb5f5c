..
   ---------------------------------------------------------------------------
   release_1_0.rst
   Sign-off runs of release 1.0
   ---------------------------------------------------------------------------

================================
Release 1.0 Sign-off, Run r55
================================

1 Runs
======

The release layouts (run r55) were built and signed off in a clean clone
of commit da07285 with an empty ``build/``, with the change to
``flow/common.tcl`` of commit 63c310e applied, so that every build input was
that commit's. ``make gds abstract THREADS=8`` built both levels, then
``signoff run signoff/cpr_lane.toml -j 8 --record`` and
``signoff run signoff/cpr_top.toml -j 8 --record`` ran, lane first, and
the project's own checks of ``make signoff`` ran on the same layouts.

Two earlier attempts, run rel1 and rel2, did not sign off. Run rel1
(commit a01c92f) stopped when the lane's electrical check failed (port
buffer and slew, run r49). In run rel2 (commit 6f93621, brought to 27f00af
in the same clone) the lane passed, and the top failed in turn on the
test_mode tree's slew (r52), on the M7 width rule (r53) and on the
scan_en tree's slew (r54). The slew misses had one cause: the flow's
timing read the SDC a second time once the clock tree stood, which set
the case analysis on ``scan_en`` and ``test_mode`` again, so the repair
never saw the slew of their trees. The second read now frees them too
(``runs/closure_r40_r54.rst`` has the other faults).

2 Verdicts
==========

The verdict line of each level is listed below.

=========== ==================================================================
Level       Verdict
=========== ==================================================================
cpr_lane    SIGNOFF PASS cpr_lane: 26 passed
cpr_top     SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
=========== ==================================================================

The figures of each target are listed below, from the runs' reports.

================================ ================== ============== ====================
Figure                           Limit              cpr_lane       cpr_top
================================ ================== ============== ====================
Setup slack, slow corner         0                  +25.6 ps       +2.5 ps
Hold slack, fast corner          0                  +8.9 ps        +5.7 ps
Port registers' clock spread     42.6 ps            16.5 ps        29.6 ps
Power at the workload                               35.8 mW        177.4 mW
Static drop, VDD                 0.4% / 2.0%        0.22%          1.52%
Static drop, VDD_SW              2.0%                              1.58%
Static drop, VSS                 0.4% / 2.0%        0.22%          1.81%
Mutants, all                     85%                27 of 30       26 of 30
Mutants, control                 70%                15 of 20       20 of 20
Coverage, lines and branches     90%                100%, 100%     97.9% and 97.1%
Throughput                       40 per cycle       40             40
Loop latency                     16 cycles          15             15
Die area                         95,300 um2                        95,059 um2
Synthesized cells                                   56,674         42,623
================================ ================== ============== ====================

3 Own Checks
============

The project's own checks of ``make signoff`` on the layouts of r55 gave
the results below.

====================== ==============================================
Check                  Result
====================== ==============================================
Equivalence            both levels, synthesized and routed, proved
Isolation              770 lane outputs, each straight into its clamp
Power intent           both strategies agree with the netlist
Four-state runs        isolation, control and rail-fault runs pass
Scan shift             every chain of both levels flushes
Floorplan check        pass, with the lane's own core listed (71.1%)
Flat timing            10 of 12 sessions pass; -20.1 ps at the slow
                       corner in func and half inside lane 0, listed
====================== ==============================================

``make handoff`` wrote 36 views, 9 of them marked as estimates, from the
same layouts (run r55), and ``make integration-tables`` refreshed the
integration notes' tables from them.

4 Not Run
=========

``signoff run --release`` was not run at either level, so the release bars
are unchecked. CI last ran from a clean clone on commit da07285 (20 of 20
steps), before the change to ``flow/common.tcl``.

5 Release Bars
==============

The flat-timing miss of section 3 came from the router timer's delay for
inputs that switch together, which sign-off does not give, and not from
the lanes' clock tree (``runs/flat_timing_r55.rst``). Commit c098d0c has
flat timing time each input alone and table the joint reading. Its flow
settings changed by one hook, so both levels were laid out again in a
clean clone of it with eight threads: the DEF, the netlists and the lane's
views equal those of r55, and the GDS shapes too (only the header dates of
the GDS and SPEF files differ).

On those layouts ``signoff run signoff/cpr_lane.toml -j 8 --release`` and
``signoff run signoff/cpr_top.toml -j 8 --release`` ran, lane first:

=========== ==================================================================
Level       Verdict
=========== ==================================================================
cpr_lane    SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
cpr_top     SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
=========== ==================================================================

The record check, which a release run adds, found every figure equal to
``runs/signoff.csv`` (18 items at the lane, 19 at the top). The lock check
is not applicable in the clone, which has no locked set beside it;
``signoff lock`` in the working copy gave LOCK PASS (0 of 2 locked files
missing or changed). The own checks of ``make
signoff`` that followed passed, flat timing in 12 of 12 sessions, and the
floorplan check but for the lane's utilization, which stays listed after
three attempts (``runs/lane_utilization_r55_r58.rst``).
