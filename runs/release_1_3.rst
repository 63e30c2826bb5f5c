..
   ---------------------------------------------------------------------------
   release_1_3.rst
   Sign-off runs of release 1.3
   ---------------------------------------------------------------------------

============================================
Release 1.3 Sign-off, Runs r72 and r73
============================================

1 Changes
=========

Release 1.3 is a new base, laid out at both levels from its own RTL, so
that a later change of a few gates can be made in the metal layers alone.
It makes three changes against release 1.2 (commit fae4dfd, lane of run
r65l, top of run r66), each entered in ``doc/design_review.rst``.

* The reset values of release 1.2 are in the RTL: ``rtl/cpr_pkg.sv``
  gives q_phase 0x38D0, q_drift 0x0001, q_gain 0x0004, r_floor 0x0010 and
  p_init 0x2000 to the ring registers and the core copies alike. The
  testbench, the case generator and the three changed vector files of the
  ECO of release 1.2 are folded into ``tb/`` and ``tests/``, and the
  ECO's folder, configuration and steps are gone (R6-3, R6-4).
* The output stage's test-mode reset select stands behind a wrapper,
  ``rtl/cpr_reset_bypass.sv``, as the clamps and synchronizers do. The
  top's kept-cell pattern follows it into the wrapper, and the placement
  log keeps 774 cells, as in release 1.2 (R5-7, R6-6).
* Both levels carry spare clusters (``flow/spares.tcl``; specification,
  section 9.1; integration notes, section 13), made after the first
  placement and the scan stitching, fixed and kept from repair (R5-8,
  R6-1, R6-2, R6-5, R6-7, R6-8).

The first layouts with spares lost margin at both levels, and the fixes
are in this release (``runs/spares_r67_r71.rst``; R6-9 to R6-11): the
lane's repair on the routed database aims at 35 ps of setup, the top
gains a hold-trim stage on the final extractor's parasitics, registers
left over a channel by legalization go back to their side, and the
floorplan check's reach does not count the depth of the band along the
west edge where no cluster may stand. The testbench of release 1.2 could
not reach the wrapped select in test mode. A test-mode testbench run as
an extra bench caught it, but an extra bench does not count at a release,
and the release run of commit 4cebd79 (runs r72l and r72) failed on the
top's mutants alone. The main testbench then gained a twelfth run,
``+test=test_mode``, which does that work, and the extra bench was removed
(R6-12). Release 1.3 is commit 9e3500b, signed off with the release bars
on the layouts of runs r73l and r73, which equal those of run r72.

2 Spare cells
=============

Every cluster holds two ``DFFHQNx1``, three ``NAND2x1``, three
``NOR2x1``, an ``AND2x2``, an ``OR2x2``, an ``AO22x1``, an ``OA22x2``, an
``XOR2x1``, two ``INVx1`` and a ``BUFx2``, all RVT, with two ``TIELOx1``
holding its 31 inputs, in 7.344 um of one row (1.983 um2). The counts
below are those of the routed layouts of run r72, as the floorplan check
read them.

========== ============ ======== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ====== ============
Level      Region       Clusters DFFHQN NAND2  NOR2   AND2  OR2   AO22  OA22  XOR2  INV   BUF   TIELO  Area (um2)
========== ============ ======== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ====== ============
cpr_lane   lane         24       48     72     72     24    24    24    24    24    48    24    48     47.59
cpr_top    west column  32       64     96     96     32    32    32    32    32    64    32    64     63.45
cpr_top    east strip   10       20     30     30     10    10    10    10    10    20    10    20     19.83
========== ============ ======== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ====== ============

Each lane holds its own 24 clusters, so the whole design holds 138
clusters and 2,484 spare cells (4 x 432 + 756). The lane's flip-flops are
on ``clk``. In the top, 27 clusters of the west column and the 10 of the
east strip are on ``clk`` and 5 clusters beside the ring node on
``ring_clk``.

