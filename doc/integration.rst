..
   ---------------------------------------------------------------------------
   integration.rst
   Notes for placing Embrasure-CPR in the chip
   ---------------------------------------------------------------------------

================================
Embrasure-CPR Integration Notes
================================

1 Design
========

Embrasure-CPR tracks the carrier phase and gain of one digital subcarrier.
The chip places four of them, one per subcarrier. Each is the hard block
``cpr_top``, which holds four instances of the lane partition ``cpr_lane``
(``u_lane0`` to ``u_lane3``) as horizontal strips between a west column and
an east strip. The equalizer connects on the west edge, the demapper on the
east edge, the register ring and the power switch handshake on the north
edge and scan on the south edge. N is 10, so a block carries 40 symbols
(1280 bits) per ``clk`` cycle in each direction.

Lanes 2 and 3 run on the switched rail ``VDD_SW``. Everything else,
including every port of ``cpr_top``, runs on ``VDD``. The chip sees one
block with always-on ports, its bumps on three rails and two board signals
(``pwr_sw_iso`` and ``pwr_sw_good``) for the regulator of ``VDD_SW``.

The outline, pin and bump tables below are included from
``doc/integration_tables.rst``, which ``make integration-tables`` writes
from the routed top, the lane's abstract and the bump sites of the build.
Its header names the run and commit, and the target is run again after
every new layout.

2 Outline
=========

2.1 Size
--------

The block, the lane and the SRAMs have the sizes below.

.. include:: integration_tables.rst
   :start-after: .. outline start
   :end-before: .. outline end

The die target is about 2:1, long east to west, within 95,300 um2. The
delay-line SRAM ``fakeram7_64x320`` is generated from the kit's 64 x 256
macro (Embrasure-CPR Delay-Line SRAM, section 1), so its size, and with it
the lane's, is an estimate.

2.2 Placement
-------------

The lanes and SRAMs stand as listed below, with the lanes' own SRAMs in
lane coordinates. ``u_lane0`` is in the north and ``u_lane3`` in the south,
so the switched rail covers one region.

.. include:: integration_tables.rst
   :start-after: .. placement start
   :end-before: .. placement end

The spaces around the lanes are listed below. The channels between lanes
0 and 1 and between lanes 1 and 2 hold repeater rows on ``VDD``. The
channel between lanes 2 and 3 lies under ``VDD_SW`` and holds no rows.

.. include:: integration_tables.rst
   :start-after: .. margins start
   :end-before: .. margins end

3 Pins
======

3.1 Block pins
--------------

Every signal pin stands on the die edge, on M4 on the west and east edges
and on M5 on the north and south edges. The table below gives each port by
interface and side. Positions run from the south end of the west and east
edges and from the west end of the north and south edges, and the bit at
each end of a run of pins is given. Each lane's 320 bits of ``eq_data``
lie across that lane's rows, and ``dm_data`` in the same way on the east
edge, so the equalizer and the demapper each meet the block as four
groups of 320 bits.

.. include:: integration_tables.rst
   :start-after: .. top pins start
   :end-before: .. top pins end

3.2 Lane pins
-------------

The lane's abstract (``cpr_lane.lef``) is needed only to read the top's
DEF or to time the block flat. Its pins are listed below. The west edge
faces the top's west column on M4, and the east edge the east strip on M6.

.. include:: integration_tables.rst
   :start-after: .. lane pins start
   :end-before: .. lane pins end

4 Power
=======

4.1 Rails and bumps
-------------------

The block has three rails: ``VDD`` (always on, 0.70 V), ``VDD_SW``
(lanes 2 and 3, 0.70 V, switched off by the board regulator at half rate)
and ``VSS``. The top has no supply pins of its own. Its M8 and M9 mesh of
1.6 um straps at 8 um is fed from bump sites on M9, 16 um pads on a 50 um
grid with power and ground alternating in both directions. A power site
over lane 2 or 3 feeds ``VDD_SW``. The sites of each rail are counted
below.

.. include:: integration_tables.rst
   :start-after: .. bumps start
   :end-before: .. bumps end

