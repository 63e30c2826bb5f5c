..
   ---------------------------------------------------------------------------
   placement_lane_r01_r02.rst
   First full-size lane placement and its port buffers
   ---------------------------------------------------------------------------

=================================
Lane Placement, Runs r01 and r02
=================================

1 Run
=====

The lane was built from the RTL of the working tree on top of commit
7dfc0ab, with the constraints ``constraints/cpr_lane.func.sdc`` and
``constraints/cpr_lane.shift.sdc``, by::

   make place abstract LEVELS=cpr_lane

Both runs reached placement. Timing is at the slow corner (SS, 0.63 V,
100 C) with the scan flops swapped in, 5% OCV, 25 ps setup and 8 ps hold
uncertainty, ideal clocks and wires estimated from placement. The SRAM view
is typical only, so its arcs carry a 10% derate and its figures are
estimates.

2 Cause and Fix
===============

Run r01 met setup in both modes but missed hold by 5.9 ps from the
``sym_data`` inputs straight into the lane input registers. The input delay
has a minimum of 0, so the hold uncertainty of 8 ps is larger than the
path. The flow also left the ports without buffers, which sign-off asks for
on every switching port. The worst hold path read::

   sym_data[76] (in)                          1.6   arrival
   in_symbols[76] hold, uncertainty 8.0       7.5   required
                                             -5.9   slack

Run r02 puts a buffer on every input and output port before repair, which
also gives the input registers their hold margin. Placement and repair had
also grown the lane from 63% at the floorplan to 66% at placement, so the
floorplan now targets 60%, and the lane lands at 63.2% of its core.

The figures of both runs are compared below.

================ ========= =========
Figure           r01       r02
================ ========= =========
Core width (um)  298.458   311.850
WNS func (ps)    29.6      26.9
TNS func (ps)    0.0       0.0
WNS shift (ps)   6054.2    6072.3
Hold (ps)        -5.9      9.8
Cells            42,950    43,125
Cell area (um2)  6,093     6,105
Utilization (%)  66.0      63.2
SLVT share (%)   9.7       10.6
================ ========= =========

3 Cells
=======

Synthesis gave the lane 38,816 cells with 5,407 flip-flops, of which 8.4%
are SLVT. Placement adds the port buffers, repair buffers and the scan
flops. The floorplan took 174 rows (46.98 um) and derived the width from
the cell area after the scan swap. Eight chains of 675 or 676 flops were
stitched by location, and none ends on a flop whose data comes from a port
or from another clock.

4 Worst Paths
=============

The lane meets the goal of -43 ps with room. Its worst paths at placement
(r02, func) are listed below, one line for each pair of registers. Depth
counts the cells between the two registers.

=========== ====== ===================================== =====================================
Slack (ps)  Depth  Start                                 End
=========== ====== ===================================== =====================================
26.9        18     ``u_phase.cosine[47]``                ``u_derot.derotated_i[105]``
29.6        21     ``u_phase.cosine[2]``                 ``u_derot.derotated_q[8]``
31.6        15     ``u_slicer.error[26][3]``             ``u_slicer.power_term[55]``
32.8        17     ``u_phase.sine[20]``                  ``u_derot.derotated_q[55]``
33.1        14     ``u_slicer.value[25][3]``             ``u_slicer.amplitude_term[47]``
35.7        18     ``u_slicer.amplitude_term[62]``       ``u_sum.amplitude_partial[2][12]``
36.6        14     ``u_slicer.power_term[110]``          ``u_sum.power_partial[2][21]``
=========== ====== ===================================== =====================================

5 Open Points
=============

* The power grid is not built, so the lane's supply pins in its abstract
  have no shapes yet.
* Hold is judged with ideal clocks. It must be checked again after the
  clock tree at the fast corner.
* The lane has no clock gate, so every register is timed in both modes.
* A trial of a higher price on period in repair raised the lane's worst slack
  to 34.6 ps, but made the top worse (see the top's record), so the flow
  keeps one setting for both.
