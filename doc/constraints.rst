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

Sign-off must leave a hold floor over the 8 ps uncertainty at every end.
The floor covers the final reading's difference from sign-off's and a
later metal-only ECO, which can reroute a neighbouring net but has few
spare cells to add delay. It is never under 5 ps. Each hold repair of the
flow aims at the floor plus the optimism of its stage's reading against
sign-off's, so that a stage whose reading is close to sign-off's adds
little surplus.

The differences were measured on release 1.3 (runs r73 and r73l) over
the ends within 30 ps of the former 10 ps margin whose fan-in did not
change after the stage. The optimism is sign-off's slack less the
stage's, at the 5th percentile from the low end, with its sign turned.
The fast corner sets every figure, since at the slow corner only 3 to
11 ends lie in the window. The ECO allowance is the 95th percentile of
the shift in early arrival when an end's net loses its largest coupling
to one neighbour and its own route grows by 5 um. The table below gives
the derivation, rounded up to 0.5 ps.

=============================== ============== ==============
Figure (ps, fast corner)        ``cpr_lane``   ``cpr_top``
=============================== ============== ==============
ECO allowance                   6.60           5.32
Final reading's optimism        0.07           0.03
Hold floor at sign-off          7.0            5.5
Optimism after the clock tree   2.22           2.07
Optimism after global routing   2.83           2.92
Optimism of the routed repair   1.38           1.48
Margin after the clock tree     9.5            8.0
Margin after global routing     10.0           8.5
Margin of the routed repair     8.5            7.0
Margin on final parasitics      7.5            6.0
=============================== ============== ==============

The ends beyond the 5th percentile are left to the last repair, which
reads the final extractor's parasitics and repeats sign-off within
0.2 ps. The largest of them are the top's lane outputs into the east
strip, read up to 19.9 ps better than sign-off after global routing and
11.5 ps better by the routed repair. The router's extraction spreads the
resistance of a long clock trunk of the east strip differently from the
final extractor and gave it a 10.7 ps shorter Elmore delay (run r74).
The measurement is recorded in the run record "Hold Readings of Each
Stage Against Sign-Off, Runs r73 and r73l".

The same last stage holds the top's setup slack on the final parasitics at
5.5 ps, the top's ECO allowance rounded up, since a later metal-only change
can slow a path as much as it can speed one. Cells on the data path of
each end under it take their SLVT twins, which keep the footprint and the
wires. The routed repair reads the router's extraction and can leave long
paths across the lanes a few picoseconds short of sign-off.

Paths from the top into the lanes' inputs are held at 35 ps on the same
parasitics. In run r91 the lanes' timing views gave the path from the
top's delay-line write slot into lane 0's write address 27.7 ps more
setup slack than flat timing with the lanes' routed netlists did, so the
margin is that difference plus the ECO allowance, rounded up. The cause
of the difference inside the lane's view was not traced, and flat timing
remains the check of these paths.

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
lane has the rest, 528 ps after uncertainty. Scan pins share the same
budget. The minimum delays are 0, so each level meets hold on its own,
except at the lane's ``sym_`` and ``st_`` inputs, which take 30 ps.

Those inputs come straight from top registers, which at the fast corner
of release 1.3 (run r73) were clocked 0.3 ps after the lane's reference
register and held their data 45.7 ps past it (38.6 ps clock to output and
one inverter). The lane counts on 30 ps of that. The top checks the rest
at the lane pins through the lane's timing view, and flat timing checks
the sum. With a minimum delay of 0 the lane spent 945 hold buffers on its
``in_symbols`` registers, while the top read 86.9 ps of hold slack at
the same pins.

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