The exact sites are handed off as ``cpr_top.bumps.tsv`` (section 12), and
the package must connect every one of them. Each lane takes its supply from the top's M7
straps on its own M6 supply pins, listed below.

.. include:: integration_tables.rst
   :start-after: .. lane supply start
   :end-before: .. lane supply end

4.2 Drop
--------

The static drop of the block from its bumps to the cells is limited to
2.4% of the supply at the workload power (3% at 1.25 times that power),
shared between the levels as follows.

========== ============= ============================================
Level      Share         Result
========== ============= ============================================
top        2.0% (14 mV)  1.06% on VDD and VSS at sign-off (run r39)
lane       0.4% (2.8 mV) 2.61 mV estimated at the floorplan (run r19),
                         sign-off check open
========== ============= ============================================

The drop ahead of the bumps belongs to the chip and the package. A lane
draws about 30.7 mW and the top 151.3 mW in all at the workload, by the
floorplan estimate (Power Grid and Bumps, Runs r19 to r22, section 3).

5 Clocks
========

The block has two clocks, asynchronous to each other, both driven by the
chip. Their periods are given below.

============ ======= ============== ============ ====================
Clock        Pin     Func and half  Shift        Tree
============ ======= ============== ============ ====================
``clk``      west    851 ps         10 ns        built in the block
``ring_clk`` north   10 ns          10 ns        built in the block
============ ======= ============== ============ ====================

The block builds its own trees and gates the clocks of lanes 2 and 3 in
the top. It assumes of each clock a setup uncertainty of 25 ps and a hold
uncertainty of 8 ps, which must cover the chip's jitter at the pin. Both
clocks must run whenever either reset is asserted or released. Crossings
between them end on two-flop synchronizers or on held data, so the chip
need not relate their phases.

6 Timing at the Edges
=====================

6.1 Budgets
-----------

The budgets are external delays that the block leaves to the chip. They
count from the block's mean clock arrival at its registers, not from the
clock pin, and are listed below.

================= ========= ========== ====================================
Ports             Clock     Budget     Use by the chip
================= ========= ========== ====================================
``eq_valid``,     clk       553 ps     equalizer register to the pin
``eq_data``
``eq_phase``,     clk       553 ps     pin to the equalizer's register
``eq_drift``
``dm_ready``      clk       385 ps     demapper register to the pin
``dm_*`` outputs  clk       385 ps     pin to the demapper's register
``ring_*``,       ring_clk  5 ns       half the ring period, either way
``pwr_sw_iso``
``pwr_sw_good``   async     5 ns       synchronized on both clocks
``scan_in``,      clk or    10% of the chain 8 on ``ring_clk``, the
``scan_out``      ring_clk  period     rest on ``clk``
``rst_n``,        async     851 ps     wire into the reset synchronizers
``ring_rst_n``
================= ========= ========== ====================================

Every minimum delay is 0, so the block meets hold with no delay outside
it. The slack of the routed block against these
budgets is listed below, with ``none`` where no path is timed (the resets
are not checked for hold).

.. include:: integration_tables.rst
   :start-after: .. port slack start
   :end-before: .. port slack end

6.2 Equalizer
-------------

A block is one ``clk`` cycle with ``eq_valid`` at 1, and symbol s lies at
``eq_data`` bits 32s + 31 to 32s (Embrasure-CPR Specification, section 1).
The block has no ready signal and takes one block per cycle. ``eq_phase``
and ``eq_drift`` are registers that carry the phase and drift for the block
that is in the west input registers in the same cycle. The equalizer must
hold ``eq_valid`` low while the block changes rate and until
STATUS.settings_loaded reads 1 after a core reset, and software should
write the equalizer's frequency estimate to DRIFT_INIT before traffic
starts, within about 2 MHz of the true offset.

6.3 Demapper
------------

