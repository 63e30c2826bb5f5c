<!--
  ---------------------------------------------------------------------------
  README.md
  Embrasure-CPR implementation repository
  ---------------------------------------------------------------------------
-->

# Embrasure-CPR

Embrasure-CPR is the extended-Kalman carrier phase and gain tracker of one
digital subcarrier of a coherent optical DSP, built from RTL to GDS in ASAP7
at 1.175 GHz. It takes 4N dual-polarization 16QAM symbols per cycle from
the equalizer, derotates and slices them in four lanes, runs a fixed-point
delayed-state EKF over phase, drift and gain with a 3x3 covariance, and
returns the derotated blocks with their gain and noise variance to the
demapper. The lane (`cpr_lane`) is a hardened partition placed four times in
the top (`cpr_top`). Lanes 2 and 3 sit on the switched rail `VDD_SW` behind
clamps in the always-on top. N is 10, so the design takes 40 symbols per
cycle (47 GBd).

![Routed top of release 1.5 with its four lanes, run r90](runs/cpr_top_route.png)

Release 1.5 is a new base, laid out from the RTL of release 1.4 with four
faults of the top's own logic mended (`runs/release_1_5.rst`, review
findings R8-1 to R8-4). The pair of blocks that starts in a drift-preset
cycle drops its drift correction. A rail fault during a power sequence
puts the sequencer in its fault state. A settings transfer loads only the
settings written since the last ring reset, so a ring reset alone no
longer costs the tracked drift and the noise settings. STATUS and
POWER.good show the core from the first word that the node takes after a
ring reset. The lane's logic is unchanged, and its layout is that of
release 1.4, file for file. The top's last layout stage now also holds
its setup on the final parasitics, by SLVT twins on the data paths of the
ends under 5.5 ps and of the core reset synchronizer's paths under 30 ps.
Release 1.5 replaces release 1.4 as the hand-off base and as the base of
the next metal-only ECO. In a clean clone with an empty `build/`, `make
signoff` gave SIGNOFF PASS at `cpr_lane` and `cpr_top` (runs r90l and
r90) and the project's own checks passed. `signoff run --release` passed
at the lane and failed at the top on its mutants alone, 24 of 30 caught
by the main testbench against a bar of 26, because the four runs of the
mends stand in an extra bench, which a release does not count. The power
targets of release 1.4 stay missed. Both are described below. The figures
below come from those runs unless another run is named (`runs/runs.csv`,
`runs/signoff.csv`, the run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +41.8 ps, top +8.8 ps (sign-off; release 1.4: +41.8 and +11.9 ps) | r90l, r90 |
| Hold, every mode | 8 ps uncertainty and the derived floor, lane 7.0 ps, top 5.5 ps | lane +9.1 ps, top +5.7 ps (at `eq_data[944]`), flat +6.5 ps, all at the fast corner (sign-off and flat timing; release 1.4: +9.1 and +6.2 ps) | r90l, r90 |
| Hold buffers | top at most 4,833, each lane at most 633 | top 2,158 (2,808 at release 1.4), lane 284 (284) | r90l, r90 |
| Port registers' clock spread | 42.6 ps | top 9.0 ps from the mean at the slow corner, 4.0 ps at the fast (sign-off) | r90 |
| Clock-pin slew, typical corner | 60 ps | top 48.7 ps, lane 55.0 ps | r90, r90l |
| Flat timing, top with four lanes | met | met in 12 of 12 sessions: setup +2.1 ps (inside lane 0, from the top's delay-line write slot), hold +6.5 ps; with the router's delay for inputs that switch together, -2.9 ps at 5 ends inside the lanes (not judged) | r90 |
| Worst setup ends of the top | no scan output or core reset synchronizer among the 100 worst | none; 44 inside the west column, 10 from it into the east strip, 46 from its ports (8.7 to 22.4 ps) | r90 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | r90 |
| Throughput | 40 symbols per cycle (4N) | 40 (bench `test=workload`) | r90 |
| Noise settings' reset values | the closed-loop settings of the 100 kHz runs | 0x38D0, 0x0001, 0x0004, 0x0010, 0x2000 in the RTL, read after power-up and each ring reset with ID 0xC9EA | r90 |
| Spare cells | at most 1% of a level's cell area; at least 16 clusters a lane, 24 in the west column, 8 in the east strip; 22 gates and 2 inverters within 20 um of the ring's noise-setting registers | lane 24 clusters, 47.6 um2 (0.52%); top 32 and 10, 83.3 um2 (0.91%); 36 gates and 8 inverters within 20 um; farthest register 29.5 um (lane), 26.9 um (top, beyond the west band) | r90l, r90 |
| Closed-loop lock at N = 10 | no slip, seeds 1 to 5, with and without 5% gaps | 0 slips, 5.22 to 5.42 degrees rms over 100,000 blocks | model record |
| Die area | at most 100,650 um2 | 454.788 x 220.32 um = 100,199 um2 | r90 |
| Outline | about 2:1 | 2.06:1 | r90 |
| Utilization | about 63% (58 to 68%) | die 62.7% with every level's routed cells; lane 66.7% of its own core; top 48.6% of its own | r90l, r90 |
| Bump pitch | 50 um, interleaved per rail | 50 um; 13 `VDD`, 7 `VDD_SW`, 22 `VSS` sites with 16 um pads | r90 |
| SLVT share | at most 25% | lane 5.9%, top 7.7% (release 1.4: 5.9% and 8.4%) | r90l, r90 |
| Channels between lanes | at most 12 um | 4.32 um | r90 |
| Static drop | top 2.1%, lane 0.3% | top 1.33% `VDD`, 1.95% `VDD_SW`, 1.48% `VSS`; lane 0.22% | r90l, r90 |
| Power at the workload | lane at most 35.6 mW, whole design at most 175.5 mW | missed: lane 35.61 mW, whole design 176.91 mW (release 1.4: 35.61 and 176.83 mW) | r90l, r90 |
| Whole-design cells | about 290,000 | 269,734 synthesized (4 x 56,674 + 43,038); 269,274 counted by the levels check | r90 |
| Mutants | 85% of 30, 70% of 20 control | lane 27 and 15; top 26 and 20 with both benches, 24 and 20 with the main testbench alone (release bar missed, see below) | r90l, r90 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 98.1% and 97.5% (97.5% and 96.7% with the main testbench alone) | r90l, r90 |
| Equivalence | proved | both levels, synthesized and routed, spares in | r90 own checks and sign-off |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | r90 own checks |
| Power intent | UPF matches the netlist | 2 strategies, 770 clamps | r90 own checks |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | r90 own checks |
| Scan shift | every chain flushes | 8 lane chains; 41 chains of the top, its own 9 each within one region | r90 own checks |

## Static drop per rail

The drop of the levels adds, so each rail of the top is listed below with
the drop inside the lane on that rail, their sum at the workload power and
the sum at 1.25 times that power, which the specification holds to 3%.

| Rail | Top | Lane on the rail | Sum | Sum at 1.25x | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | 1.33% | 0.22% (lanes 0, 1) | 1.55% | 1.93% | 3% | r90, r90l |
| `VDD_SW` | 1.95% | 0.22% (lanes 2, 3) | 2.17% | 2.72% | 3% | r90, r90l |
| `VSS` | 1.48% | 0.22% | 1.70% | 2.12% | 3% | r90, r90l |

## What is closed and what is open

Closed:
- Specification, interface, integration and review documents in `doc/`,
  with the bit-exact reference model in `model/` and its closed-loop runs
  (`runs/model_closed_loop.rst`), which hold lock on every seed run at
  N = 10 with the ring detector.
- RTL of every unit at N = 10, with the reset values of release 1.2, the
  four mends of release 1.5 and every kit cell behind a wrapper. All
  sixteen runs of the testbench pass on the RTL. The twelve of sign-off's
  main bench also pass on the synthesized and routed netlists of both
  levels, the twelfth holding `test_mode` at 1 through both resets from a
  random start (`tb/README.rst`, section 8). The four runs of the mends
  form sign-off's extra bench, and each fails on a patch that puts its
  fault back (`tests/faults/`, sign-off's fault check, 4 of 4).
- Both levels from RTL to routed databases with no router violation and
  with spare clusters, the merged GDS, the lane's views and the hand-off
  views (`make handoff`, 36 views of run r90, 9 of them estimates).
- Sign-off of both levels of release 1.5 (SIGNOFF PASS) and the project's
  own checks: equivalence of every netlist, isolation of lanes 2 and 3,
  the power intent check, the four-state runs, scan shift through every
  chain, flat timing of the top with its four lanes, the worst setup ends
  by region and the floorplan check, which holds the bump pitch, each
  site's rail and the spare clusters. CI runs them from a clean clone.
- Hold buffers at their cause: 2,158 in the top and 284 in each lane,
  under the targets of 4,833 and 633, with the hold floor (lane 7.0 ps,
  top 5.5 ps) and each stage's repair margin derived from measured
  readings (Embrasure-CPR Timing Constraints, section 3.1).
- The recorded hashes of release 1.5's base in `eco/base.manifest`, which
  the start check of a later ECO compares with its start.
- The findings R3-1 to R3-8, R4-1 to R4-4, R5-1 to R5-8, R6-1 to R6-12,
  R7-1 to R7-5 and R8-1 to R8-4 in `doc/design_review.rst`, each with its
  fix and the test or run that covers it.

Open:
- Power at the workload missed its targets at release 1.4 after three
  attempts: the whole design drew 176.83 mW against at most 175.5 mW, and
  a lane 35.61 mW against at most 35.6 mW (release 1.3: 178.23 and
  35.93 mW).
  The hold buffers of release 1.3 drew only 0.34 mW in all, because the
  workload switches their nets in under 2% of cycles
  (`runs/hold_power_r73.rst`). Taking 6,859 of them out of the top and
  982 out of each lane saved 0.30 mW, SLVT twins saved little leakage,
  and the lane's BUFx8 clock leaves saved 0.29 mW a lane. The rest of the
  power is in the flip-flops, the clock nets' load and the SRAMs
  (`runs/release_1_4.rst`, section 4). Release 1.5 draws 176.91 mW and a
  lane 35.61 mW. Sign-off sets no limit on power, so nothing is listed in
  `signoff/pending`, which is empty.
- The top misses one release bar: sign-off's main testbench catches 24 of
  the top's 30 mutants, against 26 at a release. The two that it misses
  lie in the new logic (`u_ring.transfer_settings[0]` stuck at 1 and
  `u_pwr_ctrl.u_busy_ring_sync.data_out` stuck at 0), and the runs
  `ring_keep` and `rail_sequence` catch them. Sign-off takes at most
  twelve runs in a bench, and the twelve earlier runs stay as they are,
  so the four runs of the mends form an extra bench, which counts without
  the release bars (26 of 30) and not at a release. No row in
  `signoff/pending` can stand for it, because sign-off removes a row under
  which nothing fails, and `make signoff` passes.

Known weaknesses, not in `signoff/pending` since the checks pass:
- A fall of `pwr_sw_good` in the last few `clk` cycles before the clamps
  close on entry to half rate can set STATUS.rail_fault for so short a
  time that the sequencer does not see it. The entry then completes with
  POWER.fault at 0 and `pwr_sw_iso` at 1 (Embrasure-CPR Interface,
  section 8). No run of the testbench makes that fall.
- The runs of the four mends are short and cover one case each. The
  `ring_keep` run resets the ring with the stream stopped, so a ring reset
  in traffic followed by the return to full rate is not compared with the
  model; `preset` needs a ring period of three `clk` periods to place its
  write; `rail_sequence` makes each fall half a ring period before an
  edge. Sign-off runs them on the RTL only, since its gate-level check
  takes the main bench, and equivalence covers the netlists.
- Setup across the die moves from run to run with placement: the gain bit
  into the east strip's queue fell by at least 15 ps between runs r84
  and r86. The last stage holds such paths at 5.5 ps, and the core reset
  synchronizer's at 30 ps, by SLVT twins, but the routed repair still
  reads them on the router's extraction (`runs/release_1_5.rst`).
- The router's extraction reads some long clock nets of the top's east
  strip up to 11 ps faster than the final extractor, so the repairs
  before the last stage leave lane outputs into the east strip short of
  the floor, and the last stage mends them on the final parasitics
  (257 buffers in run r84; in run r90 none was needed). The cause inside
  the router's extraction was not traced further than the resistance
  spread along one trunk.
- The hold trim stays at the top: without it the `eq_data` paths met
  setup by 8.1 ps (run r76). In run r84 it removed 73 buffers and gave
  282 their SLVT twins, and in run r90 it gave 13 their twins
  (`flow/hold_trim.tcl`).
- Flat setup inside the lanes fell to +2.1 ps (run r90; +6.8 ps in run
  r84, +39.9 ps at release 1.3), on `ctl_` paths from the top's
  delay-line write slot into lane 0. Its cause was not traced; the lane's
  clock tree, 12 ps longer with BUFx8 leaves, is the first suspect.
- Scan-input hold is met by buffers, not by chain order within a clock
  leaf. 134 hold buffers of the top and 18 of each lane drive a scan
  input (973 and 127 at release 1.3).
- Hold at sign-off stands close to the floor (top +5.7 ps at the input
  `eq_data[944]` against a floor of 5.5 ps; +6.2 ps at release 1.4), so a
  later metal-only ECO keeps 0.3 ps beyond the floor's own ECO allowance
  of 5.3 ps at the top. The flow's last stage read no end under +6.5 ps,
  since sign-off times the inputs from another mean-arrival register than
  the flow.
- The farthest register from a spare cluster is held to 30 um beyond the
  depth of the 10 um band along the top's west edge; counted with that
  depth, an input register there lies 30.7 um from its cluster (R6-11).
- The reset values of the core copies of the settings reach no port, so
  only equivalence covers those eleven bits (R5-4).
- The router's timer can give inputs of a gate that switch together a
  delay of their own, which sign-off's static timing does not. With it,
  flat timing reads -2.9 ps at 5 ends inside the lanes in run r90, as in
  run r84, whose
  ends were not traced. At release 1.3 it read -0.4 ps at one end inside
  lane 0, where the top ties `lane_index` to 00 and the timer finds two
  registers of the lane's phase sums holding one signal
  (`runs/flat_joint_input_r72.rst`).
- Nothing at the ports of the locked testbench shows `drain_busy` released
  a cycle late (R4-4), since no run resets the core during a power-down
  sequence. An assertion in the RTL covers it.
- The generated delay-line SRAM and the history SRAM have typical views
  only, and the delay-line SRAM's footprint rests on the kit's bit pitch,
  so figures that touch them are estimates (`doc/macros.rst`, section 5).
- The layout tool reads some cell delays a few ps slower and heavily
  loaded slews lower than sign-off. The repair on the routed database aims
  over the setup bar (5 ps at the top, 35 ps in the lane) and 25% under
  the slew limit for that reason (`runs/closure_r40_r54.rst`).
- Three of the lane's 30 mutants and five of its 20 control mutants
  survive, two of them proved equivalent, and four of the top's 30 with
  both benches (`tb/README.rst`, sections 5, 7.4 and 8).
- The ring detector's output is noisier than the full detector's at zero
  error (1.89 against 0.68 degrees rms), which costs 0.08 degrees at 50 kHz
  and 20 dB.

## RTL freeze

RTL freeze was declared at commit 719427c. The RTL changes since, each for
a review finding named in its commit (doc/design_review.rst), are the
lane's ring detector with limited phase innovations (R3-1), the acceptance
of a block by the settings of its own port cycle (R3-5), in release 1.1
the output stage's own reset register in the east strip with the delay
line's read slot starting one step further on (R4-2, R4-4, runs r55 and
r58), in release 1.3 the reset values of release 1.2 in
`rtl/cpr_pkg.sv` and the output stage's reset select behind the wrapper
`rtl/cpr_reset_bypass.sv` (R5-7), and in release 1.5 the four mends of
the top's EKF state, power sequencer and ring node (R8-1 to R8-4).
Coverage stays above 90% of lines and branches at both levels.

## Releases

| Release | Commit | Runs | What it is | How it is rebuilt |
|---|---|---|---|---|
| 1.5 | 8546a7b | r90l, r90 | new base with the four mends of the top (R8-1 to R8-4) and setup held on the final parasitics; hand-off base and base of the next metal-only ECO | `make signoff` in a clean clone of this tree |
| 1.4 | fbec2c0 | r84l, r84 | new base with the hold buffers recovered at their cause, BUFx8 leaves in the lane's tree | `make signoff` in a clean clone of its own commit, which holds its manifest |
| 1.3 | 9e3500b | r73l, r73 | new base with spare cells, reset values in the RTL, wrapped reset select, test-mode run in the testbench | `make signoff` in a clean clone of its own commit, which holds its manifest |
| 1.2 | fae4dfd | r65l, r66 | ECO on the routed top of release 1.1 setting the noise settings' reset values | its own commit in a clone with no lock beside it |
| 1.1 | f88379d | r65l, r65 | 50 um bumps, output stage reset in the east strip, die at 63% | its own commit in a clone with no lock beside it |
| 1.0 | 63c310e | r55l, r55 | first sign-off of both levels | its own commit in a clone with no lock beside it |

Release 1.5 is commit 8546a7b with the layouts of runs r90l and r90. A
clean clone of commit 9b33485 with an empty `build/` ran `make signoff
THREADS=8 SIGNOFF_FLAGS=--record`, which laid out both levels at eight
threads, gave SIGNOFF PASS at `cpr_lane` (26 passed) and `cpr_top` (29
passed) and passed the project's own checks. Commit 8546a7b adds only the
figures that this run wrote to `runs/signoff.csv` and the manifest that
`make eco-base-manifest` wrote there on purpose, after commits that
change documents only. `make eco-start` there found the 15 start files
equal to it, and `make eco-start-check-bad` saw the check stop on each
changed file. `signoff run --release` there gave SIGNOFF PASS at `cpr_lane` (27
passed, record 18 of 18) and SIGNOFF FAIL at `cpr_top` on its mutants
alone (29 passed, record 19 of 19; mutants 24 of 30 by the main
testbench, bar 26). The first release run, of commit 0ab522e
(runs r88l and r88), failed the check of the worst ends by region alone,
on a path from the core reset synchronizer at 11.1 ps, and
`runs/release_1_5.rst` records it with each change and figure.
CI from a clean clone of commit 8546a7b with an empty HOME passed 24 of 24
steps in 35 min 52 s, while the release runs shared the machine, and from
a clean clone of commit 70b8246 alone in 26 min 12 s.

Release 1.4 stays rebuildable from commit fbec2c0, whose tree holds its
own manifest, as release 1.3 does from commit 9e3500b. Their release runs
are recorded in `runs/release_1_4.rst` and `runs/release_1_3.rst`.

`signoff lock` passes at commit 9e3500b, whose testbench the lock then
held.

The testbench of release 1.2 is now locked as folded into the base, and
the trees of releases 1.2, 1.1 and 1.0 keep earlier testbenches, so the
lock check does not hold for them. Each is rebuilt from its own commit in
a clone that has no lock beside it, as its release run was, with `make
signoff` there (release 1.2's target rebuilds release 1.1 and applies its
ECO). The scripts, patches and configuration of that ECO stand in
`eco/noise_defaults`, outside the build and CI, and run at commit fae4dfd.
Release 1.2 is recorded in `runs/release_1_2.rst` and
`runs/eco_noise_defaults.rst`, release 1.1 in `runs/release_1_1.rst` and
release 1.0 in `runs/release_1_0.rst`.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the team's synthesis, layout, simulation
and equivalence tools, which `tools/README.rst` names with their versions
and the step each one runs. The ASAP7 kit is read from its installed
platform folder. Point `build/` at a scratch folder before the first build.

The test command, which CI runs from a clean clone, is:

    make ci

Other targets:

| Target | Result |
|---|---|
| `make place` | both levels synthesized, floorplanned and placed |
| `make final gds abstract` | routed databases, GDS and the lane's views |
| `make signoff` | both levels laid out at eight threads, the lane signed off, then the top, and the project's own checks on the top (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make eco-start` | the start files checked against the recorded hashes of release 1.5 in `eco/base.manifest` |
| `make eco-start-check-bad` | the start check seen to stop on a moved DEF instance and on a moved GDS shape |
| `make eco-base-manifest` | the hashes of the start files in `build/`, for a new base chosen on purpose |
| `make handoff` | the hand-off views of release 1.5 with their manifest in `build/handoff` (doc/integration.rst) |
| `make integration-tables` | the outline, pin and bump tables of the integration notes |
| `make upf-check` | the power intent read on the routed top and compared with the netlist |
| `make equivalence` | each level's synthesized and routed netlist proved equal to the RTL |
| `make path-regions` | the top's 100 worst setup ends by start and end region |
| `make exception-table` | the exceptions' endpoints from the top's last sign-off run |
| `make flat-timing` | the routed top with its four lanes, each mode and corner |
| `make four-state` | four-state isolation, control and rail-fault runs |
| `make scan-shift` | every scan chain of both routed netlists shifted |
| `make test` | RTL lint and the sixteen testbench runs |
| `make pictures` | layout pictures |
| `make macros` | the generated delay-line SRAM views |

Sign-off is run per configuration, lane first, for example
`signoff run signoff/cpr_lane.toml`, which writes to `build/signoff/cpr_lane`.
A later ECO on the routed top of release 1.5 names its folder under `eco/`
with `ECO_NAME` for the targets of `eco/eco.mk`, which stop with a message
while none is named; its edit starts only once `make eco-start` finds the
start equal to the recorded hashes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, channel model and closed-loop runs |
| `tb/`, `tests/` | top-level testbench, generated cases and their generator, fault patches |
| `constraints/`, `upf/` | SDC by level and mode, power intent |
| `flow/`, `tools/` | layout stages and settings; tool commands and versions |
| `macros/` | delay-line SRAM view generator and SRAM models |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `eco/` | the make include for a later ECO on the routed top, the start check, the recorded hashes of release 1.5's base, and the ECO of release 1.2 (`eco/noise_defaults`) |
| `doc/` | specification, interface, constraints, macros, integration, review findings |
| `runs/` | run table, run records and pictures |
