..
   ---------------------------------------------------------------------------
   placement_top_r03_r16.rst
   First full-size top placements, west column and SRAMs
   ---------------------------------------------------------------------------

================================
Top Placement, Runs r03 to r16
================================

1 Run
=====

The top was built from the RTL of the working tree on top of commit
7dfc0ab, with ``constraints/cpr_top.func.sdc`` and
``constraints/cpr_top.shift.sdc``, against the lane's abstract from its
placement (run r02), by::

   make place abstract pictures

Timing is at the slow corner with the scan flops swapped in, the clock
gates of the RTL, 5% OCV, 25 ps setup and 8 ps hold uncertainty, ideal
clocks and wires estimated from placement. The lane is timed by its
abstract, and the history SRAMs by a typical view with a 10% derate, so
the figures are estimates. The half-rate mode has no constraints yet, so it
was not reported.

The EKF's RTL changed between runs r05 and r06 and again before run r08, so
only runs on the same RTL compare. Runs r08 to r16 share one RTL.

2 Cause and Fix
===============

Run r03 stopped in synthesis. The reset synchronizer needs the kit's flop
with asynchronous clear, and the list of barred cells held it. The list now
bars only ``DFFHQx4`` and ``DFFLQx4`` among the flops, since they have no
scan twin. The clear flops stay out of the scan chains.

Runs r04 and r05 placed the top with the west column at the planned 45 um
and then at the width that the top's cell area needs at 60%, which was the
least width of 30 um. Runs r06 and r07 repeat the two widths on the next
RTL. The 30 um column stretches the EKF over the full height of the die,
so its wide selects need chains of buffers (about 300 ps on the worst path
of r06), and the worst slack doubles. The column stays at 45 um, and the
top's own core is then about half full, below the planned 63%, because the
top synthesized to about 37,000 cells against the planned 50,000.

A trial (r06a) with a higher price on period in repair, which the repair
report offers where room is not short, made the 30 um top worse still
(-369.8 ps against -345.8 ps), so the flow keeps the default.

The column widths are compared below.

================= ========= ========= ========== ========= =========
Figure            r04       r05       r06        r07       r08
================= ========= ========= ========== ========= =========
RTL               first     first     second     second    third
West column (um)  45.036    30.024    30.024     45.036    45.036
WNS func (ps)     -199.8    -185.6    -345.8     -160.3    -71.9
TNS func (ps)     -36,179   -75,922   -143,823   -26,616   -8,020
Failing ends                          1,276      359       292
Hold (ps)         9.1       9.0       9.0        8.0       9.0
Cells             52,287    56,861    56,717     51,370    53,297
Cell area (um2)   7,393     8,084     7,799      7,118     7,650
Utilization (%)   49.0      63.6      61.7       47.5      50.4
SLVT share (%)    14.5      18.6      12.9       13.8      13.2
================= ========= ========= ========== ========= =========

Run r08 had the history SRAMs mirrored, with their pins facing the lanes
across a gap of 6 um, which leaves the SRAM's address and data registers no
room beside their pins and breaks the project's floorplan check. Runs r09
to r16 tried the SRAMs and the edges on the RTL of run r08. An edge of 0 um
drops the 2.97 um of rows above lane 0 and below lane 3, which raises the
top's utilization. The trials are compared below.

====== ======== ====== =========== =========== ========== ======== =======
Run    Column   Edge   SRAM pins   SRAM stack  WNS (ps)   TNS (ps) Util.
====== ======== ====== =========== =========== ========== ======== =======
r08    45       2.97   east, 6 um  middle      -71.9      -8,020   50.4%
r09    40       0      west        middle      -207.1     -55,124  60.2%
r10    45       0      west        middle      -344.0     -58,383  55.7%
r11    40       0      west        north       -241.1     -47,875  60.5%
r12    40       0      east, 6 um  middle      -201.2     -41,789  61.6%
r13    45       2.97   west        middle      -194.7     -42,288  48.2%
r14    45       2.97   east, 12 um middle      -209.6     -50,512  48.7%
r15    45       2.97   east, 10 um middle      -181.4     -37,520  48.4%
r16    45       2.97   west        north       -112.0     -21,860  47.5%
====== ======== ====== =========== =========== ========== ======== =======

The worst slack moves by up to 270 ps between floorplans that differ in
little, while the same floorplan gives the same result on every run, so
the top's timing is sensitive to where the placer lays out the EKF and is
not yet a measure of one choice over another. Run r08's figure is the best
but rests on a layout that breaks the pin rule. The flow keeps the stack of
run r16, at the north end of the column's east side with its pins facing
west into the column, beside the EKF and the ring node that reads the log.
There the worst path is compact (37 um between its registers) and bound by
its logic, which makes its slack a fair measure for the RTL owners.

Run r16 in shift mode meets setup with 3,970.0 ps and hold with 9.0 ps.

3 Cells
=======