The demapper port is a valid and ready interface. A block is transferred
at each rising edge of ``clk`` with ``dm_valid`` and ``dm_ready`` at 1.
``dm_valid`` never depends on ``dm_ready`` in the same cycle, and a block
stays on the port unchanged until it is transferred, except on a rail fault
(section 8.3). With ``dm_ready`` held at 1 the port delivers one block per
cycle. ``dm_lanes`` bit l is 1 when lane l carried data, and the data of an
absent lane is 0. The demapper must accept blocks at the input rate on
average, because the output FIFO holds 8 blocks and drops a block that
finds it full (Embrasure-CPR Interface, section 4).

7 Resets
========

Each reset is asserted asynchronously and released synchronously inside
the block. At power-up both are asserted together, with both clocks
running. The minimum lengths are given below.

=============== ======================= =======================================
Reset           Minimum low time        Clears
=============== ======================= =======================================
``rst_n``       16 ``clk`` periods      core datapath, output flow, lanes
``ring_rst_n``  4 ``ring_clk`` periods  ring node, registers, power sequencer
=============== ======================= =======================================

After ``rst_n`` rises the block reloads its rate and settings from the
ring, within 24 ``ring_clk`` periods while ``ring_rst_n`` is high, and
ignores ``eq_valid`` until then. A ring reset alone closes the clamps of
lanes 2 and 3, stops their clocks, holds them in reset and raises
``pwr_sw_iso``, while the core keeps its rate. What each reset alone does
at the ports is given in the Embrasure-CPR Interface, section 3.

8 Half Rate and the Switched Rail
=================================

The 400G modes run the block at half rate, in which only lanes 0 and 1
carry symbols and the board turns ``VDD_SW`` off. Entry and exit are run
by the power sequencer on ``ring_clk``, started by a write of CONTROL.

8.1 Entry to half rate
----------------------

Software stops the equalizer stream and writes CONTROL.rate_half = 1. The
sequencer then gives the core the half rate, waits until
no full-rate block is left (the demapper must keep ``dm_ready`` up), closes
the clamps of lanes 2 and 3, stops their clocks, holds their resets and
raises ``pwr_sw_iso``. Only then may the board turn ``VDD_SW`` off.

8.2 Return to full rate
-----------------------

Software stops the stream and writes CONTROL.rate_half = 0. The sequencer
lowers ``pwr_sw_iso``, which asks the board to turn ``VDD_SW`` on, and
waits until ``pwr_sw_good`` has been 1 without a break for 4096
``ring_clk`` periods (40.96 us at 100 MHz). It then starts the lanes'
clocks, releases their resets, opens the clamps if ``pwr_sw_good`` is still
1 and gives the core the full rate. If ``pwr_sw_good`` falls before the
clamps open, the wait starts again. POWER.busy reads 0 when a sequence is
done.

The board must keep the rules below (Embrasure-CPR Interface, section
7.3).

* ``VDD_SW`` is turned off only while ``pwr_sw_iso`` is 1.
* ``pwr_sw_good`` falls within 20 us of a turn-off, which is shorter than
  the wait on return.
* ``pwr_sw_good`` is 1 only while ``VDD_SW`` is within its operating range.
* Every level of ``pwr_sw_good`` lasts at least 3 ``ring_clk`` periods.

8.3 Rail fault
--------------

A fall of ``pwr_sw_good`` while the clamps are open, or asked to open, is
a rail fault. The core sees it through its own synchronizer on ``clk``,
closes the clamps, stops and resets lanes 2 and 3, marks them absent in
every block in flight and latches STATUS.rail_fault and POWER.fault.
``dm_data`` of lanes 2 and 3 may be unknown in blocks taken in the first
four ``clk`` cycles after the fall, and every demapper output is known from
the fifth rising edge of ``clk``. The latch holds whatever ``pwr_sw_good``
does next, and the lanes return only through the sequence of section 8.2.

9 Test
======

Scan shifts at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
at 1. ``test_mode`` holds the clamps of lanes 2 and 3 open, opens the lane
clock gates and bypasses the reset synchronizers, so ``VDD_SW`` must be on
during test. The chains and their rails are listed below.

