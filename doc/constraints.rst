..
   ---------------------------------------------------------------------------
   constraints.rst
   Timing constraints and power intent of both levels
   ---------------------------------------------------------------------------

==================================
Embrasure-CPR Timing Constraints
==================================

1 Design
========

Both levels are timed in ASAP7 at the slow corner (SS, 0.63 V, 100 C) and
checked at the fast corner, with parasitics from the layout. Each level has
one SDC for each mode in ``constraints/``, in the units of the kit's
libraries (ps and fF). A mode's file creates the clocks and sets the case
analysis of that mode, and then reads the level's common file, which holds
the margins, the port budgets and the exceptions.

The files are listed below.

========================== ======================================================
File                       Content
========================== ======================================================
``cpr_top.func.sdc``       top at full rate
``cpr_top.half.sdc``       top at half rate, lanes 2 and 3 clamped and stopped
``cpr_top.shift.sdc``      top in scan shift
``cpr_top.common.sdc``     top margins, port budgets, resets and crossings
``cpr_lane.func.sdc``      lane in mission mode
``cpr_lane.shift.sdc``     lane in scan shift
``cpr_lane.common.sdc``    lane margins and boundary budgets
========================== ======================================================

2 Clocks and Modes
==================

The two clocks are asynchronous to each other. Their periods and the case
analysis of each mode are given in the next table. The lane has the modes
``func`` and ``shift`` only, and its ``scan_en`` follows the table.

======= ============ ============ ==============================================
Mode    ``clk``      ``ring_clk`` Held by case analysis
======= ============ ============ ==============================================
func    851 ps       10,000 ps    ``scan_en`` = 0, ``test_mode`` = 0
half    851 ps       10,000 ps    as func, and the clamp enable and the clock
                                  enable of lanes 2 and 3 at 0
shift   10,000 ps    10,000 ps    ``scan_en`` = 1, ``test_mode`` = 1
======= ============ ============ ==============================================

In half mode the enable pins of the clamps and of the two clock gates of
lanes 2 and 3 are held at 0. The clamps then pass 0 and the lanes' clocks
stop, so that mode times the always-on logic as it runs with the switched
rail off.

3 Margins
=========

Every clock carries a setup uncertainty of 25 ps and a hold uncertainty of
8 ps in every mode. Cell and net delays are derated by 5% early and late.
The SRAM macros have a typical timing view only, so ``fakeram7_64x320`` and
``fakeram_256x64`` are derated by 10% each way instead. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

3.1 Hold Floor and Repair Margins
---------------------------------

Every hold repair of the flow aims at a margin over the 8 ps uncertainty,
and sign-off must leave a floor over it. The floor allows for the final
reading's optimism against sign-off and for a later metal-only ECO, which
can reroute a net beside an end's net and has few spare cells to add
delay. It is never under 5 ps. A stage's margin is the floor plus that
stage's optimism against sign-off at the corner, so a stage that reads
hold worse than sign-off gets a lower margin.

The differences below were measured on release 1.3 (runs r73 for the top
and r73l for the lane) over ends within 30 ps of the 10 ps margin whose
fan-in did not change after the stage. The optimism is the 1st percentile
of sign-off's slack less the stage's, with its sign turned.

=========================== ========================= =========================
Stage                       cpr_lane slow / fast (ps) cpr_top slow / fast (ps)
=========================== ========================= =========================
cts                         1.94 / 3.96               0.72 / 4.08
grt                         1.12 / 4.42               0.74 / 15.35
routed repair, now          1.12 / 1.79               0.70 / 10.45
routed repair, SDC on wires 1.12 / 2.28               0.70 / 10.45
final                       0.00 / 0.10               0.01 / 0.10
=========================== ========================= =========================

Only 3 to 11 ends lie in the window at the slow corner. The ECO allowance
is the 95th percentile, over the same ends, of the early-arrival shift
when an end net loses its largest coupling to one neighbour and its own
route changes by 5 um: 6.60 ps for the lane and 5.32 ps for the top.

The floor and margins derived from these figures are listed below,
rounded up to 0.5 ps.

=========================== ========================= =========================
Figure                      cpr_lane slow / fast (ps) cpr_top slow / fast (ps)
=========================== ========================= =========================
hold floor at sign-off      7.0 (fast)                5.5 (fast)
margin after cts            9.0 / 11.0                6.5 / 10.0
margin after grt            8.5 / 11.5                6.5 / 21.0
margin of the routed repair 8.5 / 9.0                 6.5 / 16.0
=========================== ========================= =========================

