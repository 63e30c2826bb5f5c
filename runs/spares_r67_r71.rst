..
   ---------------------------------------------------------------------------
   spares_r67_r71.rst
   Runs of the first layouts with spare cells, before release 1.3
   ---------------------------------------------------------------------------

=====================================================
First Layouts with Spare Cells, Runs r67 to r71
=====================================================

1 Purpose
=========

Release 1.3 rebuilds both levels from the base RTL with spare clusters.
The margins of release 1.2 are the baseline: lane +32.9 ps of setup and
+11.1 ps of hold, top +5.75 ps and +10.6 ps at sign-off. These runs found
where the first layouts with spares lost margin and what mended it. Flow
figures are those of the flow's final timing on the final extractor's
parasitics (``reports/final_func.summary.tsv``), which read the top's
setup about 2.7 ps lower than sign-off did in run r67.

2 Runs
======

============ ========== ================================================= ============== ============== =========
Run          Commit     Change                                            Setup          Hold           Kept
============ ========== ================================================= ============== ============== =========
r67l         a112a8d+   first layout with spares, lane 24 clusters        +24.1 ps (SO)  passed (SO)    no
r67          a112a8d+   first layout with spares, top 30 + 10 clusters    -0.5 ps (SO)   passed (SO)    no
r68          fc81aae+   hold trim by removal only, lane margin 35 ps      -2.2 ps        +11.6 ps       no
r69          17d64f8    hold trim with SLVT twins                         +12.1 ps       +11.6 ps       yes
r70x         17d64f8+   clusters moved toward their farthest register     -7.0 ps        +9.9 ps        no
r71x         17d64f8+   34 clusters in the west column                    +10.6 ps       +10.6 ps       no
============ ========== ================================================= ============== ============== =========

SO marks a figure of a trial sign-off run, the others are the flow's. A
commit with + was run with the changes described below not yet
committed. Runs r68 to r71x are the top's; the lane of r68 and r69 read
+38.0 ps of setup and +14.6 ps of hold in its routed repair's timing.

3 Findings
==========

Run r67l, the lane. SIGNOFF PASS with 27 checks, but setup +24.1 ps,
8.8 ps under release 1.2, on an ``st_step`` input path into
``u_phase.g_base[4].g_sum[35]`` through three hold buffers. The repair on
the routed lane aims 5 ps over the bar, so it left the path alone. The
lane's repair now aims at 35 ps (R6-9); the lane of run r68 read +38.0 ps
in that repair and the floorplan check's spare items passed (reach
29.3 um, 0.52% of its standard-cell area, 67.2% utilization).

Run r67, the top. SIGNOFF FAIL on the worst setup, -0.5 ps from
``eq_data[1121]`` into its input register (the flow read -3.2 ps), on
levels, since the lane's run had not finished when it began, and on
mutants, 25 of 30, where the new survivor is the wrapped reset select's
``pin_rst_n`` stuck at 1, which acts only with ``test_mode`` at 1
(R6-12). Equivalence with the spares in, LVS, DRC, the gate-level runs,
power, drop and crossings passed. The scan-regions item of the floorplan
check failed: ``u_out_stage.rail_fault`` and ``stage_release`` had been
legalized 10 to 16 um into the channels, beside a cluster at a channel's
mouth (R6-8), and every cluster of the top was on ``clk`` (R6-7).

The ``eq_data`` paths of r67 held four to six hold buffers with 37 to
40 ps of hold at the fast corner on the final parasitics, where the
margin is 10 ps. The repair on the routed top reads the clock tree with
its own extraction, about 140 ps faster at the slow corner, and mended
hold there (R6-10). A trim inside the repair's session removed 769
buffers and still left -2.2 ps, since that session's timing still
disagreed with the final report.

Run r68. The trim became a stage of its own, in a new session on the
final extractor's parasitics, removing a buffer only while hold stays at
15 ps: 768 and then 1 buffer removed, and the worst setup was still
-2.2 ps on ``eq_data[1203]`` and ``eq_data[1245]``, each behind three
``BUFx4`` hold buffers with 31.4 ps of hold. Removing one would have cost
about 17 ps of hold. In the same layout, giving the three buffers their
SLVT twins one at a time read +15.0, +30.6 and +46.1 ps of setup against
26.8, 23.0 and 19.1 ps of hold.

Run r69. The trim gives a path that can lose no buffer the SLVT twins of
its buffers, the slowest first, while hold stays at 15 ps, until its
setup reaches 15 ps: 281 twins. The top read +12.1 ps of setup, its worst
ends now inside the EKF (``u_ekf_state.state_drift`` into
``u_bcast.st_step``), and +11.6 ps of hold. The floorplan check passed
every item but the reach: the farthest register of the west column lay
30.7 um from a cluster, an input register of the band along the west
edge where no cluster may stand (R6-11).

Run r70x. The west column's clusters were found with the band's
registers among their points and four steps toward each cluster's
farthest register. The reach came to 27.1 um, but the top missed setup by
7.0 ps at 11 ends, on paths across the die from ``u_ekf_state.post_gain``
to ``u_out_stage.queue_gain`` and from the core reset synchronizer to
``u_out_stage.stage_release``, with 9.9 ps of hold and 9,963 um2 of
cells. It was not kept.

Run r71x. Two more clusters in the west column met timing (+10.6 ps,
+10.6 ps) but left the reach at 31.2 um, again at an input register of
the band (``u_in_stage.west_data[95]``). It was not kept either, and the
check now leaves out of the reach the part of a band register's distance
that the band forces; run r69's layout then reads 27.1 um.

4 Outcome
=========

The settings of run r69 are those of release 1.3. Its layout, built again
from the release commit in a clean clone, is the release run
(``runs/release_1_3.rst``).
