..
   ---------------------------------------------------------------------------
   release_1_5.rst
   Four mends of the top and sign-off of release 1.5
   ---------------------------------------------------------------------------

=========================================================
Release 1.5: Four Mends of the Top, Runs r86 to r90
=========================================================

1 Changes
=========

Release 1.5 is a new base built from the RTL of release 1.4 with four
faults of the top's own logic mended. Each was seen at the ports of
``cpr_top`` of release 1.4 against the Embrasure-CPR Specification and
Interface, and each is a finding of the design review (R8-1 to R8-4). The
lane's logic is unchanged, and its nine start files (synthesized and
final netlists, DEF, GDS, SPEF, LEF and the three timing views) are those
of release 1.4, byte for byte, by the start check against release 1.4's
manifest.

===== ========================================== ============================ ==================
Id    Mend                                       Unit                         Run
===== ========================================== ============================ ==================
R8-1  the pair that starts in a drift-preset     ``cpr_ekf_state``, and the   ``test=preset``
      cycle drops its drift correction           reference model
R8-2  a rail fault during a power sequence       ``cpr_pwr_ctrl``             ``test=rail_sequence``
      enters the fault state
R8-3  a settings transfer loads only the         ``cpr_ring``                 ``test=ring_keep``
      settings written since the ring reset
R8-4  the status synchronizers into ``ring_clk`` ``cpr_ring``,                ``test=ring_status``
      take no reset                              ``cpr_pwr_ctrl``,
                                                 ``cpr_sync_no_reset``
===== ========================================== ============================ ==================

The model's mend changes no existing case: ``tests/gen_cases.py`` writes
the 22 files of the twelve earlier runs byte for byte, because in each of
them the preset is loaded by the reload after a core reset, with no block
in flight. The four new runs fail on the RTL of release 1.4 and pass on
the mended RTL. The sign-off bench takes at most twelve runs, so the top's
configuration runs the four as an extra bench, and ``tests/faults/`` holds
one patch per fault that puts it back into the RTL. Sign-off's fault
check saw each run fail on its patch, with its first error::

   BENCH FAIL 1498 errors, first: model cycle 393: eq_phase 5ce25 eq_drift 5771e, model 5cf19 57730
   BENCH FAIL 4 errors, first: fall of pwr_sw_good in down_drain: POWER reads 00bc at ring_clk edge 7 after the fall, expected fault 1 with no clamp, clock, reset, busy or iso bit
   BENCH FAIL 18418 errors, first: model cycle 785: eq_phase 9dcf5 eq_drift 00000, model 9dcf5 0d076
   BENCH FAIL 3 errors, first: power-up: STATUS read at the first ring_clk edge that takes a word answered 000c with status 0, expected 0000 under mask 001b

The layout flow changes in its last stage alone (``flow/hold_finish.tcl``),
as section 2 gives.

2 Runs
======

2.1 Run r86, the Mended RTL
---------------------------

The top laid out from the mended RTL at commit 35c1483 met setup by
+1.8 ps in the routed repair, which times the router's own extraction,
and missed it on the final parasitics and in sign-off's timing::

   fail setup/func/SS: -0.003352 ns (at least 0), u_ekf_state.post_gain[3]$_SDFF_PP0_/QN to u_out_stage.queue_gain[0][3]$_DFFE_PP_/D; 6 of 22052 endpoints miss, by 0.01557 ns in all

The six ends are one bit of the a posteriori gain, sent from the west
column across the four lanes into the eight entries of the east strip's
output queue. The path has 22 cells over 493 um of distance and 658 um of
wire. The capture clock arrives 70 ps before the launch clock, because the
east strip's registers sit two buffer levels higher in the tree than
those of the west column. At release 1.4 the path met by 11.9 ps or more, so a path of this
kind moved by at least 15 ps with the placement of the new netlist.

A setup repair on the final parasitics, with a margin of 5.5 ps, changed
nothing at the resizer's own weighing of area against slack, and with
slack weighed up to 30 times more it added 365 buffers for 0.03 ps
(``tools/log_excerpts.rst``, section 9). The 39 RVT and LVT cells on the
data paths of the ends under 5.5 ps took their SLVT twins in a scratch
session instead, which read +8.72 ps of setup and +6.55 ps of hold.

2.2 Run r87, SLVT Twins for Setup
---------------------------------

The last stage gives the data cells of every path under
``FINISH_SETUP_MARGIN`` their SLVT twins, which keep the footprint and the
wires, before its hold repair. The top sets 5.5 ps, its hold floor's ECO
allowance (Embrasure-CPR Timing Constraints, section 3.1). Run r87 (commit
09681f7) read +8.7 ps of setup and +6.5 ps of hold in the flow, and
sign-off's timing read +8.8 and +6.5 ps in every mode.

2.3 Runs r88l and r88, the First Release Run
--------------------------------------------

A clean clone of commit 0ab522e with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 84 minutes::

   SIGNOFF PASS cpr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Of the project's own checks, the worst ends by region failed::

   west column            east strip                11      11.1
   100 worst ends, 8.7 to 22.3 ps
   FAIL u_core_reset_sync.release_stages[1]$_DFF_PN0_/QN -> u_out_stage.drain_busy$_SDFF_PP1_/D at 11.1 ps is among the 100 worst ends

The core reset synchronizer drives the synchronous reset of
``drain_busy`` in the east strip across the die, the same kind of path as
the gain bit of run r86.

2.4 Run r89, the Reset Held Outside the Worst Ends
--------------------------------------------------