The cell counts of run r16 after synthesis are listed below for the lane,
the top's own logic and the whole design of four lanes and the top.

============== ========= ============ ===========
Level          Cells     Flip-flops   SLVT share
============== ========= ============ ===========
``cpr_lane``   38,816    5,407        8.4%
``cpr_top``    36,974    8,412        11.7%
Whole design   192,238   30,040
============== ========= ============ ===========

After placement the lane holds 43,125 cells and the top 49,612, so the
whole design holds 222,112 cells before the clock tree. The design is two
thirds of the planned 290,000 cells.

The top's floorplan is 371.898 um by 206.550 um. The lane strips are
311.850 um by 46.98 um with channels of 4.05 um, the east strip is 15 um
wide, and both history SRAMs stand at the north end of the column's east
side, with their pins facing west into the column. Eight chains of
1,016 or 1,017 flops were stitched on ``clk`` and one of 277 flops on
``ring_clk``. No chain ends on a flop whose data comes from a port or from
another clock.

4 Worst Paths
=============

Run r16 misses the placement goal of -43 ps by 69 ps. Its worst paths are
listed below, one line for each pair of registers, with the number of
failing ends of that pair. Depth counts the cells between the two
registers, against a budget of about 18 to 20.

=========== ====== ====== =========================================== =========================================
Slack (ps)  Depth  Ends   Start                                       End
=========== ====== ====== =========================================== =========================================
-112.0      26     41     ``u_ekf_state.inn_phase[1]``                ``u_ekf_state.chain_phase[49]``
-107.4      26     21     ``u_ekf_state.inn_phase[1]``                ``u_ekf_state.newest_phase[21]``
-101.6      23     36     ``u_ekf_gain.mul_b[14]``                    ``u_ekf_gain.partial_high[45]``
-100.7      21     37     ``u_ekf_gain.mul_b[2]``                     ``u_ekf_gain.partial_low[46]``
-99.9       25     12     ``u_ekf_state.inn_coef_gain[0]``            ``u_ekf_state.chain_gain[16]``
-94.4       23     14     ``u_combiner.sum_count[0]``                 ``u_combiner.scaled_gain[17]``
-92.8       25     32     ``u_ekf_state.ahead_coef_gain[0]``          ``u_ekf_state.chain_gain[44]``
-92.1       25     2      ``u_ekf_state.inn_coef_drift[2]``           ``u_ekf_state.newest_drift[19]``
-90.5       27     44     ``u_ekf_state.ahead_coef_drift[1]``         ``u_ekf_state.chain_drift[40]``
-80.5       23     2      ``u_ekf_gain.mul_a[20]``                    ``u_ekf_gain.partial_high[44]``
-79.6       24     1      ``u_ekf_state.inn_gain[15]``                ``u_ekf_state.newest_gain[20]``
-76.1       25     17     ``u_combiner.sum_count[0]``                 ``u_combiner.scaled_phase[7]``
-75.7       31     8      ``u_pwr_ctrl.rail_fault``                   ``u_combiner.sum_amp[15]``
-75.2       22     3      ``u_ekf_state.ahead_phase[9]``              ``u_ekf_state.chain_phase[16]``
-74.7       28     2      ``u_combiner.in_phase[1]``                  ``u_combiner.sum_phase[17]``
=========== ====== ====== =========================================== =========================================

The EKF paths are bound by logic. The worst path spends 747 ps in cells,
61 ps in buffers and 34 ps in wire, so the fix lies in the RTL, with fewer
cells per stage in the ``chain_*`` and ``newest_*`` products and in the
multiplier of ``u_ekf_gain``. The combiner's scaling paths carry about
200 ps of buffers as well, behind ``sum_count``, whose loads a copy of that
register for each group of loads would share out. The path from
``u_pwr_ctrl.rail_fault`` into the combiner's sums has 31 cells.

5 Open Points
=============

* The full list, with the worst path of every register that misses and its
  share of logic, wire and skew, stands in
  ``build/cpr_top/reports/place_func.paths.tsv`` and
  ``place_func.failing.tsv`` after each run.
* The ``rst_n`` budget of one period continues through the asynchronous
  clear of the reset synchronizer into the core's logic (19 cells into
  ``u_ekf_state.chain_gain`` in run r08), so it times paths that are not
  real.
  Ending that bound at the synchronizer belongs to the constraints.
* ``rst_n`` and ``ring_rst_n`` have no input delay in either mode.
* The clock gates take ``scan_en`` as their test enable, so in shift mode
  the registers behind them are untimed in these reports, as OpenSTA passes
  no edge through a gate held open.
* The top's own core is 47.5% full against the planned 63%, so the
  project's floorplan check fails its utilization. Narrower columns and
  dropped edge rows reach 60% (runs r09, r11, r12) but lose 90 to 130 ps.
* The power grid, the clock tree, hold repair and routing are not run yet,
  and ``VDD_SW`` is not joined to lanes 2 and 3.
