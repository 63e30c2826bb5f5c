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

The figures of these notes are those of the layouts of run r93 (release
1.6, commit 08b70b9) unless another run is named. The outline, pin, bump
and port slack
tables are included from ``doc/integration_tables.rst``, which ``make
integration-tables`` writes from the routed top, the lane's abstract, the
bump sites and the hand-off constraints. Its header names the run and
commit, and the target is run again after every new layout.

1.1 Releases
------------

Release 1.6 is the hand-off base and the base of the next metal-only
ECO. Its top is built from the RTL of release 1.5 with the rail-fault
latch of the power controller mended (Embrasure-CPR Design Review
Findings, R9-1). What software sees changes in one place: a fall of
``pwr_sw_good`` just before the clamps close on entry to half rate ends
the sequence in the fault state with POWER.fault at 1, as any fall during
a sequence does (section 8.3). The lane is that of release 1.5. The top
holds 3,153 hold buffers, because its clock tree reaches the east strip
later than that of release 1.5, and the port registers' clock spread
stands at 31.8 ps of its 42.6 ps limit. The outline, ports, bump counts
and pitch and the plan of the power grid are those of release 1.5
(sections 3 and 4). Release 1.5 stays rebuildable from commit 8546a7b.

Release 1.5 is built from the RTL of release 1.4 with four faults of the
top's own logic mended (Embrasure-CPR Design Review Findings, R8-1 to
R8-4). What software sees changes in three places: a ring reset alone
keeps the core's settings and tracked drift through later settings
transfers (section 7), STATUS and POWER.good show the core from the first
word after a ring reset, and a rail fault during a power sequence ends it
in the fault state (section 8.3). The lane's layout is that of release
1.4. The top held 2,158 hold buffers, and its west column is one site
column (0.432 um) wider, sized from the top's synthesized cells. The
ports, the bump counts and pitch and the plan of the power grid are those
of release 1.4, while the pins and bump sites stand up to 0.5 um further
east (sections 3 and 4). Release 1.4 stays rebuildable from
commit fbec2c0.

Release 1.4 is built from the RTL of release 1.3 with a flow that repairs
hold to derived margins, with the kit's delay cells and a last repair on
the final parasitics, and with BUFx8 leaves in the lane's clock tree. It
holds 2,808 hold buffers in the top and 284 in each lane, against 9,667
and 1,266 at release 1.3. The ports, outline, pins, bumps and power grid
are those of release 1.3. Inside the block the lane counts on 30 ps of
the top's hold at its ``sym_`` and ``st_`` inputs (Embrasure-CPR Timing
Constraints, section 5.1), which the top's timing checks at the lane
pins. Release 1.3 stays rebuildable from commit 9e3500b.

Release 1.3 is a new base, built from its own RTL at both levels. It
holds the reset values of the noise settings of release 1.2 in the RTL
(section 7), puts the output stage's test-mode reset select behind a
wrapper, and adds spare cells to both levels (section 13). ``make
signoff`` rebuilds both levels at eight threads, signs them off, lane
first, and runs the project's own checks, and ``make handoff`` writes the
views from those layouts.

Release 1.2 is commit fae4dfd, with the lane of run r65l and the top of
run r66, which is the top of run r65 with 24 reset gates added by an ECO.
Its outline, pins, bumps, grid and clock tree are those of run r65, and
its worst slack differs by 0.13 ps at most
(``runs/eco_noise_defaults.rst``). Release 1.2 is rebuilt from its own
commit in a clone that has no lock beside it, where the lock check does
not apply, as its release run was. The lock now holds the testbench of
release 1.2 as folded into the base, while the tree of release 1.2 keeps
the testbench of release 1.1 and carries the ECO's testbench as a patch.

Release 1.1 is commit f88379d with the layouts of run r65, and release
1.0 is commit 63c310e with those of run r55. Both keep the testbench of
release 1.0 in their trees, so they too are signed off only in a clone
without the lock.

2 Outline
=========

2.1 Size
--------

The block, the lane and the SRAMs have the sizes below.

.. include:: integration_tables.rst
   :start-after: .. outline start
   :end-before: .. outline end

The lane is 192 rows (51.84 um) high, so the four lanes and the three
channels of 4.32 um between them give a die height of 220.32 um. The die
width is the west column (56.592 um), the lane (378.162 um) and the east
strip (20.034 um), 454.788 um in all. The west column is sized from the
top's synthesized cells, and it was one site column narrower (56.160 um)
at releases 1.3 and 1.4. The die is 2.06:1, long east to west, and its
100,199 um2 lie within the area goal of 100,650 um2, which is 63% of the
routed cells and SRAMs of every level at release 1.0. With the routed
cells of release 1.6 the die stands at 62.7% (62.9% at release 1.4), of
which the spare cells of both levels are 273.6 um2.

