..
   ---------------------------------------------------------------------------
   release_1_6.rst
   Rail-fault latch mend and sign-off of release 1.6
   ---------------------------------------------------------------------------

=============================================================
Release 1.6: Rail-Fault Latch of the Top, Runs r91 to r93
=============================================================

1 Changes
=========

Release 1.6 is a new base of the top built from the RTL of release 1.5
with one fault of ``cpr_pwr_ctrl`` mended (review finding R9-1). When
``pwr_sw_good`` fell 0.3 to 1.4 ns before the ``ring_clk`` edge at which
down_clamp withdraws the clamps-open request, the core's rail-fault latch
set after that edge and cleared two ``clk`` cycles after it, before the
next ``ring_clk`` edge. STATUS.rail_fault read 1, but the ring never took
the latch, so POWER.fault stayed 0 and the entry to half rate ran on to
``pwr_sw_iso`` at 1. The ring's copy of the latch now comes back into
``clk`` through a two-flop synchronizer, and the latch clears only once
the clamps-open request is 0 and that copy is 1 (Embrasure-CPR
Specification, sections 5.2 and 6.3). The lane's logic and layout are
those of release 1.5.

The checks of the four runs that release 1.5 added stand as phases of
the twelve runs of the main testbench, so that a release counts them:
the drift-preset segments in the loop run, the ring reset alone and the
ring node's answers after a ring reset in the gaps run, and the falls in
down_drain and up_clamp in the rail run. The rail run also drops
``pwr_sw_good`` 300, 666, 1,033 and 1,400 ps before the edge at which the
clamps-open request falls, one fall in each of four rounds. On the RTL of
release 1.5 the first round fails with::

   fall of pwr_sw_good 300 ps before the clamps close: POWER reads 0081 at ring_clk edge 7 after the fall, expected fault 1 with no clamp, clock, reset, busy or iso bit

``tests/faults/`` gains the patch ``rail_fault_at_clamp_close``, which
puts the latch of release 1.5 back, and the patch of the fault R8-2 was
written again to apply over the held latch.

The last layout stage also holds the paths from the top into the lanes'
inputs at 35 ps (section 2.2).

2 Runs
======

2.1 Run r91, the Mended RTL
---------------------------

The top laid out from the mended RTL at commit 4ccce8b read +7.2 ps of
setup and +6.2 ps of hold in the flow, and sign-off's timing with the
lanes' views read +11.4 and +6.2 ps. Flat timing of the top with the four
routed lanes failed in the slow sessions::

   func	slow	-7.9	-7.9	1	25.5	...	write_slot[1]$_SDFF_PP0_/QN	u_lane0/u_delay.write_address[0][0]$_SDFF_PP0_/D

The path leaves the top's delay-line write slot in the west column,
passes seven cells of the top and enters lane 0 at ``ctl_dl_waddr[0]``,
where the lane's input buffer drives three more cells to the write
address. Timed with the lane's view, the same end read +19.8 ps, so the
view gave it 27.7 ps more slack than the routed lane did. At release 1.5
the same kind of path read +2.1 ps flat, and its cause inside the lane's
view was not traced then or now.

2.2 Run r92, Lane Inputs Held at 35 ps
--------------------------------------

A level that names ``LANE_INPUT_SETUP_TO`` gives the data cells of every
path into those blocks' inputs under ``LANE_INPUT_SETUP_MARGIN`` their SLVT
twins in the last stage, as the setup and reset margins of release 1.5
do. The top names its four lanes and sets 35 ps, the difference of run
r91 and the 5.5 ps ECO allowance, rounded up (Embrasure-CPR Timing
Constraints, section 3.1). In run r92 (commit f23a4aa) seven cells took
their twins, and flat timing passed in 12 of 12 sessions with +11.5 ps of
setup (+24.1 ps inside the lanes) and +6.1 ps of hold. The lane ran its
routed repair and last stage again, since they share the script, and the
last stage's output was unchanged, so no later stage of the lane ran.

2.3 Runs r93l and r93, the Release Run
--------------------------------------

A clean clone of commit 53d7c00 with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 68 minutes::

   SIGNOFF PASS cpr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The layouts equal those of run r92 byte for byte (``final.def`` of the
top), and the lane's nine start files equal release 1.5's manifest. The
top's fault check saw each of the five runs fail on its patch::

   preset_drift_correction: eq_phase af70a eq_drift 5773a, model af671 57730
   ring_reset_status: power-up: STATUS read at the first ring_clk edge that takes a word answered 000c
   ring_reset_settings: eq_drift 00000, model 9dcf5 0d076
   rail_fault_in_sequence: fall of pwr_sw_good in down_drain: POWER reads 00bc
   rail_fault_at_clamp_close: fall of pwr_sw_good 300 ps before the clamps close: POWER reads 0081