A level that names ``RESET_SETUP_FROM`` holds the paths from those
registers at ``RESET_SETUP_MARGIN`` with the same SLVT twins. The top
names the synchronizer's stages and sets 30 ps, over the 100th worst end
of run r87 (22.3 ps) with room for a move of 15 ps. In run r89 (commit
9b33485) 30 cells took their twins, and the check passed::

   west column            east strip                10      15.3
   100 worst ends, 8.7 to 22.4 ps
   PASS no start or end matching ^scan_out u_core_reset_sync among the 100 worst ends

2.5 Runs r90l and r90, the Release Run
--------------------------------------

A clean clone of commit 9b33485 with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 75 minutes::

   SIGNOFF PASS cpr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The project's own checks passed: isolation (770 outputs straight into
their clamps), the power intent check, the four-state runs with their four
bad inputs, scan shift through 8 lane and 41 top chains, flat timing in 12
of 12 sessions, equivalence of both levels synthesized and routed, the
worst ends by region and the floorplan checks (14 of 14 at the lane, 23
of 23 at the top). ``make eco-base-manifest`` then wrote the 15 start
files' hashes to ``eco/base.manifest``, of which the lane's nine are
release 1.4's, and commit 8546a7b adds that file and the figures of the
run in ``runs/signoff.csv`` to documents-only commits. ``make eco-start``
found the start equal to the new manifest, and ``make
eco-start-check-bad`` saw the check stop on a moved DEF instance and on a
moved GDS shape and on nothing else. ``make handoff`` wrote 36 views (9
marked as estimates) and ``make integration-tables HANDOFF_RUN=r90`` the
tables of the integration notes from the same layouts.

``signoff run --release`` on the same layouts at commit 8546a7b gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 2454 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside); see build/signoff_release/cpr_top/mutants/mutants.csv
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt

Section 4 gives the cause. CI from a clean clone of commit 8546a7b with
an empty HOME passed 24 of 24 steps in 35 min 52 s, while the release
runs shared the machine, and a clean clone of commit 70b8246, which adds
documents only, passed the same steps alone in 26 min 12 s.

3 Figures
=========

The figures of release 1.5 are set against release 1.4 below, each from
sign-off or the project's own checks of the runs named, and the hold
buffers from ``final.def``. The lane's layout is that of release 1.4, so
its figures repeat, except its power, whose workload window moved by
40 ns with the top's RTL.

=============================== ====================== ====================== =========================
Figure                          Release 1.4 (r84l/r84) Release 1.5 (r90l/r90) Limit or target
=============================== ====================== ====================== =========================
Setup, lane                     +41.8 ps               +41.8 ps               at least 0
Setup, top                      +11.9 ps               +8.8 ps                at least 0
Hold, lane (every mode)         +9.1 ps                +9.1 ps                at least +7.0 ps
Hold, top (every mode)          +6.2 ps                +5.7 ps                at least +5.5 ps
Flat setup                      +6.8 ps                +2.1 ps                at least 0
Flat hold                       +6.2 ps                +6.5 ps                at least +5.5 ps
Hold buffers, top               2,808                  2,158                  at most 4,833
Hold buffers, each lane         284                    284                    at most 633
SLVT share, lane                5.9%                   5.9%                   at most 25%
SLVT share, top                 8.4%                   7.7%                   at most 25%
Cell area, top                  9,240 um2              9,044 um2
Die                             100,104 um2            100,199 um2            at most 100,650 um2
Power, lane                     35.61 mW               35.61 mW               at most 35.6 mW, missed
Power, whole design             176.83 mW              176.91 mW              at most 175.5 mW, missed
Static drop, top ``VDD_SW``     1.88%                  1.95%                  at most 2.1%
Mutants, top (all, control)     26 of 30, 20 of 20     26 of 30, 20 of 20     26 and 14
Mutants, top, main bench alone  26 of 30               24 of 30               26 at a release, missed
Coverage, top (lines, branches) 97.9%, 97.1%           98.1%, 97.5%           90%
=============================== ====================== ====================== =========================

The top's worst hold end is the input ``eq_data[944]`` at +5.7 ps. The
flow's last stage read no end under +6.5 ps, because sign-off times the inputs
from the register nearest the mean clock arrival, which was
``u_out_stage.skid_data[333]`` in run r90, while the flow's SDC names
another. In run r87 sign-off read the same end at +7.5 ps from its choice
then. The last stage's SLVT twins took 69 cells in all (39 for setup and
30 for the reset), and its RVT twins 2,624.

4 Open and Not Run
==================

* The release bars of the top's mutants: the main testbench alone
  catches 24 of 30 (80%, bar 85%). The two that only the new runs catch
  lie in the new logic, ``u_ring.transfer_settings[0]`` stuck at 1 (caught
  by ``ring_keep``) and ``u_pwr_ctrl.u_busy_ring_sync.data_out`` stuck at
  0 (caught by ``rail_sequence``). A bench takes at most twelve runs and a
  release counts only the design's own bench, so the four runs of the
  mends count in the extra bench alone. Without the release bars the
  check passes at 26 of 30, and a pending row under which nothing fails
  must be removed, so none stands for it.
* The four new runs do not run on the netlists, since sign-off's
  gate-level check takes the main bench. Equivalence of both netlists with
  the RTL covers them.
* A fall of ``pwr_sw_good`` just before the clamps close on entry to half
  rate can set STATUS.rail_fault without POWER.fault. No run makes it.
* ``ring_keep`` resets the ring with the stream stopped; a ring reset in
  traffic followed by the return to full rate is not compared with the
  model.
* Flat setup stands at +2.1 ps inside lane 0, on the ``ctl_`` paths from
  the top's write slot, whose cause was not traced.
* The power targets of release 1.4 stay missed.
* The project simulator's runs and sign-off's bench, coverage, mutants,
  fault, gate-level and equivalence checks were run at commit 9b33485 and
  its release commit. No layout of the lane was run apart from the
  rebuild of release 1.4's, and no metal-only ECO.