The floorplan check read the spare items below on the routed layouts of
the release run (``make signoff``'s own checks).

::

   PASS floorplan/cpr_lane/spare_reach     farthest register from a cluster: lane 29.3 um
        (u_slicer.power_term[355]$_DFF_P_ to lane_16) (at most 30)
   PASS floorplan/cpr_lane/spare_area      432 spare cells of 47.59 um2 in 24 clusters, 0.52% of
        the level's 9237 um2 of standard cells (at most 1%)
   PASS floorplan/cpr_top/spare_clusters   clusters: west 32 (at least 24, 32 set), east 10
        (at least 8, 10 set)
   PASS floorplan/cpr_top/spare_reach      farthest register from a cluster: east 24.1 um
        (u_out_stage.upper_open$_SDFF_PP0_ to east_09), west 27.1 um
        (u_bcast.st_step[13]$_SDFF_PP0_ to west_31) (at most 30 beyond the band)
   PASS floorplan/cpr_top/spare_keepouts   2 SRAM halos of 2 um, 4 lanes, the channels with 5 um
        beside their mouths in the east strip and the 10 um west band, spare cells inside: 0
   PASS floorplan/cpr_top/spare_clock_leaves  84 spare flip-flops on leaves of the tree
        (37 clusters from clk, 5 clusters from ring_clk)
   PASS floorplan/cpr_top/spare_eco_capacity  36 two-input gates and 8 inverters within 20 um of
        80 noise-setting registers (at least 22 and 2)
   PASS floorplan/cpr_top/spare_area       756 spare cells of 83.28 um2 in 42 clusters, 0.85% of
        the level's 9802 um2 of standard cells (at most 1%)

Counted with the depth of the band along the west edge, the top's
farthest register, ``u_in_stage.west_data[702]``, lies 30.7 um from
``west_07``, and the reach item fails then (R6-11). CI's
``spare-check-bad`` saw the spare items fail at both levels on a copy of
the routed layout with one cluster removed and on one with a cluster moved
into a keep-out, each time on its own item, on the trial build of run r69,
which equals the release build.

3 Base
======

The hashes below, written by ``scripts/base_manifest.py`` (``make
eco-base-manifest``) in the clean clone of the release run, from the
build that ``make signoff`` made there, are committed in
``eco/base.manifest``, where a later ECO's start check reads them. The
same check found the trial build of run r69, made in the working tree
from the same files, equal in all 15 files, and ``make
eco-start-check-bad`` on that build stopped on a copy of the start with
one instance of the top's DEF moved by one site and on one with one GDS
shape moved by 1 nm, each time on that file alone. The lane's synthesized
netlist and LEF are those of releases 1.1 and 1.2, since the lane's RTL
did not change.

The hashes of release 1.3 are listed below (sha256; "shapes" is a hash of
the GDS contents without its header, "spef" the SPEF without its date
line).

============================== ======= ================================================================
File                           Method  sha256
============================== ======= ================================================================
cpr_lane/synth.v               bytes   3053eb09d104d34168f83a09b0bc6d2a2a6fd11b3a8049588f43450698a7d7d2
cpr_lane/final.v               bytes   8d20a9a454fa4b24072b3831a20f3e7482b5d171b3edfa43d1f87c48a9a63e49
cpr_lane/final.def             bytes   cb58ae0bf7fad6b584a645053eff4ecf63db2076ce716f01f7d4031c6ab89823
cpr_lane/final.gds             shapes  f1b8648bf1280a741942ec8c4bc49d41c2666961d7f70ba9a9d6c7b02129df5c
cpr_lane/final.spef            spef    3d5fe4da0c5112d811f8d079f1b4f1652ab42970d68a6a5870fb2f4612d12fd8
cpr_lane/cpr_lane.lef          bytes   b417899d0579a5b80df22d86c47e6f98b909423520f1772873ea3f8023ebe2e4
cpr_lane/cpr_lane.slow.lib     bytes   3f7b5b9c72208c02b5174198cbfeffebba13e19301029488ce47280354f98e58
cpr_lane/cpr_lane.typical.lib  bytes   0cc8562613dccb12e22f96138dd5beb00fe37b90f6847c99d8eb17435dcda06e
cpr_lane/cpr_lane.fast.lib     bytes   aadcaef988ec1218e6c323663001359aaf3ef9aeb8b4f3c1b13c64cddbf4b01e
cpr_top/synth.v                bytes   b1b5273456a2d0f868a4ed342e7dc2e15bf7773f9a61cad246a727890fc57381
cpr_top/final.v                bytes   67efefdd8525e138c1af04f792f5dfeebf823c16ee9392916776e574156bedbe
cpr_top/final.def              bytes   b2d2764d78cc1f9356ee1f3db2378ba73c2950b11611d13b2bf7ae76e72ad5bc
cpr_top/final.gds              shapes  8574f71dd2c3aca36328fa3f5e99364f33cb1945c37a620d4a36de569aeef480
cpr_top/final.spef             spef    0a2bfc16f96629832b8f6f6112f38eaf13c4156b9e00317b4c4e65006a76ad3e
cpr_top/final.odb              bytes   69faba77d8e5bebbbe4f30d0b0df8b5446c2402f3cd7087b338cd5f6ce4b5cab
============================== ======= ================================================================

4 Runs
======

4.1 Commit 4cebd79, Runs r72l and r72
-------------------------------------

The settings of run r69 (``runs/spares_r67_r71.rst``) were built in the
working tree at eight threads and read +12.1 ps of setup and +11.6 ps of
hold in the flow's final timing. The release run then took a clean clone
of commit 6a48acd with an empty ``build/`` and ran ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record``, which laid out both levels at eight
threads (``BASE_THREADS``), signed off the lane and then the top with 12
cores, and ran the project's own checks (62 minutes). Its DEF files,
netlists and the lane's Liberty views were equal, byte for byte, to those
of run r69. Commit 4cebd79, the release commit, adds the figures that
this run wrote to ``runs/signoff.csv`` and drops the rows of the removed
noise-settings configuration. ``signoff run --release`` then ran on both
levels side by side at that commit, on the same layouts (lane with 5
cores, top with 9).

The verdicts are listed below.

======================================== ================ ===============================================
Run                                      Configuration    Verdict
======================================== ================ ===============================================
make signoff, --record                   cpr_lane         SIGNOFF PASS, 26 passed
make signoff, --record                   cpr_top          SIGNOFF PASS, 28 passed
signoff run --release                    cpr_lane         SIGNOFF PASS, 27 passed, record 18 of 18
signoff run --release                    cpr_top          SIGNOFF FAIL, 28 passed, failed: mutants;
                                                          record 19 of 19
======================================== ================ ===============================================

Lock is not applicable in a clone, and antenna has no rules in the kit.
``signoff lock`` in the working tree gave LOCK PASS. The sign-off lines
of the top in ``make signoff`` are quoted below.

::

   PASS  slack        69 of 69 items passed
         setup/func/SS 0.012244 ns, u_ekf_state.state_drift[7]$_SDFF_PP0_/QN
         to u_bcast.st_step[25]$_SDFF_PP0_/D; hold/func/FF 0.01165 ns
   PASS  equiv        6 of 6 items passed
         10104 of 10104 registers' next states proved equal to the synthesised netlist
   PASS  drc          3 of 3 items passed (258 rules)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 76347 nets open)
   PASS  ir           3 of 3 items passed
         VDD 1.4404 %, VDD_SW 1.8947 %, VSS 1.475 % (at most 2.1)
   PASS  mutants      2 of 2 items passed
         26 of 30 caught (1 proved equivalent, 2 set aside); control 20 of 20
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  coverage     lines 98.886 %, branches 98.156 %
   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's run with the release bars failed on the mutants alone, and