Each lane holds the ring detector of the Embrasure-CPR Specification,
section 2.5, which added 8.5% to the lane's cells (7,615 to 8,262 um2 after
the scan swap). The lane grew in length to take them, and stands at 67.2%
of its own core after routing at release 1.3 and 66.7% at release 1.4. The
delay-line SRAM ``fakeram7_64x320`` is generated from the kit's 64 x 256
macro at 41.58 x 46.80 um (Embrasure-CPR Delay-Line SRAM, section 3.2), so
its size, and with it the lane's, is an estimate.

2.2 Placement
-------------

The lanes and SRAMs stand as listed below, with the lanes' own SRAMs in
lane coordinates. ``u_lane0`` is in the north and ``u_lane3`` in the south,
so the switched rail covers one region.

.. include:: integration_tables.rst
   :start-after: .. placement start
   :end-before: .. placement end

The two delay-line SRAMs of a lane face each other across a channel of
60 um at the lane's east end. The east SRAM stands 1.026 um in from the
lane's east edge, one halo rounded to the site grid, where the output
wires come down to the pins. The rows over both SRAMs hold no cells and
are left to those wires.

The channel between lanes 0 and 1 holds 11 repeater rows on ``VDD`` and
the channel between lanes 1 and 2 holds 8. The channel between lanes 2
and 3 lies under ``VDD_SW`` and holds no rows. The spaces around the lanes
are listed below.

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
DEF. The lane has 476 pins on its west edge, facing the top's west column,
and 335 on its east edge, facing the east strip, all on M4. They are listed
below in lane coordinates.

.. include:: integration_tables.rst
   :start-after: .. lane pins start
   :end-before: .. lane pins end

4 Power
=======

4.1 Rails and bumps
-------------------

The block has three rails: ``VDD`` (always on, 0.70 V), ``VDD_SW``
(lanes 2 and 3, 0.70 V, turned off by the board at half rate) and ``VSS``.
The top has no supply pins of its own. M7 straps 0.64 um wide every
5.5043 um meet the lanes' M6 supply pins, and M8 and M9 carry a mesh of
1.8 um straps with one strap of each rail every 5.6 um. The mesh is fed
from bump sites on M9, 16 um pads on a 50 um grid in five rows, with one
column over the east strip and the rows centred on the die. Power and
ground alternate in both directions. A power site whose pad lies wholly
over lanes 2 and 3 feeds ``VDD_SW``, every other power site feeds
``VDD``, and the power sites of the middle row over the lanes, which would
stand over the gap between the rails, are left empty. The sites of each
rail are counted below.

.. include:: integration_tables.rst
   :start-after: .. bumps start
   :end-before: .. bumps end

The exact sites are handed off as ``cpr_top.bumps.tsv`` (section 12), and
the package must connect every one of them. Each lane takes its supply
from the top's M7 straps on its own M6 supply pins. The pins stop about
2 um short of the lane's east edge and are listed below.

.. include:: integration_tables.rst
   :start-after: .. lane supply start
   :end-before: .. lane supply end

4.2 Drop
--------

The static drop of the block from its bumps to the cells is limited to
2.4% of the supply at the workload power, which is 3% at 1.25 times that
power. The levels share it as shown below.

========== ================ =========== ================================================
Level      Limit            Measured    Run
========== ================ =========== ================================================
top        2.1% (14.7 mV)   1.95%       r93, VDD_SW, lanes at 35.6 mW
lane       0.3% (2.1 mV)    0.22%       r93l, the lane of release 1.4
========== ================ =========== ================================================

A lane drew 35.6 mW at the workload at sign-off (run r93l, as in runs
r84l and r90l), against
35.9 mW at release 1.3 (run r72l), 35.7 mW at release 1.2 (run r65l) and
35.8 mW at release 1.0 (run r55). The top's grid was sized at the 50 um
bump pitch with each lane counted at the power of release 1.0
(Embrasure-CPR Specification, section 6.4). The drop ahead of the bumps
belongs to the chip and the package.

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
it. The slack of the routed top of run r93 against these budgets, as
timed in the hand-off of run r93, is listed below in ps, with
``none`` where no path is timed (the resets are not checked for hold).

