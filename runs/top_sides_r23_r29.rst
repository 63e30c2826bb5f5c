..
   ---------------------------------------------------------------------------
   top_sides_r23_r29.rst
   Top at N = 10, logic by side of the lanes
   ---------------------------------------------------------------------------

=====================================
Top at N = 10, Runs r23 to r29
=====================================

1 Run
=====

The top was built at N = 10 on the lane of the same working tree, by::

   make place
   make build/cpr_top/final_reports.done build/cpr_top/final.gds

Runs r23 to r28 start from commit 64728b4 with the flow changes of each
step. Run r29 is the tree committed as a089243. The lane's phase unit
was being reworked in the working tree, so the lane under runs r23 to r29
is not a committed one, and the lane figures of these runs are not
recorded. Timing is at the slow corner with ideal clocks at placement and
the propagated tree after routing, 25 ps setup uncertainty and wires from
placement, global routes or extraction by stage. The lane is timed by its
abstract and the history SRAMs by a typical view, so every figure is an
estimate.

2 Cause and Fix
===============

The lanes are 383 um long, with no rows for top cells over them, so a net
between the west column and the east strip runs about 400 um in a 4 um
channel with no repeater. Run r23 placed the top in a west column of 45
um and an east strip of 15 um, both over 70% full. The placer spilled EKF
and combiner registers into the east strip and output-stage registers
into the west column, and the worst path crossed the die twice::

   u_combiner.in_err[19]  from  u_core_reset_sync.release_stages
   slack -1005.0  logic 156.0  buffer 609.1  wire 973.1  distance 391 um

Run r24 widened the west column to 62 um, kept each cell's Vt from the
first timed step (repair had swapped SLVT cells of the synthesized netlist
to RVT) and set a fanout limit of 32 for the reset trees. Runs r25 to r27
then steered the timed global placement by side. The output stage and the
data clamps go east and every other register west, by name. A gate goes
to the side of most of its loads, with ports and lane pins counted by the
edge that they lie on. A first trial that sent every gate with a port
load west put the drivers of the 1,280 ``dm_data`` bits in the west
column and reached -1166.6 ps, and a 15 um east strip held the output
stage at 83%, so the strip is 22 um wide. Nets that still cross are held
to M4 to M6 in the channels, where the estimate had used the resistance
of M2 and M3, and a driver with loads on both sides gives its far loads a
buffer of their own.

Run r28 stopped in detailed routing: 2,711 pins of the lanes and the
history SRAMs had no access point, because the blocks stood on row
multiples that miss the M4 tracks. Blocks now stand on multiples of
0.432 um by 2.16 um, which widens the channels to 4.86 um, and run r29
routed with no router violation.

The runs are compared below.

====== ============================================= ========= =========== ======
Run    Change                                        WNS (ps)  TNS (ps)    Ends
====== ============================================= ========= =========== ======
r23    N = 10, column 45 um, strip 15 um             -1005.0   -331,679    2,095
r24    column 62 um, Vt kept, fanout 32              -550.5    -50,359     1,228
r25    sides by name and load, strip 22 um, M4-M6    -458.8    -31,232     721
r26    far loads behind their own buffer             -445.9    -42,299     820
r27    gates by the side of most loads               -309.2    -101,702    1,097
r29    routed, after extraction                      -239.4    -34,476     817
====== ============================================= ========= =========== ======

3 Paths Left
============

The worst paths of run r29 are crossings with logic on both sides or
wide fanout from a late input::

   u_out_stage.main_lanes    from  dm_ready                 -239.4  12 buffers
   u_lane3/ctl_dl_waddr      from  u_out_stage.write_slot   -172.4  549 um
   u_bcast.st_step           from  u_ekf_state.state_drift  -161.3  20 gates
   u_out_stage.drop_count    from  u_ring.acknowledge       -158.0  427 um
   u_ekf_state.ahead_gain    from  u_ekf_state.parity       -153.6  27 gates

The ``dm_ready`` input arrives 385 ps into the cycle and fans out to the
enables of the output stage, so it needs a register ahead of its fanout.
The write slot of the delay line drives the lanes' west pins from the
east strip, and the ring's access to the drop counter crosses the die
with logic on both sides. These need registers at the crossings in the
RTL. The EKF's deepest paths are 20 to 27 gates at the placement's Vt.

4 Not Checked
=============

Hold after routing was +6.1 ps at the fast corner in the flow's report.
The shift mode met setup by 3.7 ns. No sign-off run was made on these
layouts, and the utilization of the top's own core fell to 37.4%, against
the specification's 63%, because the wider sides and channels count in it.
