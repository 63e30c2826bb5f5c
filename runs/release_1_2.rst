..
   ---------------------------------------------------------------------------
   release_1_2.rst
   Sign-off runs of release 1.2
   ---------------------------------------------------------------------------

=====================================
Release 1.2 Sign-off, Run r66
=====================================

1 Changes
=========

Release 1.2 makes the closed-loop settings of the 100 kHz runs of
specification section 3.8 the reset values of the five noise settings:
q_phase 0x38D0, q_drift 0x0001, q_gain 0x0004, r_floor 0x0010 and p_init
0x2000, in the ring registers and in the core copies. Nothing else changes
at the ports. The change is an ECO on the routed top of release 1.1
(commit f88379d, layouts of run r65), whose RTL and scripts stay as they
are, so make still builds release 1.1 at both levels. The lane and its
views are those of release 1.1 (run r65l), whose sign-off stands.

The ECO (run r66) places 24 gates in front of the D inputs of the 22
setting registers whose reset value changes, on the sites of 38 fillers
and decaps, moves no cell of release 1.1 and routes 52 nets again on all
layers (``runs/eco_noise_defaults.rst``). The patched testbench reads all
five settings and the ID after power-up and after each ring reset, and its
reset run gains a segment on unwritten reset values (``tb/README.rst``,
section 7). Both checks were seen to fail on the RTL of release 1.1 in the
simulator, with the patched testbench and vectors. Every run failed, the
reset run with 1,670 errors, of which the first lines were::

   ERROR cycle 54: power-up: register 04 reads 0040, expected 38d0 under mask ffff
   ERROR cycle 14560: model cycle 259: eq_phase 3a534 eq_drift 00005, model 3a565 00005
   ERROR cycle 14563: output of stim block 1071: lanes 0011 gain 2066 noise 17d1,
         model lanes 0011 gain 2091 noise 17d1

The new segment alone, in a scratch Verilator build without the reads and
with no limit on printed errors, failed with 1,658 errors at the ports
(497 cycles of wrong state at ``eq_phase`` and ``eq_drift``, 464 blocks
with a wrong ``dm_gain`` and 449 with a wrong ``dm_noise_var``). The findings R5-1 to R5-8 of ``doc/design_review.rst`` go with
it.

2 Frozen base
=============

Release 1.1 recorded figures and no hashes. A clean clone of f88379d was
built once with ``make THREADS=8 gds abstract`` (4 min 19 s) and compared
with the base that the tree of this release builds. The synthesized and
final netlists, the DEF and the final database of both levels, and the
lane's LEF and Liberty views, are equal byte for byte. The SPEF files
differ only in their ``*DATE`` line, and the GDS files only in the dates of
their library and cell records. KLayout's layout comparison found the two
GDS files of the top equal in every cell and layer (310 cells, 44 layers).
A build of the same base at four threads gave the same start files.

The hashes below, written from the clean clone by
``scripts/base_manifest.py``, are committed in
``eco/noise_defaults/base.manifest``. The ECO's make target checks its
start against them and stops on a difference. ``make eco-start-check-bad``
saw it stop on a copy of the start with one instance of the top's DEF
moved by one site and on one with one GDS shape moved by 1 nm, each time
on that file alone.

The hashes of release 1.1 are listed below (sha256; "shapes" is a hash of
the GDS contents without its header, "spef" the SPEF without its date
line).

============================== ======= ================================================================
File                           Method  sha256
============================== ======= ================================================================
cpr_lane/synth.v               bytes   3053eb09d104d34168f83a09b0bc6d2a2a6fd11b3a8049588f43450698a7d7d2
cpr_lane/final.v               bytes   14a7223d4297cb9aee20260283d38024ea12e2aa09e40f0809ce6644085d6140
cpr_lane/final.def             bytes   2a2488042a02d332025d87cd0062240d57b3452bc77bd49be9632d205f8f0eae
cpr_lane/final.gds             shapes  1c23908973fa2eb7714b1c612ec99cda9f9319545a65387a7792f0c34f1b1f0f
cpr_lane/final.spef            spef    57b3a0ca4b7b57566625ee79a51c4ff95b5bb1452745630c4de369bb469ef3fe
cpr_lane/cpr_lane.lef          bytes   b417899d0579a5b80df22d86c47e6f98b909423520f1772873ea3f8023ebe2e4
cpr_lane/cpr_lane.slow.lib     bytes   46a618065320931115e64cce4d70f17290fa4128b20ca129722a5ab240b5cecd
cpr_lane/cpr_lane.typical.lib  bytes   aec18a939b06392fa88e865e4faf0d296b5f52661f4043d37f62f6280b93c8c8
cpr_lane/cpr_lane.fast.lib     bytes   cc4e4b9deb3c059dc993ed9227378453afad63fe1f1a3cca5f91da75a9858636
cpr_top/synth.v                bytes   649450a6c082c112a5c89497429b420e1158cbdc0394cd4e81f1ffc08288cd0b
cpr_top/final.v                bytes   f24a0c4710b704dc58c71727077ad1966d35dc4312ca9da2970ae98386f454b9
cpr_top/final.def              bytes   c21f0f99c618b32b72a314bb692846d8de78ccc4a05db1cab18c36fb62d64db3
cpr_top/final.gds              shapes  1de04bd107c9670248b8f6c6b844d91ed095dd9b42f8b549d24e8c6aa6026d70
cpr_top/final.spef             spef    78de0b8514931674c6d6a0c229fb0cd6147c36fc9367a97b1e5e9a3c8042c3b5
cpr_top/final.odb              bytes   f708247a7d2651e5857fad8adf4405509308ada95d4861c7d4f8ea1e7a36e057
============================== ======= ================================================================