.. include:: integration_tables.rst
   :start-after: .. port slack start
   :end-before: .. port slack end

6.2 Equalizer
-------------

A block is one ``clk`` cycle with ``eq_valid`` at 1, and symbol s lies at
``eq_data`` bits 32s + 31 to 32s (Embrasure-CPR Specification, section 1).
The block has no ready signal and takes one block per cycle. ``eq_phase``
and ``eq_drift`` are registers that carry the phase and drift for the block
that is in the west input registers in the same cycle.

A block is accepted when the settings are loaded in the cycle in which the
block is at the port, and it takes the rate of that same cycle
(Embrasure-CPR Specification, section 5.4). After a core reset the block
ignores ``eq_valid`` until the ring has reloaded the rate and settings.
The reload acts at one rising edge of ``clk``, at most 24 ``ring_clk``
periods after ``rst_n`` rises while ``ring_rst_n`` is high. The block
sampled at that edge is ignored, and blocks from the next edge on are taken
in with the reloaded rate (Embrasure-CPR Interface, section 3.1).
STATUS.settings_loaded reads 1 once the reload is done.

During a rate change ``eq_valid`` stays low from the CONTROL write until
POWER.busy reads 0 (section 8). Software should write the equalizer's frequency estimate to
DRIFT_INIT before traffic starts, within 8 MHz of the true offset
(Embrasure-CPR Specification, section 3.3.3).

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
ring as described in section 6.2. A ring reset alone closes the clamps of
lanes 2 and 3, stops their clocks, holds them in reset, raises
``pwr_sw_iso`` and clears the rail fault latch, while the core keeps its
rate. What each reset alone does at the ports is given in the
Embrasure-CPR Interface, section 3.1.

A ring reset alone leaves the core its noise settings and the tracked
drift. The ring registers then read their reset values, and each later
settings transfer, the one of the return to full rate included, loads
only the settings that software has written since the ring reset. Software
that writes the settings again with the values it used changes nothing in
the core, because the drift preset acts only on a changed DRIFT_INIT.
STATUS and POWER.good show the core's state from the first word that the
node takes after the ring reset.

The ring reset returns every ring register to its reset value, and the
core reset alone leaves the ring registers as they are. The five noise
settings reset to the settings of the closed-loop runs at 100 kHz
linewidth (Embrasure-CPR Specification, section 3.8). Release 1.2 set
these values by an ECO on the routed top of release 1.1, and release 1.3
holds them in its RTL. Software that writes every setting before traffic
sees no change between releases. The table below gives what software
reads in each release after power-up or a ring reset, before it writes
the registers.

============ ============ ============ ============ ============
Register     Release 1.0  Release 1.1  Release 1.2  1.3 and later
============ ============ ============ ============ ============
ID           0xC9EA       0xC9EA       0xC9EA       0xC9EA
Q_PHASE      0x0040       0x0040       0x38D0       0x38D0
Q_DRIFT      0x0001       0x0001       0x0001       0x0001
Q_GAIN       0x0010       0x0010       0x0004       0x0004
R_FLOOR      0x0100       0x0100       0x0010       0x0010
P_INIT       0x1000       0x1000       0x2000       0x2000
DRIFT_INIT   0x0000       0x0000       0x0000       0x0000
============ ============ ============ ============ ============

The ID has read 0xC9EA (N = 10) in every release, although the interface
of releases 1.0 and 1.1 gave 0xC9E8.

8 Half Rate and the Switched Rail
=================================

The 400G modes run the block at half rate, in which only lanes 0 and 1
carry symbols and the board turns ``VDD_SW`` off. Entry and exit are run
by the power sequencer on ``ring_clk``, started by a write of CONTROL.

8.1 Entry to half rate
----------------------

Software stops the equalizer stream and writes CONTROL.rate_half = 1.
``eq_valid`` stays low from the CONTROL write until POWER.busy reads 0.
The sequencer then gives the core the half rate, waits until no valid
block is in the input registers or the loop, no full-rate block is in the
lanes and the lane FIFOs are empty (the demapper must keep ``dm_ready``
up), closes
the clamps of lanes 2 and 3, stops their clocks, holds their resets and
raises ``pwr_sw_iso``. Only then may the board turn ``VDD_SW`` off. This
write runs the sequence from any state, so it also sets the core to half
rate after a ring reset or a rail fault.

8.2 Return to full rate
-----------------------

