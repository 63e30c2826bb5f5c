..
   ---------------------------------------------------------------------------
   flat_joint_input_r72.rst
   Joint-input reading of flat timing, run r72
   ---------------------------------------------------------------------------

==============================================
Flat Timing of Run r72, Joint-Input Reading
==============================================

1 Reading
=========

Flat timing of release 1.3 (runs r72l and r72, mode func, slow corner)
judges each input of a gate alone and reads setup +12.1 ps, +39.9 ps inside
the lanes. With the router's delay for inputs that switch together it reads
-0.4 ps at one end, ``u_lane0/u_phase.quadrant[8][0]``, launched by
``u_lane0/u_phase.g_base[2].g_sum[4].g_stored.stored``. This is the same
path as in run r55. Each input alone, that path has +64.0 ps.

``scripts/flat_joint_study.sh`` reproduced the flat session from the
flat-timing recipe on the release layouts (``FLAT_BUILD`` at ``build/``),
with the same figures as the release summary. It then timed the lane alone,
built the same way from Liberty, the lane's routed netlist, its SPEF and
its func constraints, with the top's timing hook, so that both sessions
timed alike. Both sessions were run by ``flow/flat_joint.tcl``, one at a
time on 4 threads, in 70 s together. A flat session of the same kind
peaked at 1.8 GB.

2 Path by Stage
===============

The table below gives the joint term of each stage, taken as the stage
delay with inputs switching together less the delay with each input alone,
on the same pins. The last column is the lane alone with ``lane_index``
held at 00 by case analysis, which is lane 0's value at the top.

============ =========== ===== ======== ======== ========= ============
Cell         Type        Input Stage,   Flat     Lane      Lane alone,
                               alone              alone     lane_index 00
============ =========== ===== ======== ======== ========= ============
_069992_     AO32x1_R    A1    57.8     9.5      0.4       9.5
_069996_     AO32x1_R    B1    62.5     9.1      4.6       9.1
_069999_     AO221x1_R   B2    55.3     8.1      0.3       8.1
_082826_     AO331x1_R   B3    59.1     7.1      0.3       7.1
remap13558   AO21x1_L    A2    25.4     3.7      0.2       3.7
remap13559   MAJx2_L     A     31.3     14.4     0.0       14.4
_082829_     AO331x1_R   B3    75.5     6.7      0.0       6.7
_082830_     AO21x1_SL   A2    28.8     5.4      0.1       5.4
_082831_     AO21x1_L    A2    24.4     0.3      0.0       0.3
Path slack                     +64.0    -0.4     +58.0     -0.4
============ =========== ===== ======== ======== ========= ============

All figures are in ps, at the late derate of 1.05. The launching
inverter and the last three stages have no joint term in any session. ``report_dcalc`` gave the first gate's
falling arc a joint delay of 9.04 ps flat and 0.35 ps alone. For the
majority gate it gave 13.6 ps flat and no joint delay alone, as in run r55.
Every table value, load and input slew was equal in the two sessions.

The side inputs of the first gate are listed below, against the late
arrival of its path input A1. The late edges and slews were equal in both
sessions. The early edges were 18 ps sooner flat, since the top's derated
tree widens every window in the lane.

===== ================================ ========= ========= =========
Input Launched by                      Early     Late      Slew
===== ================================ ========= ========= =========
A2    ``u_phase.base_step[0][2]``      -126.8    -47.9     63.0
A3    ``u_phase.base_step[0][2]``      -126.8    -47.9     63.0
B1    ``...g_sum[4].g_stored.stored``  -123.9    -41.6     77.1
B2    ``u_phase.base_step[0][2]``      -96.7     -5.0      51.8
===== ================================ ========= ========= =========

Windows do not explain the term. With the lane's clock given the flat
top's early and late arrival at its root buffer (136.5 and 157.4 ps), so
that every window in the lane matched the flat session, the lane alone
still read +58.0 ps on the path and 0.4 ps at the first gate.

3 Cause
=======