and the main testbench caught 26 of the top's 30 mutants and 20 of 20 in
control logic, with no second bench.

The project's own checks passed: isolation (770 outputs straight into
their clamps), the power intent check, the four-state runs with their four
bad inputs, scan shift through 8 lane and 41 top chains, flat timing in 12
of 12 sessions, equivalence of both levels synthesized and routed, the
worst ends by region (7.2 to 17.7 ps, none from the core reset
synchronizer or to a scan output) and the floorplan checks (14 of 14 at
the lane, 23 of 23 at the top). ``make eco-base-manifest`` then wrote the
15 start files' hashes to ``eco/base.manifest``, and commit 08b70b9 adds
that file and the figures of the run in ``runs/signoff.csv`` to commits
that change documents and log excerpts only. ``make eco-start``
found the start equal to the new manifest, and ``make
eco-start-check-bad`` saw the check stop on a moved DEF instance and on a
moved GDS shape and on nothing else. ``make handoff`` wrote 36 views (9
marked as estimates) and ``make integration-tables HANDOFF_RUN=r93`` the
tables of the integration notes from the same layouts, of which only the
port slack changed.

``signoff run --release`` on the same layouts at commit 08b70b9 gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 2462 s
   PASS  faults       5 of 5 items passed, 6 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The two ran side by side in 36 and 44 minutes.

3 Figures
=========

The figures of release 1.6 are set against release 1.5 below, each from
sign-off or the project's own checks of the runs named, and the hold
buffers from ``final.def``. The lane's layout is that of release 1.5, so
its figures repeat.

=============================== ====================== ====================== =========================
Figure                          Release 1.5 (r90l/r90) Release 1.6 (r93l/r93) Limit or target
=============================== ====================== ====================== =========================
Setup, lane                     +41.8 ps               +41.8 ps               at least 0
Setup, top                      +8.8 ps                +11.5 ps               at least 0
Hold, lane (every mode)         +9.1 ps                +9.1 ps                at least +7.0 ps
Hold, top (every mode)          +5.7 ps                +6.2 ps                at least +5.5 ps
Flat setup                      +2.1 ps                +11.5 ps               at least 0
Flat hold                       +6.5 ps                +6.1 ps                at least +5.5 ps
Hold buffers, top               2,158                  3,153                  at most 4,833
Hold buffers, each lane         284                    284                    at most 633
Port clock spread, top (SS, FF) 9.0 ps, 4.0 ps         21.6 ps, 31.8 ps       at most 42.6 ps
SLVT share, lane                5.9%                   5.9%                   at most 25%
SLVT share, top                 7.7%                   9.1%                   at most 25%
Cell area, top                  9,044 um2              9,126 um2
Die                             100,199 um2            100,199 um2            at most 100,650 um2
Power, lane                     35.61 mW               35.61 mW               at most 35.6 mW, missed
Power, whole design             176.91 mW              176.84 mW              at most 175.5 mW, missed
Static drop, top ``VDD_SW``     1.95%                  1.95%                  at most 2.1%
Mutants, top, main bench alone  24 of 30, 20 of 20     26 of 30, 20 of 20     26 and 14
Coverage, top, main bench alone 97.5%, 96.7%           98.1%, 97.5%           90%
=============================== ====================== ====================== =========================

The top's worst hold end is ``u_out_stage.skid_data[1201]``, from lane 3's
``out_data[241]``, at +6.2 ps. The hold buffers and the port registers'
spread grew with the clock tree. The tree builder gave the top's ``clk``
tree 440 buffers in place of 465, and the east strip's registers a clock
37 ps later at the fast corner (``skid_data[1085]`` at 339.6 ps against
302.6 ps, with lane 3's clock pin at 75.2 ps in both). The routed repair
then started from a hold miss of 16.1 ps on the lane outputs into the
east strip and added 594 buffers, where in run r90 it added none
(``tools/log_excerpts.rst``, section 10). Their power is small: the whole
design draws 0.07 mW less than release 1.5 at the workload.

4 Open and Not Run
==================

* The top's clock tree was not built again to recover the 995 extra hold
  buffers and the port registers' spread.
* The cause of the 27.7 ps by which the lane's view reads the path into
  ``ctl_dl_waddr[0]`` better than flat timing was not traced. The 35 ps
  margin covers that path in this layout only.
* The rail run places its falls before the clamps close at one phase of
  ``ring_clk`` and four offsets, none under 53 ps before the edge
  (``tb/README.rst``, section 5.6).
* The power targets of release 1.4 stay missed.
* The four surviving mutants of the top got no new run.
* No metal-only ECO was run, and the lane was not laid out apart from the
  rebuild of release 1.5's.