Software stops the stream and writes CONTROL.rate_half = 0, and
``eq_valid`` stays low from the CONTROL write until POWER.busy reads 0. The
sequencer lowers ``pwr_sw_iso``, which asks the board to turn ``VDD_SW``
on, and waits until ``pwr_sw_good`` has been 1 without a break for 4096
``ring_clk`` periods (40.96 us at 100 MHz), counted after ``pwr_sw_iso``
falls. It then starts the lanes'
clocks, releases their resets, opens the clamps if ``pwr_sw_good`` is still
1 and gives the core the full rate. If ``pwr_sw_good`` falls before the
clamps open, the wait starts again. POWER.busy reads 0 when a sequence is
done. A CONTROL write made while a sequence runs is acted on when that
sequence ends, with the rate_half value that the register then holds,
unless a rail fault ends the sequence (section 8.3).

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
every block in flight and latches STATUS.rail_fault and POWER.fault. The
fault also freezes the history log.

Blocks already in the port buffer lose lanes 2 and 3 as well.
Their ``dm_lanes`` bits 3:2 clear and their data in those lanes becomes 0
while ``dm_valid`` stays 1. ``dm_lanes``, ``eq_phase`` and ``eq_drift``
never go unknown. ``dm_data`` of lanes 2 and 3 may be unknown in blocks
taken in the first four ``clk`` cycles after the fall, and every demapper
output is known from the fifth rising edge of ``clk``.

The latch holds whatever ``pwr_sw_good`` does next. The ring side follows
within 6 ``ring_clk`` periods and leaves lanes 2 and 3 clamped, stopped and
in reset, with ``pwr_sw_iso`` at 0, and the core keeps its rate. The lanes
return only through a write of CONTROL.rate_half = 0, which runs the
sequence of section 8.2 from its start (Embrasure-CPR Interface,
section 8).

A fault during an entry to half rate, up to the rise of ``pwr_sw_iso``,
or during the last settings transfer of a return ends that sequence in
the fault state in the same way. A CONTROL write that was waiting for it
is dropped, so software writes CONTROL again once POWER.fault reads 1.

9 Test
======

Scan shifts at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
at 1. ``test_mode`` holds the clamps of lanes 2 and 3 open, opens the lane
clock gates and bypasses the reset synchronizers, so ``VDD_SW`` must be on
during test. The chains, their rails and their lengths in run r62s are
listed below.

=========== =============================== ========= ======== ==============
Chains      Domain                          Clock     Rail     Flip-flops
=========== =============================== ========= ======== ==============
0 to 4      ``cpr_top``, west column        clk       VDD      1,357 to 1,358
5 to 7      ``cpr_top``, east strip         clk       VDD      1,005
8           ``cpr_top``, west column        ring_clk  VDD      293
9 to 16     ``u_lane0``                     clk       VDD      965 to 966
17 to 24    ``u_lane1``                     clk       VDD      965 to 966
25 to 32    ``u_lane2``                     clk       VDD_SW   965 to 966
33 to 40    ``u_lane3``                     clk       VDD_SW   965 to 966
=========== =============================== ========= ======== ==============

Each chain lies within one rail and one clock, and none ends on the first
stage of a synchronizer. Each of the top's own chains also keeps to the
registers of one region. The ``scan_in`` and ``scan_out`` pins of chains 5
to 7 lie at the east end of the south edge, under the east strip, and all
other scan pins under the west column, so no scan path crosses the lanes.
The spare flip-flops of section 13 have no scan pins and lie on no chain.
``scan_en`` and ``test_mode`` must be 0 in mission mode, where the
constraints hold them by case analysis.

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
when the check finds those 8 outputs uncovered. On the routed top of run
r49 the first agrees with the design and the second finds the 8 outputs.
OpenROAD's own ``read_upf`` cannot read this intent, because it lacks the
``upf_version`` and supply port commands.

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
SHA-256. The hand-off of run 186fa2b, made from the layouts of run r49,
holds 36 views, 9 of them marked as estimates. The views are listed below.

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
lane's func SDC without its ``set_driving_cell`` lines. The parasitics are
extracted from the final DEF by OpenROAD's extractor with the kit's rules,
which is the extraction that sign-off makes. The kit's rules hold one
process corner, so the three SPEF files of a level are copies of that one
extraction.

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
mode's own SDC. The comparison also fails when the written file still
calls the procedure. In the hand-off of run 186fa2b all 15 files passed
(lane func and shift, top func, half and shift, each at three corners).
``make handoff-sdc-check-bad`` cuts the ``sym_data`` budget of the lane's
func SDC at the slow corner to 100 ps and passes only when the comparison
fails there. In run 186fa2b the setup slack of ``sym_data`` moved from
277.538 ps to 475.388 ps, by the 197.85 ps taken off.