The top ties each lane's ``lane_index`` to constant cells (lane 0 at 00,
lane 3 at 11). The lane decodes it into the registers
``u_phase.lane_select[3:0]``. The router's timer carries these constants
across the registers when it decides which inputs of a gate carry one
signal, although its arrival times stop at them. With lane 0's value, the
D input of the launching register ``g_base[2].g_sum[4].g_stored.stored``
reduces to ``st_step[2]``, which is also the D input of
``u_phase.base_step[0][2]``. Both registers hang on the same clock leaf.
With the lane_select outputs held at lane 0's values, ``st_step[2]`` was
the only startpoint that reached the launching register's D, against
``st_step[3:0]`` and the four lane_select registers with them free.

The first gate computes ``(~s & b) | (s & ~b)`` from the launching register
(s, on A1 and B1) and ``base_step[0][2]`` (b, on A2, A3 and B2). In lane 0,
s and b are the same signal, so the timer times all five inputs as
switching together. The same holds for the other registers of
``g_base[2]``'s sum, which gives the joint delays along the adder in
section 2. Note that the gate's output is then always 0 in lane 0, so the
timed transition through it can only be a glitch of the two registers'
clock-to-output difference. This follows from the netlist and was not
proven by equivalence.

The cases below were timed with inputs switching together.

=================================================== ======== ========== =============
Case                                                Path     First gate Lane, register
                                                                        to register
=================================================== ======== ========== =============
Flat, lane 0 as built                               -0.4     9.5        -0.4
Flat, lane 0 with lane_index cut from its ties      +58.0    0.4        +1.6
Lane alone, lane_index free                         +58.0    0.4        +39.4
Lane alone, lane_index held at 00                   -0.4     9.5        -0.4
Lane alone, held at 01, 10 or 11                    +58.0    0.4        +39.4
Lane alone, lane_select outputs held at lane 0's    -0.4     9.5        -0.4
Lane alone at 00, base_step[0][2] fed from          +21.1    0.4        +10.0
st_step[0]
=================================================== ======== ========== =============

Holding ``lane_index`` at 00 in the lane alone gave the flat figures to
0.1 ps at every stage, and cutting it from its ties in the flat session
gave the lane's. Moving ``base_step[0][2]`` to another bit removed the
first three stages' terms. The later ones stayed, since other registers of
the sum still repeat bits of ``base_step``.

A second, smaller source was found in lanes 1 to 3 and in lane 0 once its
ties were cut. Their worst joint reading is +1.6 ps at
``u_ring.inner_limit[18]``, launched by ``u_ring.gain_square[3]``, against
+39.4 ps in the lane alone. Cutting lane 1's ``st_gain`` from the top's
broadcast registers gave +39.4 ps. Cut one at a time, bits 0 to 4, 14 and
15 each moved that path from +1.6 ps to between +6.3 and +23.5 ps, and the
others did nothing. Which relation among those bits the top's logic sets
up was not traced.

4 Fix
=====

Nothing in sign-off changes, because its static timing has no joint term
and flat timing already judges each input alone. The joint reading of
flat timing depends on what the top holds at the lanes' inputs, which no
lane alone can show. The flat check should keep it unjudged and report,
beside it, the lane alone with ``lane_index`` held at each lane's value,
which reproduces lane 0's figure exactly. The README's weakness can then
give the cause.

In the design, lane 0's sum registers of ``g_base[2]`` hold copies of
``base_step``, and the first gate compares equal signals. Taking the
lane's multiples of the base step from ``base_step`` rather than from
``st_step`` again would remove those copies, at the cost of logic after
the register. Since the path cannot carry a transition in lane 0, no
change to the design is proposed here.

5 Not Run
=========

Only mode func at the slow corner was traced. The modes half and shift,
which read the same -0.4 ps, and the fast corner were not. The relation
among the ``st_gain`` bits in the top was not traced, and the claim that the
first gate's output is constant in lane 0 was derived by hand from the
netlist, not proven. OpenROAD's static timer, which has no joint term, was
not run. Neither the flow, its settings, nor the README was changed.