=========== =================== ========= ========
Chains      Domain              Clock     Rail
=========== =================== ========= ========
0 to 7      ``cpr_top``         clk       VDD
8           ``cpr_top``         ring_clk  VDD
9 to 16     ``u_lane0``         clk       VDD
17 to 24    ``u_lane1``         clk       VDD
25 to 32    ``u_lane2``         clk       VDD_SW
33 to 40    ``u_lane3``         clk       VDD_SW
=========== =================== ========= ========

Each chain lies within one rail and one clock, and none ends on the first
stage of a synchronizer. ``scan_en`` and ``test_mode`` must be 0 in
mission mode, where the constraints hold them by case analysis.

10 Power Intent
===============

``cpr_top.upf`` (UPF 2.1) describes the two domains below.

================ ============ ================================================
Domain           Supply       Contents
================ ============ ================================================
PD_ALWAYS_ON     VDD, VSS     the top's scope with ``u_lane0`` and ``u_lane1``
PD_SWITCHED      VDD_SW, VSS  ``u_lane2`` and ``u_lane3``
================ ============ ================================================

Every output of ``PD_SWITCHED`` passes a ``cpr_iso_and`` clamp
(``AND2x2_ASAP7_75t_R``) in the always-on top, so the intent's isolation
strategies name cells that the netlist already holds, and implementation
adds none. The outputs of the two lanes are covered as follows.

================== ============================== ========== ===========================
Strategy           Outputs                        Clamps     Isolation signal
================== ============================== ========== ===========================
lane_clamps        ``inn_*``, ``scan_out``        130        ``u_pwr_ctrl/upper_iso_n``
lane_data_clamps   ``out_data``                   640        ``data_iso_n``
================== ============================== ========== ===========================

Both clamp to 0 with their signal low and draw from the always-on set.
``data_iso_n`` comes from the output stage's own copy of the clamps-open
register, which stands in the east strip beside the ``out_data`` clamps.
Both rails run at 0.70 V, so the intent holds no level shifter, and the
board switches ``VDD_SW``, so it holds no power switch. Its power state
table has the states ``full_rate`` (all on) and ``half_rate`` (``VDD_SW``
off).

The chip's intent must load this file in the scope of each block
instance, connect the supply ports ``VDD``, ``VDD_SW`` and ``VSS`` to its
own nets, keep ``VDD_SW`` of each block as a rail that the board may turn
off on its own, and add no isolation at the block's ports, which are all
on ``VDD``. Where the four trackers share one ``VDD_SW``, the board may
turn it off only while ``pwr_sw_iso`` of every block is 1.

``make upf-check`` reads the intent with the layout tool on the routed
top and compares it with the netlist: every supply net exists with its
type, every supply pin lies on the nets of its domain, and
each of the 770 lane outputs enters exactly one clamp of its strategy,
whose function clamps to the stated value at the stated sense and whose
enable comes from the registers of the named signal. ``make
upf-check-bad`` runs the same check on ``tests/cases/bad_upf_clamp.upf``,
which leaves ``u_lane3/scan_out`` out of the strategies, and passes only
when the check finds those 8 outputs uncovered. The open OpenROAD build
cannot read this intent, because its ``read_upf`` lacks the supply port,
net and set commands.

11 Keep-outs and Layers
=======================

The block uses every layer from M1 to M9 over its whole outline. Signals
route on M2 to M7 in the top and on M2 to M6 in the lanes, and M8 and M9
carry the supply mesh under the bumps. The chip must therefore route
nothing over the block and reach it only at its edge pins and its bump
sites. The pins stand on the die edge on the kit's tracks, and the chip's
wires must meet them on M4 (west, east) and M5 (north, south). No margin
is left between the block's cells and its edge.

12 Hand-off Views
=================

12.1 Views
----------

``make handoff`` writes the views into ``build/handoff`` with
``manifest.csv``, which gives for each file its view, level, mode and
corner, whether it is an estimate and why, its source in the build, the
run name (``HANDOFF_RUN``, by default ``git describe``), the commit and its
SHA-256. The views are listed below.