The routed repair's margin holds for its SDC read before or after its
extraction, which give the same figures at the top and 0.5 ps apart at
the lane (9.5 ps fast with the SDC on wires). The top's fast-corner
margins after grt and of the routed repair are set by ends of the output
stage fed from the lanes, whose cause is not known. The run record "Hold
Readings of Each Stage Against Sign-Off, Runs r73 and r73l" holds the
measurement.

4 Top-Level Ports
=================

The budgets of the functional ports are those of the Embrasure-CPR
Interface, section 2. They apply in all three modes and count from the
mean clock arrival at the registers, which the sign-off helper
``at_mean_arrival`` supplies once the clock tree is built. The remaining
ports are constrained as listed below.

====================== ============== ============================================
Ports                  Clock          Constraint
====================== ============== ============================================
``scan_in[8]``,        ``ring_clk``   10% of the period, in and out
``scan_out[8]``
other ``scan_in``,     ``clk``        10% of the period, in and out
``scan_out``
``rst_n``,             none           wire bounded to one ``clk`` period
``ring_rst_n``
``pwr_sw_good``        ``ring_clk``   half the period, and into the core
                                      synchronizer one ``clk`` period more
====================== ============== ============================================

The scan budget is 85 ps at full rate and 1 ns in shift mode. The chains
are timed at full rate as well, because the scan multiplexers stay in the
functional paths. Every chain of the top ends on a ``scan_out`` pin beside
its own registers, because a wire across the lanes does not fit the
full-rate budget (run r58, Embrasure-CPR Integration Notes, section 9).

5 Lane Boundary
===============

5.1 Budget
----------

Every lane input comes from a top register beside the lanes in cycle c + 1,
and every lane output goes to a top register in cycle c + 10, through a
clamp for lanes 2 and 3. The top takes 35% of the cycle (298 ps) on its
side of each lane pin, as an input delay and as an output delay, and the
lane has the rest, 528 ps after uncertainty. The minimum delays are 0, so
each level meets hold on its own. Scan pins share the same budget.

5.2 Derivation
--------------

The figures below are estimates at the slow corner from the kit's RVT
tables and the platform's wire resistance and capacitance. A flip-flop's
clock to output is 75 ps and its setup 28 ps, a clamp takes 27 ps, and
repeated wire on M4 to M6 costs about 1 ps per um. The farthest lane pin
is about 100 um from a top register in the west column or the east strip,
and the farthest lane register is 353 um from its pin.

The next table sets each side's need, with the 5% derate, against its
share.

========================================== ========= ========= =========
Path part                                  Need      Share     Margin
========================================== ========= ========= =========
top register to lane input pin             226 ps    298 ps    72 ps
lane input pin to lane register            440 ps    528 ps    88 ps
lane register to lane output pin           450 ps    528 ps    78 ps
lane output pin to top register            163 ps    298 ps    135 ps
========================================== ========= ========= =========

The top side of an input is the clock to output, 100 um of wire and one
fan-out stage to the four lanes. The lane side is set by ``rst_n``, which
reaches control registers along the whole strip. The lane side of an
output is its longest run from register to pin, and the top side is the
clamp, 100 um of wire and the setup. Flat timing across both levels
checks the sum with the real trees.

6 Exceptions
============

Each exception in the SDC carries its reason in a comment above it. The
exceptions are summarized below.

=========================================== ======= =========================================
Exception                                   Modes   Reason
=========================================== ======= =========================================
case analysis on ``scan_en``, ``test_mode``  all     the mode's test settings
case analysis on the clamp and clock gate   half    lanes 2 and 3 clamped and stopped
enables of lanes 2 and 3
maximum delay between ``clk`` and           all     each crossing ends on a synchronizer or
``ring_clk``, one ``clk`` period, no hold           on held data qualified by one
maximum delay from ``rst_n``,               all     asynchronous resets into their
``ring_rst_n``, no hold                             synchronizers
maximum delay from ``pwr_sw_good`` to       all     the board's asynchronous rail status
``clk``                                             into a core synchronizer
=========================================== ======= =========================================

The maximum delays ignore clock latency. No clock groups and no false paths
other than the hold ones above are used.

6.1 Endpoints Under Each Exception
----------------------------------

The top's sign-off counts the timing endpoints that each path exception
covers in each mode at the slow corner. The counts of the release run are
listed below, as ``make exception-table`` writes them from sign-off's
audit of the constraints.

.. include:: constraints_exceptions.rst
   :start-after: .. exceptions start
   :end-before: .. exceptions end

In func and half the reset exceptions cover only the stages of the reset
synchronizers and the output stage's reset register, which the core reset
clears asynchronously through the synchronizer's clear, and the crossings
cover only the synchronizers' first stages and the held data that a
synchronized request qualifies. In shift,
``test_mode`` bypasses the synchronizers, so ``rst_n`` reaches the
synchronous reset of each of the top's registers that has one, and the
reset bound of one core period covers those registers in place of a port
budget. With ``scan_en`` at 1 every register loads from its scan input, so
none of these paths is captured in shift, and the bound is no wider than
its reason. The reason given for each exception in the SDC is listed below.