commit 4cebd79 is kept as the attempt whose release run failed::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
         note: survivor 24 (all): rtl/cpr_reset_bypass.sv:21: u_out_stage.u_reset_bypass.pin_rst_n
         stuck at 1 at pin A2 of u_out_stage.u_reset_bypass.u_cell
   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
         antenna, rebuilt, faults

Survivors 2, 15, 18 and 22 are those of release 1.2 (``tb/README.rst``,
section 7.4). Survivor 24 is the select's pin input stuck at 1, which
acts only with ``test_mode`` at 1. The test-mode testbench catches it,
and sign-off without the release bars counts that bench, but a release
counts only the design's own testbench, which the lock holds at release
1.2 and which never sets ``test_mode`` (R6-12). No pending row stands for
it, since the run without the release bars passes the check, and a row
under which nothing fails fails that run: a trial of the top's bench
check with a row ``cpr_top:bench`` in ``signoff/pending``, on the working
tree, failed with "nothing fails under the pending row cpr_top:bench:
remove the row". Coverage by the design's own
testbench alone was 97.9% of lines and 97.1% of branches.

The project's own checks of ``make signoff`` passed on the top: isolation
of lanes 2 and 3 on the synthesized and routed netlists (770 clamp
inputs), the power intent read on the routed top, the four-state runs
with their four bad inputs, scan shift through every chain (8 lane chains
and the top's 41, its own 9 each in one region), flat timing with the
four lanes in 12 of 12 sessions (setup +12.1 ps, inside the lanes
+39.9 ps, hold +11.6 ps), equivalence of both levels' synthesized and
routed netlists with the RTL (proved), the worst ends by region (none
from a scan output or the core reset synchronizer among the 100 worst)
and the floorplan check (14 of 14 at the lane, 23 of 23 at the top).

4.2 Commit 9e3500b, Runs r73l and r73
-------------------------------------

Commit 9e3500b adds the test-mode run to ``tb/cpr_tb.sv`` and to the
top's bench runs in ``design.json`` and ``tb/bench.json``, and removes the
extra bench from the top's configuration (``tb/README.rst``, section 8).
The lane's bench runs and the RTL, constraints, floorplan and flow are
those of commit 4cebd79. A clean clone of commit 9e3500b with an empty
``build/`` ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` (53 min).
Every figure it wrote to ``runs/signoff.csv`` equalled the committed one,
so the file did not change and commit 9e3500b is the release commit.
``signoff run --release`` then ran on both levels side by side in the
clone, on the same layouts (lane with 5 cores in 26 min, top with 9 in
38 min).

The verdicts are listed below.

======================================== ================ ===============================================
Run                                      Configuration    Verdict
======================================== ================ ===============================================
make signoff, --record                   cpr_lane         SIGNOFF PASS, 26 passed
make signoff, --record                   cpr_top          SIGNOFF PASS, 28 passed
signoff run --release                    cpr_lane         SIGNOFF PASS, 27 passed, record 18 of 18
signoff run --release                    cpr_top          SIGNOFF PASS, 29 passed, record 19 of 19
======================================== ================ ===============================================

The top's mutants and the verdicts with the release bars are quoted below
from the runs' reports and logs, with the survivors' lines cut short. At
a release only the main testbench counts, and it caught 26 of 30, the
four survivors being those of release 1.2 (``tb/README.rst``, section
7.4)::

   PASS  mutants      2 of 2 items passed, 1995 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         note: survivor 2 (all): rtl/cpr_history.sv:146: u_history.frozen stuck at 0 in '!frozen', ...
         note: survivor 15 (all): rtl/cpr_iso_and.sv:12: g_switched[2].g_inn_clamp[0].u_clamp.iso_n stuck at 0 ...
         note: survivor 18 (all): rtl/cpr_noise_est.sv:50: the case match for '2'd3: ...' stuck at 0 ...
         note: survivor 22 (all): rtl/cpr_sram_64xw.sv:32: u_lane2.u_delay.u_bank1.write_enable stuck at 1 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The wrapped select's mutant (number 24, ``pin_rst_n`` stuck at 1) was
caught by ``test=test_mode``, as were mutants 9, 27, 94 and 98, which
earlier runs catch too. Coverage by the twelve runs is 97.9% of lines and
97.1% of branches at the top (98.9% and 98.2% with the former extra
bench, whose extra items no input can reach), and 100% and 100% at the
lane. The lane's mutants stay at 27 of 30 and 15 of 20.

The layouts equal those of run r72. ``make eco-start`` in the clone found
all 15 start files equal to ``eco/base.manifest``, and the DEF files,
netlists, the top's database and the lane's views were equal to run
r72's byte for byte. The GDS files differ only in their header dates and
the SPEF files in their date lines. The project's own checks of ``make
signoff`` passed as in section 4.1: isolation, power intent, four-state,
scan shift through 8 lane chains and the top's 41, flat timing in 12 of
12 sessions, equivalence of both levels, the worst ends by region and the
floorplan check (14 of 14, 23 of 23). ``signoff lock`` in the working
tree gave LOCK PASS.

5 Figures
=========

The figures of release 1.3 are set against release 1.2 below. Runs r73l
and r73 read every figure of runs r72l and r72, on equal layouts. Release
1.2's lane is that of release 1.1 (run r65l), and its top is the edited
top of run r66.

=============================== ============== ============== ==========
Figure                          1.2            1.3 (r73l/r73) Limit
=============================== ============== ============== ==========
Lane setup slack, slow corner   +32.9 ps       +38.9 ps       0
Lane hold slack, fast corner    +11.1 ps       +14.5 ps       0
Top setup slack, slow corner    +5.75 ps       +12.24 ps      0
Top hold slack, fast corner     +10.61 ps      +11.65 ps      0
Lane power at the workload      35.73 mW       35.93 mW
Power at the workload, whole    177.07 mW      178.23 mW
Static drop, VDD                1.31%          1.44%          2.1%
Static drop, VDD_SW             1.96%          1.89%          2.1%
Static drop, VSS                1.48%          1.48%          2.1%
Static drop, lane               0.22%          0.22%          0.3%
Cells synthesized, lane         56,674         56,674
Cells synthesized, top          42,574 (RTL    42,574         100,000
                                patch)
Cell area, lane                 9,198.2 um2    9,183.2 um2
Cell area, top                  9,549.0 um2    9,664.2 um2
Spare cells, lane and top       none           432 and 756
Lane utilization, own core      67.2%          67.2%          58 to 68%
Die utilization                 63.5%          63.7%          about 63%
Top utilization, own core       50.9%          51.7%
Die                             100,199 um2    100,104 um2    100,650 um2
Clock-pin slew, typical         54.9 ps        48.6 ps        60 ps
Port registers' clock spread    14.35 ps       18.25 ps       42.6 ps
Wire length, top                400,159 um     401,240 um
=============================== ============== ============== ==========

The lane's cell area counts the spare cells apart, as the floorplan check
does: 9,189 um2 of the function's cells and 47.6 um2 of spares in the
flow's final database (sign-off's figure, 9,183.2 um2, reads the cells
of the routed netlist). The top's own utilization counts 9,719 um2 of the
function's cells and 83.3 um2 of spares. Release 1.2's synthesized top
is that of its patched RTL, which equals the RTL of release 1.3. Both
levels gain setup and hold against release 1.2, so no loss is left to
trace in this release; the losses of the first layouts with spares are
traced in ``runs/spares_r67_r71.rst``.

6 Hand-off
==========

``make handoff`` in the clone, at the release commit, wrote 36 views,
9 of them marked as estimates, from the layouts of run r72, with the port
slack of each of the 15 hand-off SDC files equal to that of its mode's SDC
(lane func and shift, top func, half and shift, each at three corners).
``make integration-tables`` there wrote ``doc/integration_tables.rst``
from run r72.

7 Not done
==========

Nothing is open at the release bars. Flat timing with the router's delay
for inputs that switch together reads -0.4 ps at one end inside lane 0 at
the slow corner (not judged; each input alone reads +39.9 ps). Its cause,
the top's tie of lane 0's ``lane_index``, is traced in
``runs/flat_joint_input_r72.rst``. The repair on the routed top reads the
SDC before its extraction reaches the timer, which the hold-trim stage
makes up for (``runs/flow_timing_r72.rst``); the proposed change waits for
a later release. ``make handoff`` was not run again on runs r73l and
r73, since their layouts equal run r72's. The SRAMs keep typical views
only, so figures that touch them remain estimates.

CI (``.ci/run``) ran from a clean clone of commit 0ed086a with an empty
HOME and passed 24 of 24 steps in 25 min 38 s, the start check's
bad-input test among them on the manifest of release 1.3, with the flow
of both levels at four threads giving the same start files as the
release run's eight. The commits after it change documents, run records
and the tools' log excerpts only.

With the test-mode run in the main testbench, CI ran again from a clean
clone of commit 48e9a30 with an empty HOME and passed 24 of 24 steps in
26 min 51 s, within its 30 minutes. The commits after it change
documents and run records only.