======================================= ============================================================
Files                                   View
======================================= ============================================================
``cpr_top.def``, ``cpr_top.odb``        routed top (the .odb for the layout tool only)
``cpr_top.gds``                         top merged with the four lane layouts
``cpr_lane.lef``                        lane abstract with signal and supply pins and obstructions
``cpr_lane.{slow,typical,fast}.lib``    lane timing model, one session per corner
``cpr_lane.gds``, ``cpr_lane.def``      lane layout and routed lane
``<level>.v``, ``<level>.power.v``      routed netlists, without and with supply pins
``<level>.{slow,typical,fast}.spef``    parasitics of each level
``<level>.<mode>.<corner>.sdc``         constraints with the port budgets resolved
``cpr_top.upf``                         power intent
``cpr_top.bumps.tsv``                   bump sites, rail and centre of each 16 um pad on M9
======================================= ============================================================

Each Liberty view is written in a session with that corner alone, from the
lane's func SDC without its ``set_driving_cell`` lines. The kit's
extraction rules hold one process corner, so the three SPEF files of a
level are copies of the flow's final extraction, which is made with the
extractor that sign-off uses.

12.2 Estimates
--------------

The views below rest on the generated SRAM or on a typical-only SRAM
model, and ``manifest.csv`` marks them as estimates.

=================================== ==========================================================
Views                               Reason
=================================== ==========================================================
lane Liberty, all corners           delay-line SRAM arcs from the generated ``fakeram7_64x320``
                                    view, derived from the kit's typical-only model
lane LEF and DEF, top DEF and ODB   placed around the generated SRAM's footprint
lane and top GDS                    ``fakeram7_64x320`` and ``fakeram_256x64`` have no layout
                                    and stand as empty cells
=================================== ==========================================================

The constraints derate both SRAMs by 10% each way in place of slow and fast
views (Embrasure-CPR Timing Constraints, section 3).

12.3 Constraints
----------------

The port budgets of the constraints in ``constraints/`` count from the
mean clock arrival at the registers, which a procedure of the sign-off
installation finds once the tree is built. Integration does not have that
procedure, so the hand-off SDC holds the resolved values. For each level,
mode and corner, the routed database and its SPEF are read with the
corner's libraries, the mode's SDC is read with the tree declared and the
clocks propagated, and the result is written with ``write_sdc``. Each port
delay then names the register clock pin that lies nearest the mean arrival
as its reference pin, with the budget of section 6.1 as its value. The
pin chosen can differ between corners, so there is one file per corner.

To show that these are the same budgets, each written SDC is read alone in
a new session on the same database, and the worst setup and hold slack
through every group of ports must equal, to 1 fs, the slack found with the
mode's own SDC. In the hand-off of run 9ca7a53-dirty all 21 files (lane
func and shift, top func, half and shift, each at three corners) passed. The comparison also fails when the
written file still calls the procedure. ``make handoff-sdc-check-bad``
cuts the ``sym_data`` budget of the lane's func SDC at the slow corner to
100 ps and passes only when the comparison fails there. In run
9ca7a53-dirty the setup slack of ``sym_data`` moved from 272.518 ps to
470.368 ps, by exactly the 197.85 ps taken off.

13 Open Items
=============

The items below are open. The first five are listed in ``signoff/pending``.

* The lane's power and drop checks stop on the locked power entry of the
  64 x 256 SRAM, so the top's check of its levels stays open.
* At N = 10 the closed-loop model loses lock on one of three seeds.
* The top's own core is 48.9% full against about 63%.
* A block sent in the cycle before the settings transfer that starts
  acceptance after a core reset takes the earlier rate tag.
* The flow's own report of the routed top misses setup by 4.8 ps at one
  end, where sign-off passes.
* The die and lane outlines and the delay-line SRAM size are being
  changed, so the tables of sections 2 to 4 and 6.1 must be written again
  with ``make integration-tables`` and the views with ``make handoff``.
* The SRAMs have no layout and no slow or fast timing views.
* The chip's package and the drop ahead of the bumps are not part of these
  notes.