.. include:: constraints_exceptions.rst
   :start-after: .. reasons start
   :end-before: .. reasons end

Case analysis holds the pins below in each mode. It removes paths rather
than bounding them, so sign-off counts no endpoints under it.

.. include:: constraints_exceptions.rst
   :start-after: .. cases start
   :end-before: .. cases end

7 Power Intent
==============

``upf/cpr_top.upf`` holds the power intent. Its domains are listed below.

================ ============ ================================================
Domain           Supply       Contents
================ ============ ================================================
PD_ALWAYS_ON     VDD, VSS     ``cpr_top`` with ``u_lane0`` and ``u_lane1``
PD_SWITCHED      VDD_SW, VSS  ``u_lane2`` and ``u_lane3``
================ ============ ================================================

Two isolation strategies cover every output of ``PD_SWITCHED`` with the
clamps that the RTL already holds in the always-on top. Both clamp to 0
while their signal is low: ``u_pwr_ctrl/upper_iso_n`` for ``inn_*`` and
``scan_out``, and ``data_iso_n``, from the output stage's copy of the
clamps-open register, for ``out_data``. ``make upf-check`` reads the
intent on the routed top and compares it with the netlist
(Embrasure-CPR Integration Notes, section 10). The board regulator switches
``VDD_SW``, so the intent has no power switch, and both rails run at the
same voltage, so it has no level shifter.

8 Flat Timing
=============

Sign-off times the top with the lane's timing views, which leave out the
paths inside each lane. ``make flat-timing`` therefore times the routed top
with the routed netlist and parasitics of every lane in place of the views.
The four instances ``u_lane0`` to ``u_lane3`` are linked from
``build/cpr_lane/final.v``, and each reads ``build/cpr_lane/final.spef``
under its own instance path. Both corners are run in every mode of the top,
one session for each pair, with the top's SDC of that mode.

The flow extracts one SPEF for each level, so the slow and the fast corner
read the same parasitics. The delay-line SRAM inside the lanes keeps the
derate that the lane's common SDC gives it. The port budgets are counted
from the mean clock arrival at the top's own registers, as at sign-off, and
the lanes' registers are not part of that mean.

The session takes the same timing settings as every other session of the
flow, and times each input of a gate alone, as sign-off's static timing
does. The router's timer can also give inputs that switch together a
delay of their own. That reading is taken after the reports, tabled and
printed, and not judged: on the layouts of run r55 it put 58 ps on a path
inside lane 0 that the same timer reads at +37.2 ps in the lane alone
(``runs/flat_timing_r55.rst``). On the layouts of run r65 it reads
+11.2 ps inside the lanes where each input alone reads +35.0 ps.

8.1 Results
-----------

Each run writes ``build/flat_timing/MODE_CORNER.rpt`` with the worst paths
of each path group, setup first at the slow corner and hold first at the
fast one. ``build/flat_timing/summary.tsv`` collects the runs, one row for
each mode and corner, with the columns below. Each figure of setup has a
column of the same name for hold.

======================== ===========================================================
Column                   Content
======================== ===========================================================
``setup_wns_ps``         worst slack of the whole design
``setup_tns_ps``         total negative slack
``setup_failing_ends``   endpoints with negative slack
``lane_setup_wns_ps``    worst slack at the registers and SRAMs inside the lanes
``setup_start``          start of the worst path
``setup_end``            end of the worst path
``setup_wns_joint_ps``   worst slack with inputs that switch together given a
                         delay of their own; ``setup_failing_ends_joint``,
                         ``hold_wns_joint_ps`` and ``lane_setup_wns_joint_ps``
                         alike (not judged)
``spef``                 parasitics read, the top's first
``seconds``              time of the session after start-up
======================== ===========================================================

``build/flat_timing/comparison.tsv`` sets the worse corner of each figure
against the top's own report of the final stage, where that report is not
older than the routed netlist. A lane column worse than the lane's own
report points at paths that the timing view does not model.

8.2 Failures
------------

The target fails on a missing netlist, SPEF, SDC or library, on a netlist
or SPEF that can't be read, and on any driven net of the top or of a lane
without parasitics (listed in ``MODE_CORNER.unannotated.txt``). It also
fails on negative slack that ``signoff/pending`` does not list. A slack
item is named ``cpr_top:slack:SIDE/MODE/CORNER`` (for example
``cpr_top:slack:setup/func/slow``), and the rows ``cpr_top:slack`` and
``flat_timing`` cover every such item.