13 Spare Cells
==============

From release 1.3 both levels hold clusters of spare cells for a later
change made in the metal layers alone. Each cluster holds two
``DFFHQNx1`` flip-flops, three ``NAND2x1``, three ``NOR2x1``, an
``AND2x2``, an ``OR2x2``, an ``AO22x1``, an ``OA22x2``, an ``XOR2x1``, two
``INVx1`` and a ``BUFx2``, all RVT, with two ``TIELOx1`` holding every
input low, in 7.344 um of one row (1.983 um2). A select is made from the
``AO22x1`` and an inverter, because the kit has no multiplexer. The
clusters stand where the registers of their region are dense, and the
mix, the places and the keep-outs are given in the Embrasure-CPR
Specification, section 9.1. The clusters of each region are listed below.

========== ============= ========= ============ ========================= ===================
Level      Region        Clusters  Area (um2)   Flip-flop clock           Rail
========== ============= ========= ============ ========================= ===================
cpr_lane   lane          24        47.59        ``clk``                   ``VDD`` in lanes 0
                                                                          and 1, ``VDD_SW``
                                                                          in lanes 2 and 3
cpr_top    west column   32        63.45        ``clk``, or ``ring_clk``  ``VDD``
                                                beside the ring node
cpr_top    east strip    10        19.83        ``clk``                   ``VDD``
========== ============= ========= ============ ========================= ===================

Every lane holds its own 24 clusters. A cell is named
``spare_REGION_NN_KIND_I``, with REGION ``lane``, ``west`` or ``east``, NN
the cluster number from 00, KIND one of ``dffhqn``, ``nand2``, ``nor2``,
``and2``, ``or2``, ``ao22``, ``oa22``, ``xor2``, ``inv``, ``buf`` and
``tie``, and I the index of the cell of that kind in the cluster. The tie
cells drive the nets ``spare_REGION_NN_low_I``, each with at most 16
inputs. The routed netlists and DEF files of the hand-off hold the
spares, and the synthesized netlists do not. The spare cells are fixed
and kept from repair. Their outputs drive nothing and their inputs are
tied, so they add no data path, while the spare flip-flops load their
clock trees as sinks.

A change frees a tied input by cutting its connection to the tie net of
its cluster and connecting it to the new net, and connects an output to
its new loads. Inputs left unused stay on the tie. A spare flip-flop
already has its clock from a leaf of its clock's tree, so only its D
input and its output are connected. A spare in lane 2 or 3 is on
``VDD_SW`` and loses its state with the rail, as the lane's own logic
does.

14 Open Items
=============

Nothing is listed in ``signoff/pending``. The lane stands at 66.7% of its
own core after routing and the die at 62.7% with the routed cells and
SRAMs of every level, within the area goal of 100,650 um2.

Flat timing of the top with its four lanes passes in every mode and at
both corners when each input of a gate is timed alone, as sign-off times
it. A timer that gives inputs switching together a delay of their own
reads less slack inside the lanes (-2.9 ps at 5 ends against +24.1 ps
at the slow corner, run r93; -0.4 ps against +39.9 ps in run r72). The
ends of run r93 were not traced. In run r72 the end lay in lane 0, whose
``lane_index`` the top ties to 00. Through those
ties the timer finds that two registers of the lane's phase sums hold the
same bit of ``st_step``, and it times every input of the gates that
compare them as switching together. Read by hand from the netlist, and
not proven, the first of those gates then holds its output at 0. The lane alone with ``lane_index`` held at 00 gives the
same figure at every stage (run record "Flat Timing of Run r72,
Joint-Input Reading"). A chip team that times the block flat with such a
timer should expect a lower figure than sign-off's in lane 0. With each
input alone, the least setup inside the lanes is +24.1 ps in run r93.
The lane's timing view gave the path from the top's delay-line write
slot into lane 0's write address 27.7 ps more setup slack than flat
timing did in run r91, so the top holds the paths into the lanes' inputs
at 35 ps (Embrasure-CPR Timing Constraints, section 3.1). A chip team
that times the block with the lane's view should keep that margin on
those paths.

The items below are estimates.

* ``fakeram7_64x320`` is generated from the kit's 64 x 256 macro, so its
  footprint and timing, and the lane outline around it, are estimates.
* Both SRAMs have a typical timing view only, which the constraints derate
  by 10% each way, and neither has a layout.
* The chip's package and the drop ahead of the bumps are not part of these
  notes.
