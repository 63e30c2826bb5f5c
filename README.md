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

![Routed top of release 1.6 with its four lanes, run r93](runs/cpr_top_route.png)

Release 1.6 is a new base of the top, laid out from the RTL of release
1.5 with one fault of the power controller mended (`runs/release_1_6.rst`,
review finding R9-1). A fall of `pwr_sw_good` just before the clamps
close on entry to half rate now ends the sequence in the fault state, as
a fall earlier in the sequence does, because the rail-fault latch holds
until the ring has taken it. The checks of release 1.5's four mends and
of this one stand as phases of the twelve runs of the main testbench, so
a release counts them. The lane is that of release 1.5, file for file.
The top's last layout stage also holds the paths into the lanes' inputs
at 35 ps, since flat timing read one of them 27.7 ps later than the
lane's view. Release 1.6 replaces release 1.5 as the hand-off base and as
the base of the next metal-only ECO. In a clean clone with an empty
`build/`, `make signoff` gave SIGNOFF PASS at `cpr_lane` and `cpr_top`
(runs r93l and r93) and the project's own checks passed, and `signoff run
--release` gave SIGNOFF PASS at `cpr_lane` (27 passed, record 18 of 18)
and at `cpr_top` (30 passed, record 19 of 19; mutants 26 of 30 and 20 of
20 by the main testbench alone). The power targets of release 1.4 stay
missed.
The figures below come from those runs unless another run is named
(`runs/runs.csv`, `runs/signoff.csv`, the run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +41.8 ps, top +11.5 ps (sign-off; release 1.5: +41.8 and +8.8 ps) | r93l, r93 |
| Hold, every mode | 8 ps uncertainty and the derived floor, lane 7.0 ps, top 5.5 ps | lane +9.1 ps, top +6.2 ps (lane 3 into the east strip's `skid_data[1201]`), flat +6.1 ps, all at the fast corner (sign-off and flat timing; release 1.5: +9.1 and +5.7 ps) | r93l, r93 |
| Hold buffers | top at most 4,833, each lane at most 633 | top 3,153 (2,158 at release 1.5), lane 284 (284) | r93l, r93 |
| Port registers' clock spread | 42.6 ps | top 21.6 ps from the mean at the slow corner, 31.8 ps at the fast (sign-off; release 1.5: 9.0 and 4.0 ps) | r93 |
| Clock-pin slew, typical corner | 60 ps | top 45.9 ps, lane 55.0 ps | r93, r93l |
| Flat timing, top with four lanes | met | met in 12 of 12 sessions: setup +11.5 ps (in the top; +24.1 ps inside the lanes), hold +6.1 ps; with the router's delay for inputs that switch together, -2.9 ps at 5 ends inside the lanes (not judged) | r93 |
| Worst setup ends of the top | no scan output or core reset synchronizer among the 100 worst | none; 41 inside the west column, 1 from it into the east strip, 58 from its ports (7.2 to 17.7 ps, flow's final parasitics) | r93 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | r93 |
| Throughput | 40 symbols per cycle (4N) | 40 (bench `test=workload`) | r93 |
| Noise settings' reset values | the closed-loop settings of the 100 kHz runs | 0x38D0, 0x0001, 0x0004, 0x0010, 0x2000 in the RTL, read after power-up and each ring reset with ID 0xC9EA | r93 |
| Spare cells | at most 1% of a level's cell area; at least 16 clusters a lane, 24 in the west column, 8 in the east strip; 22 gates and 2 inverters within 20 um of the ring's noise-setting registers | lane 24 clusters, 47.6 um2 (0.52%); top 32 and 10, 83.3 um2 (0.90%); 44 gates and 8 inverters within 20 um; farthest register 29.5 um (lane), 26.6 um (top, beyond the west band) | r93l, r93 |
| Closed-loop lock at N = 10 | no slip, seeds 1 to 5, with and without 5% gaps | 0 slips, 5.22 to 5.42 degrees rms over 100,000 blocks | model record |
| Die area | at most 100,650 um2 | 454.788 x 220.32 um = 100,199 um2 | r93 |
| Outline | about 2:1 | 2.06:1 | r93 |
| Utilization | about 63% (58 to 68%) | die 62.7% with every level's routed cells; lane 66.7% of its own core; top 49.0% of its own | r93l, r93 |
| Bump pitch | 50 um, interleaved per rail | 50 um; 13 `VDD`, 7 `VDD_SW`, 22 `VSS` sites with 16 um pads | r93 |
| SLVT share | at most 25% | lane 5.9%, top 9.1% (release 1.5: 5.9% and 7.7%) | r93l, r93 |
| Channels between lanes | at most 12 um | 4.32 um | r93 |
| Static drop | top 2.1%, lane 0.3% | top 1.34% `VDD`, 1.95% `VDD_SW`, 1.48% `VSS`; lane 0.22% | r93l, r93 |
| Power at the workload | lane at most 35.6 mW, whole design at most 175.5 mW | missed: lane 35.61 mW, whole design 176.84 mW (release 1.5: 35.61 and 176.91 mW) | r93l, r93 |
| Whole-design cells | about 290,000 | 269,719 synthesized (4 x 56,674 + 43,023) | r93 |
| Mutants | 85% of 30, 70% of 20 control | lane 27 and 15; top 26 and 20 with the main testbench alone | r93l, r93 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 98.1% and 97.5% | r93l, r93 |
| Equivalence | proved | both levels, synthesized and routed, spares in | r93 own checks and sign-off |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | r93 own checks |
| Power intent | UPF matches the netlist | 2 strategies, 770 clamps | r93 own checks |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | r93 own checks |
| Scan shift | every chain flushes | 8 lane chains; 41 chains of the top, its own 9 each within one region | r93 own checks |

## Static drop per rail

The drop of the levels adds, so each rail of the top is listed below with
the drop inside the lane on that rail, their sum at the workload power and
the sum at 1.25 times that power, which the specification holds to 3%.

| Rail | Top | Lane on the rail | Sum | Sum at 1.25x | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | 1.34% | 0.22% (lanes 0, 1) | 1.56% | 1.95% | 3% | r93, r93l |
| `VDD_SW` | 1.95% | 0.22% (lanes 2, 3) | 2.17% | 2.72% | 3% | r93, r93l |
| `VSS` | 1.48% | 0.22% | 1.70% | 2.12% | 3% | r93, r93l |

## What is closed and what is open

Closed:
- Specification, interface, integration and review documents in `doc/`,
  with the bit-exact reference model in `model/` and its closed-loop runs
  (`runs/model_closed_loop.rst`), which hold lock on every seed run at
  N = 10 with the ring detector.
- RTL of every unit at N = 10, with the reset values of release 1.2, the
  four mends of release 1.5, the rail-fault latch of release 1.6 and
  every kit cell behind a wrapper. The twelve runs of the testbench pass
  on the RTL and on the synthesized and routed netlists of both levels,
  the twelfth holding `test_mode` at 1 through both resets from a random
  start (`tb/README.rst`, section 8). The loop, gaps and rail runs hold
  the checks of the five mends, and each of those runs fails on a patch
  that puts its mend's fault back (`tests/faults/`, sign-off's fault
  check, 5 of 5).
- Both levels from RTL to routed databases with no router violation and
  with spare clusters, the merged GDS, the lane's views and the hand-off
  views (`make handoff`, 36 views of run r93, 9 of them estimates).
- Sign-off of both levels of release 1.6 (SIGNOFF PASS) and the project's
  own checks: equivalence of every netlist, isolation of lanes 2 and 3,
  the power intent check, the four-state runs, scan shift through every
  chain, flat timing of the top with its four lanes, the worst setup ends
  by region and the floorplan check, which holds the bump pitch, each
  site's rail and the spare clusters. CI runs them from a clean clone.
- Hold buffers at their cause: 3,153 in the top and 284 in each lane,
  under the targets of 4,833 and 633, with the hold floor (lane 7.0 ps,
  top 5.5 ps) and each stage's repair margin derived from measured
  readings (Embrasure-CPR Timing Constraints, section 3.1).
- The recorded hashes of release 1.6's base in `eco/base.manifest`, which
  the start check of a later ECO compares with its start.
- The findings R3-1 to R3-8, R4-1 to R4-4, R5-1 to R5-8, R6-1 to R6-12,
  R7-1 to R7-5, R8-1 to R8-4 and R9-1 in `doc/design_review.rst`, each with its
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
  (`runs/release_1_4.rst`, section 4). Release 1.6 draws 176.84 mW and a
  lane 35.61 mW. Sign-off sets no limit on power, so nothing is listed in
  `signoff/pending`, which is empty.

Known weaknesses, not in `signoff/pending` since the checks pass:
- The checks of the five mends are phases of existing runs and cover few
  cases each. The gaps run resets the ring with the stream stopped, so a
  ring reset in traffic followed by the return to full rate is not
  compared with the model; the loop run's preset needs a ring period of
  three `clk` periods to place its write; the rail run makes its falls at
  one phase of `ring_clk` against `clk`, and those before the clamps close
  at four offsets from 300 to 1,400 ps (`tb/README.rst`, section 5.6).
- The top's `clk` tree of release 1.6, built for six more sinks, has 25
  fewer buffers than that of release 1.5 and clocks the east strip's
  registers 37 ps later at the fast corner. The routed
  repair then mended a hold miss of 16 ps on the lane outputs into the
  east strip with 594 buffers, so the top holds 3,153 hold buffers
  against 2,158, and the port registers' clock spread rose to 31.8 ps of
  the 42.6 ps limit (`tools/log_excerpts.rst`, section 10). The tree was
  not built again to recover them.
- Setup across the die moves from run to run with placement: the gain bit
  into the east strip's queue fell by at least 15 ps between runs r84
  and r86. The last stage holds such paths at 5.5 ps, and the core reset
  synchronizer's at 30 ps, and the paths into the lanes' inputs at 35 ps,
  by SLVT twins, but the routed repair still reads them on the router's
  extraction (`runs/release_1_5.rst`, `runs/release_1_6.rst`).
- The router's extraction reads some long clock nets of the top's east
  strip up to 11 ps faster than the final extractor, so the repairs
  before the last stage leave lane outputs into the east strip short of
  the floor, and the last stage mends them on the final parasitics
  (257 buffers in run r84; in runs r90 and r93 none was needed). The cause inside
  the router's extraction was not traced further than the resistance
  spread along one trunk.
- The hold trim stays at the top: without it the `eq_data` paths met
  setup by 8.1 ps (run r76). In run r84 it removed 73 buffers and gave
  282 their SLVT twins (`flow/hold_trim.tcl`).
- The lane's timing view gave the path from the top's delay-line write
  slot into lane 0's write address 27.7 ps more setup slack than flat
  timing with the routed lane did (run r91). The top's last stage holds
  the paths into the lanes' inputs at 35 ps for that reason, and flat
  setup reads +11.5 ps in run r93, but the cause inside the view was not
  traced.
- Scan-input hold is met by buffers, not by chain order within a clock
  leaf. 134 hold buffers of the top and 18 of each lane drive a scan
  input (973 and 127 at release 1.3).
- Hold at sign-off stands close to the floor (top +6.2 ps on lane 3's
  outputs into the east strip against a floor of 5.5 ps; +5.7 ps at
  release 1.5), so a later metal-only ECO keeps 0.7 ps beyond the floor's
  own ECO allowance of 5.3 ps at the top.
- The farthest register from a spare cluster is held to 30 um beyond the
  depth of the 10 um band along the top's west edge; counted with that
  depth, an input register there lies 30.7 um from its cluster (R6-11).
- The reset values of the core copies of the settings reach no port, so
  only equivalence covers those eleven bits (R5-4).
- The router's timer can give inputs of a gate that switch together a
  delay of their own, which sign-off's static timing does not. With it,
  flat timing reads -2.9 ps at 5 ends inside the lanes in run r93, as in
  runs r84 and r90, whose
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
  survive, two of them proved equivalent, and four of the top's 30:
  `u_history.frozen` stuck at 0 in the trace error, the `iso_n` of one
  scan clamp of lane 2 stuck at 0, the noise estimator's weight for a
  count of three stuck at 0, and the write enable of one delay-line bank
  of lane 2 stuck at 1. No run was written for them in release 1.6.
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
`rtl/cpr_reset_bypass.sv` (R5-7), in release 1.5 the four mends of
the top's EKF state, power sequencer and ring node (R8-1 to R8-4), and in
release 1.6 the rail-fault latch of the power controller (R9-1).
Coverage stays above 90% of lines and branches at both levels.

## Releases

| Release | Commit | Runs | What it is | How it is rebuilt |
|---|---|---|---|---|
| 1.6 | 08b70b9 | r93l, r93 | new base of the top with the rail-fault latch mended (R9-1) and the mends' checks in the main testbench; hand-off base and base of the next metal-only ECO | `make signoff` in a clean clone of this tree |
| 1.5 | 8546a7b | r90l, r90 | new base with the four mends of the top (R8-1 to R8-4) and setup held on the final parasitics | `make signoff` in a clean clone of its own commit, which holds its manifest |
| 1.4 | fbec2c0 | r84l, r84 | new base with the hold buffers recovered at their cause, BUFx8 leaves in the lane's tree | `make signoff` in a clean clone of its own commit, which holds its manifest |
| 1.3 | 9e3500b | r73l, r73 | new base with spare cells, reset values in the RTL, wrapped reset select, test-mode run in the testbench | `make signoff` in a clean clone of its own commit, which holds its manifest |
| 1.2 | fae4dfd | r65l, r66 | ECO on the routed top of release 1.1 setting the noise settings' reset values | its own commit in a clone with no lock beside it |
| 1.1 | f88379d | r65l, r65 | 50 um bumps, output stage reset in the east strip, die at 63% | its own commit in a clone with no lock beside it |
| 1.0 | 63c310e | r55l, r55 | first sign-off of both levels | its own commit in a clone with no lock beside it |

Release 1.6 is commit 08b70b9 with the layouts of runs r93l and r93. A
clean clone of commit 53d7c00 with an empty `build/` ran `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in 68 minutes, which laid out both
levels at eight threads, gave SIGNOFF PASS at `cpr_lane` (26 passed) and
`cpr_top` (29 passed) and passed the project's own checks. Commit 08b70b9
adds only the figures that this run wrote to `runs/signoff.csv` and the
manifest that `make eco-base-manifest` wrote there on purpose, after
commits that change documents and log excerpts only. `make eco-start`
there found the 15 start files equal to it, and `make
eco-start-check-bad` saw the check stop on each changed file. `signoff
run --release` there gave SIGNOFF PASS at `cpr_lane` (27 passed, record
18 of 18) and at `cpr_top` (30 passed, record 19 of 19; mutants 26 of 30
and 20 of 20 by the main testbench alone). CI from a clean clone of
commit 08b70b9 with an empty HOME passed 24 of 24 steps in 39 min 24 s,
while the release runs shared the machine.
`runs/release_1_6.rst` records each change and figure.

