..
   ---------------------------------------------------------------------------
   release_1_0.rst
   Sign-off run of release 1.0
   ---------------------------------------------------------------------------

==============================
Release 1.0 Sign-off, Run rel2
==============================

1 Run
=====

The release was signed off in a clean clone of the tree with an empty
``build/``. ``make signoff THREADS=8`` started there on commit 6f93621: it
built both levels and ran the lane's sign-off, which failed its record
check alone, because the figures recorded in ``runs/signoff.csv`` were
those of the lane before the ring detector. The lane was signed off again
with ``--record`` on the same layout. The top was then brought in the same
clone to commit 73fd962, f5f4145 and 27f00af by three layout fixes (the
SRAM clock leaves, the test_mode tree, the M7 width and bump pitch), each
followed by ``make gds abstract``, which left the lane's layout unchanged,
DEF for DEF. The top's final sign-off ran with ``--record`` on the layout
of commit 27f00af (run r54). The project's own checks of ``make signoff``
ran on the layouts of r53 and again on r54, as listed in section 3.

2 Verdicts
==========

The verdict line of each level is listed below. The top's electrical
check found 35 pins of the ``scan_en`` tree over the slew limit::

   fail slew/func/SS: 35 pins over; worst u_ekf_state.newest_phase[20]$_SDFFE_PP0P_/SE 0.3405 ns (at most 0.32)

The earlier top runs of the same clone failed on the test_mode tree's
slew (r52) and on the M7 width rule (r53), and passed the electrical
check on r53.

=========== ========= ======================================================
Level       Commit    Verdict
=========== ========= ======================================================
cpr_lane    6f93621   SIGNOFF PASS cpr_lane: 26 passed (run with --record)
cpr_top     27f00af   SIGNOFF FAIL cpr_top: 27 passed; failed: electrical
=========== ========= ======================================================

The figures of each target are listed below, from the runs' reports.

================================ ================== ==================== ====================
Figure                           Limit              cpr_lane             cpr_top
================================ ================== ==================== ====================
Setup slack, slow corner         0                  +19.8 ps             +3.6 ps
Hold slack, fast corner          0                  +10.0 ps             +10.4 ps
Port registers' clock spread     42.6 ps            15.3 ps              15.5 ps
Power at the workload                               35.8 mW              177.5 mW
Static drop                      0.4% / 2.0%        0.22%                1.52% VDD, 1.58% VDD_SW, 1.81% VSS
Mutants, all                     85%                27 of 30             26 of 30
Mutants, control                 70%                15 of 20             20 of 20
Coverage, lines and branches     90%                100%, 100%           97.9%, 97.1%
Throughput                       40 per cycle       40                   40
Loop latency                     16 cycles          15                   15
Die area                         95,300 um2                              95,059 um2
Synthesized cells                                   56,674               42,623
================================ ================== ==================== ====================

3 Own Checks
============

The project's own checks of ``make signoff`` gave the results below.

====================== ========== ==============================================
Check                  Layout     Result
====================== ========== ==============================================
Equivalence            r53        both levels, synthesized and routed, proved
Isolation              r53        770 lane outputs, each straight into its clamp
Power intent           r53        both strategies agree with the netlist
Four-state runs        r53        isolation, control and rail-fault runs pass
Scan shift             r53        every chain of both levels flushes
Floorplan check        r53        pass, with the lane's own core listed (71.3%)
Flat timing            r53        -11.6 ps at the slow corner in func and half,
                                  inside lane 0, listed; the other 10 pass
All of the above     r54        the same results; flat timing -11.6 ps at 6
                                  and 4 ends, listed
====================== ========== ==============================================

4 Not Run
=========

``signoff run --release`` was not run at either level, so the release bars
are unchecked. The top is not signed off, so release 1.0 is not made.
``make handoff`` wrote its 36 views, 9 marked as estimates, from the
layouts of r54 in the same clone (run rel2-27f00af), and ``make
integration-tables`` refreshed the integration notes' tables from them.