3 Runs
======

A trial of the ECO (run r66) was laid out in the working tree and signed
off there in parts: every check of ``signoff/cpr_top_noise_defaults.toml``
passed, the goals once the bench's figures were in the same run, and the
project's own checks passed on the edited top. The layout was then built
again from the committed files.

The release run took a clean clone of commit 1955521 with an empty
``build/`` and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (71
minutes). It rebuilt release 1.1 at eight threads, and the ECO's start
check found all 15 start files equal to the manifest. The ECO then gave
the same DEF, netlists and GDS as the trial, byte for byte, since its GDS
carries no dates. The lane was signed off first, then the frozen top and
the edited top side by side. Commit fae4dfd, the release commit, adds the
figures that this run wrote to ``runs/signoff.csv``. The rows of
``cpr_lane`` and ``cpr_top`` came out equal to those of run r65, so only
the rows of the edited top are new. ``signoff run --release`` then ran on
the lane and on the edited top, on the same layouts at the release
commit.

The verdicts are listed below.

======================================== ================ ===============================================
Run                                      Configuration    Verdict
======================================== ================ ===============================================
make signoff, --record                   cpr_lane         SIGNOFF PASS, 26 passed
make signoff, --record                   cpr_top          SIGNOFF PASS, 28 passed (release 1.1)
make signoff, --record                   edited top       SIGNOFF PASS, 29 passed
signoff run --release                    cpr_lane         SIGNOFF PASS, 27 passed, record 18 of 18
signoff run --release                    edited top       SIGNOFF PASS, 30 passed, record 19 of 19
======================================== ================ ===============================================

Lock is not applicable in a clone, and antenna has no rules in the kit.
``signoff lock`` in the working tree gave LOCK PASS (0 of 29 locked files
missing or changed).

The sign-off lines of the edited top in the release run are quoted below.

::

   PASS  frozen       6 of 6 items passed
         ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  goals        8 of 8 items passed
         cells_moved 0 (at most 0), cells_removed 0 (at most 0),
         cells_added 24 (at least 24, at most 24), nets_rerouted 52 (at most 56)
   PASS  equiv        6 of 6 items passed
         10104 of 10104 registers' next states proved equal to the synthesised netlist
   PASS  drc          3 of 3 items passed (258 rules)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 75784 nets open)
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      26 of 30 caught (1 proved equivalent, 2 set aside); control 20 of 20
   PASS  coverage     lines 97.921 %, branches 97.131 %
   SIGNOFF PASS cpr_top_noise_defaults: 29 passed; not applicable: lock, antenna,
         rebuilt, faults, record

The check against the RTL rests 575 of 33,553 compare points (the
broadcast unit's phase outputs among them) on 64 random runs of 20,000
cycles, as it did for release 1.1. Equivalence with the patched RTL,
synthesized again, is a full proof.

The project's own checks of ``make signoff`` passed on the edited top:
isolation of lanes 2 and 3 on the synthesized and routed netlists, the
power intent read on the routed top (its report had been written in the
same clone from the same database by a trial of ``make handoff``, so
``make signoff`` found it current), the four-state runs with their four
bad inputs on the patched RTL and testbench, scan shift through every
chain (8 lane and 41 top chains, each top chain in one region), flat
timing with the four lanes in 12 of 12 sessions, the worst ends by region
and the floorplan check (15 of 15).

4 Figures
=========

The figures of release 1.2 are set against release 1.1 below. The lane is
that of release 1.1 and is not listed.

=============================== ============== ============== ==========
Figure                          1.1 (r65)      1.2 (r66)      Limit
=============================== ============== ============== ==========
Setup slack, slow corner        +5.755 ps      +5.750 ps      0
Hold slack, fast corner         +10.742 ps     +10.614 ps     0
Clock-pin slew, typical         54.912 ps      54.912 ps      60 ps
Port registers' clock spread    14.35 ps       14.35 ps       42.6 ps
Power at the workload           177.08 mW      177.07 mW
Static drop, VDD_SW             1.96%          1.96%          2.1%
Die area                        100,199 um2    100,199 um2    100,650 um2
Cell area of the top            9,546.9 um2    9,549.0 um2
Wire length of the top          399,954 um     400,159 um
Cells synthesized, top          42,643         42,574         100,000
=============================== ============== ============== ==========

The synthesized count of release 1.2 is that of the patched RTL, which
equivalence reads. It is not laid out, and the routed top holds the cells
of release 1.1 with the 24 of the ECO.

5 Hand-off
==========

``make handoff`` at the release commit wrote 36 views, 9 of them marked as
estimates, from the edited top and the lane of release 1.1, with the port
slack of every hand-off SDC equal to that of its mode's SDC.

6 Not done
==========

The frozen top's own flat timing and worst ends by region were not run
again, since ``make signoff`` runs the own checks on the edited top. The
frozen check counts no filler or decap, so the 38 that the ECO removed are
named in the ECO's run record. The spare cells that a later metal-only
change would need (R5-8) and the wrapper of the output stage's reset
select (R5-7) wait for a new base.