Release 1.5 stays rebuildable from commit 8546a7b, release 1.4 from
commit fbec2c0 and release 1.3 from commit 9e3500b, each tree holding its
own manifest. Their release runs are recorded in `runs/release_1_5.rst`,
`runs/release_1_4.rst` and `runs/release_1_3.rst`.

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
| `make eco-start` | the start files checked against the recorded hashes of release 1.6 in `eco/base.manifest` |
| `make eco-start-check-bad` | the start check seen to stop on a moved DEF instance and on a moved GDS shape |
| `make eco-base-manifest` | the hashes of the start files in `build/`, for a new base chosen on purpose |
| `make handoff` | the hand-off views of release 1.6 with their manifest in `build/handoff` (doc/integration.rst) |
| `make integration-tables` | the outline, pin and bump tables of the integration notes |
| `make upf-check` | the power intent read on the routed top and compared with the netlist |
| `make equivalence` | each level's synthesized and routed netlist proved equal to the RTL |
| `make path-regions` | the top's 100 worst setup ends by start and end region |
| `make exception-table` | the exceptions' endpoints from the top's last sign-off run |
| `make flat-timing` | the routed top with its four lanes, each mode and corner |
| `make four-state` | four-state isolation, control and rail-fault runs |
| `make scan-shift` | every scan chain of both routed netlists shifted |
| `make test` | RTL lint and the twelve testbench runs |
| `make pictures` | layout pictures |
| `make macros` | the generated delay-line SRAM views |

Sign-off is run per configuration, lane first, for example
`signoff run signoff/cpr_lane.toml`, which writes to `build/signoff/cpr_lane`.
A later ECO on the routed top of release 1.6 names its folder under `eco/`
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
| `eco/` | the make include for a later ECO on the routed top, the start check, the recorded hashes of release 1.6's base, and the ECO of release 1.2 (`eco/noise_defaults`) |
| `doc/` | specification, interface, constraints, macros, integration, review findings |
| `runs/` | run table, run records and pictures |
