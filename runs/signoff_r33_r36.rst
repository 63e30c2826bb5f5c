..
   ---------------------------------------------------------------------------
   signoff_r33_r36.rst
   Present layouts of both levels and their sign-off
   ---------------------------------------------------------------------------

=====================================
Layouts and Sign-off, Runs r33 to r36
=====================================

1 Run
=====

Both levels were rebuilt from synthesis by ``make gds abstract final`` on
the tree committed as 095b704, whose layout files equal those of 6e8a3b2,
and signed off whole by::

   signoff run signoff/cpr_lane.toml -j 4 --record
   signoff run signoff/cpr_top.toml -j 4 --record

Run r33 is the top's layout and r34 the lane's, r35 the lane's sign-off
and r36 the top's. The flow changes since runs r31 and r32 leave
``scan_en`` free in the flow's timing, buffer the top's ports before its
clamps are kept, and keep nets across the lanes on M6.

2 Results
=========

The flow's own reports and the sign-off runs are compared below.

=================== =================== =================== =================
Figure              Lane, flow (r34)    Lane, sign-off      Top, flow (r33)
                                        (r35)
=================== =================== =================== =================
setup WNS           +18.5 ps            +26.1 ps            -7.2 ps, 363 ends
hold WNS            +14.6 ps            +14.6 ps            +11.7 ps
pins over limits    0 in repair         0                   21 in repair
placed WNS          +28.2 ps                                +29.5 ps
=================== =================== =================== =================

The lane's run passed 23 checks. Its electrical check failed only on the
open-items row of the earlier slew fault, which has since gone, and its
power, drop and control-mutant checks stay open as listed.

The top's run found more than the flow's report::

   setup/func/SS  -0.017036 ns  eq_data[340] to u_in_stage.west_data[340]
                  834 of 21969 endpoints miss
   hold/func/FF   -0.073432 ns  dm_ready to u_out_stage.dm_valid
                  1733 of 21964 endpoints miss
   slew/func/SS   50 pins over; worst _078952_/A 1.107 ns (at most 0.32)

3 Cause and Fix
===============

Sign-off counts each port budget from the mean arrival of the clock tree
at the top's registers, while the flow's repair counted it from the ideal
clock, so the input paths lost their margin and the hold repair of
``dm_ready`` paths never saw the fast-corner misses. The slew faults lie on
nets across the lanes, which no repeater can break in the channels. Both
need the flow to time its ports as sign-off does, and the crossing nets to
be driven by larger cells or given wider wires; neither was run here.

4 Not Checked
=============

The top's run passed 24 checks, among them DRC, LVS, power (34.9 mW),
drop at the bump sites, mutants, coverage and the gate-level runs. Its
port registers are clocked over a spread of 92 ps against 42.6 ps, and its
reset crossing check fails in the half mode for a cause not found yet.
