..
   ---------------------------------------------------------------------------
   signoff_r37_r39.rst
   Repeater channels, reset select and sign-off of both levels
   ---------------------------------------------------------------------------

======================================================
Repeater Channels and Sign-off, Runs r37 to r39
======================================================

1 Runs
======

Run r37 is the top's layout from ``make gds abstract final`` with the
repeater channels, the kit-cell reset select and the timing hook. It was
built twice from the same tree and gave the same DEF and netlist bit for
bit. The lane's layout is the one of run r34, rebuilt bit for bit by the
same make call. Runs q1 and q2 were partial sign-offs of the top
(``--only slack,electrical,clocks,crossings``), q1 on a layout between, q2
on r37. Runs mut1 and mut2 drew the lane's mutants alone. Run r38 is the
lane's whole sign-off and r39 the top's::

   signoff run signoff/cpr_lane.toml -j 4 --record
   signoff run signoff/cpr_top.toml -j 4 --record

2 Cause
=======

The misses of run r36 had two causes, and the one given in the record of
runs r33 to r36 for the port paths was wrong: the flow already read the
port budgets from the tree.

The top's clock reached the east strip over one M6 wire of 385 um in the
channel between lanes 1 and 2, with no buffer, since the channels held no
rows. The flow's extraction and sign-off's gave that net the same 4.75 kOhm
and 74 to 76 fF, but sign-off timed the stage behind it at 312 ps at the
fast corner where the flow's timing read 185 ps. The strip's registers were
therefore clocked about 100 ps after the mean in sign-off, which made the
port skew, the hold misses from ``dm_ready`` and, through the mean arrival,
the setup misses on ``eq_data``. The 50 slew faults were on the data nets
across the lanes, unbuffered for the same reason.

The reset crossing check failed in func and half alike. Synthesis had built
each reset synchronizer's test-mode select as an OA222 whose third term
(``rst_n`` or the release stage) stays open when ``test_mode`` is 0, so
``rst_n`` reached the core's registers and the lanes' ``rst_n`` pins
structurally around the two stages, for example::

   rst_n -> input9204 -> _050140_/C1 -> Y -> ... -> u_lane1.rst_n

3 Fix
=====

* The channels between lanes 0 and 1 and between lanes 1 and 2 keep 14 and
  10 rows on ``VDD``. The grid's M8 slivers there are removed, and the rail
  without an M8 strap in a channel runs its M7 on to the next strap over
  the always-on lane north of it.
* Each net whose loads all lie across the lanes gets two repeaters
  (``BUFx12f``) 128 um apart in the nearest channel, and the net between
  them is kept from repair. The clock tree puts its east branch through
  the channel between lanes 1 and 2.
* The router's timing reads no crosstalk (``TIMING_CROSSTALK = 0``). With
  the rows in place and crosstalk read, repair buffered over 900 nets every
  10 to 35 um, and a crossing took 25 buffers and 750 ps.
* The reset select is an ``AO22x1`` instance in ``cpr_reset_sync``, kept by
  the layout flow.
* The delay-line SRAM model fails a run on a read of a word never written,
  from the sixteenth edge on, which catches the lane's read-enable mutants.

4 Results
=========

The flow's report and the partial sign-off of r37 are compared with r36
below.

==================== ============================ ============================
Figure               Run r36                      Run r37 (flow) and q2
==================== ============================ ============================
setup, flow          -7.2 ps, 363 ends            -4.8 ps, 1 end
setup, sign-off      -17.0 ps, 834 ends           +1.2 ps
hold, sign-off       -73.4 ps, 1,733 ends         +10.0 ps at FF
port skew, slow      92 ps (limit 42.6)           16 ps
pins over slew       50, up to 1.1 ns             0, worst 0.298 ns of 0.32
reset crossing       fails in func and half       passes
top cells, flow      72,927                       70,074
own-core utilization 49.5%                        48.9%
SLVT share, top      11.1%                        9.7%
==================== ============================ ============================

Flat timing of r37 with the four routed lanes passed in all 12 mode and
corner sessions. Equivalence of both levels' synthesized and routed
netlists, the isolation check, the four-state runs, the scan shift and the
floorplan check passed; the floorplan check keeps its listed miss on the
top's own-core utilization.

The lane's mutants (control draw) were caught 13 of 20 before the SRAM
model's check, 16 of 20 with a check from the second edge (mut1) and 15 of
20 with the check from the sixteenth edge (mut2). The check from the second
edge failed sign-off's gate-level run from random contents with seed 2.

The whole runs are summed up below.

==================== ============================ ============================
Figure               Lane (r38)                   Top (r39)
==================== ============================ ============================
checks passed        25                           28
open                 power, drop                  levels
setup, slow          +26.1 ps                     +1.2 ps
hold, fast           +14.6 ps                     +10.0 ps
port skew            24.0 ps                      16.1 ps (limit 42.6)
power at workload                                 34.3 mW
static drop                                       1.06% on VDD and VSS
mutants, all/control 28 of 30, 15 of 20           26 of 30, 19 of 20
coverage                                          97.9% lines, 97.1% branches
synthesized cells    52,567                       42,666
==================== ============================ ============================

The lane's power and drop checks stop on the locked power entry of the
64 x 256 SRAM, and the top's check of its levels stays open because the
lane's run does not pass. The top's sign-off passes setup by 1.2 ps on
``eq_data[344]`` into its west register, while the flow's own report of the
same layout reads -4.8 ps on one path in ``u_combiner``, which is listed.

After these runs the SRAM model gained the plusarg ``+sram_reads_unchecked``,
which only the scan-shift runs pass, because shifting drives the SRAM
controls with scan data. Sign-off's runs pass no such plusarg.

5 Not Checked
=============

The lane's power and drop checks still stop on the locked power entry of
the 64 x 256 SRAM. Global routing of r37 left a congestion marker on one
crossing net over lane 2 (``cross_1329892``), which detailed routing
cleared with no violation.
