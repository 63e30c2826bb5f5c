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

![Routed top of release 1.2 with its four lanes, run r66](runs/cpr_top_noise_defaults_route.png)

Release 1.2 sets the reset values of the five noise settings to the
closed-loop settings of the specification, by an ECO on the routed top of
release 1.1, whose RTL and scripts stay frozen and still build
(`runs/eco_noise_defaults.rst`, `runs/release_1_2.rst`). The ECO starts
from release 1.1 rebuilt at eight threads and checked against its recorded
hashes, places 24 reset gates on freed filler and decap sites without
moving a cell, and reroutes 52 nets. A clean clone with an empty
`build/` rebuilt release 1.1, applied the ECO (run r66) and gave SIGNOFF
PASS at `cpr_lane`, at the frozen `cpr_top` and at the edited top
(`signoff/cpr_top_noise_defaults.toml`) with `make signoff`, the project's
own checks passing on the edited top, and again with `signoff run
--release` on the lane and the edited top. Nothing is
listed in `signoff/pending`. The figures below come from those runs
unless another run is named (`runs/runs.csv`, `runs/signoff.csv`, the run
records in `runs/`). The lane and its figures are those of release 1.1,
and the top's figures of run r66 equal those of run r65 within 0.2 ps of
slack unless listed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +32.9 ps, top +5.75 ps (sign-off) | r65l, r66 |
| Hold, fast corner | met with 8 ps uncertainty | lane +11.1 ps, top +10.6 ps (sign-off) | r65l, r66 |
| Port registers' clock spread | 42.6 ps | top 14.3 ps | r66 |
| Clock-pin slew, typical corner | 60 ps | top 54.9 ps | r66 |
| Flat timing, top with four lanes | met | met in 12 of 12 sessions: setup +5.8 ps, inside the lanes +35.0 ps, hold +10.6 ps; with the router's delay for inputs that switch together, inside the lanes +11.2 ps (not judged) | r66 |
| Worst setup ends of the top | no scan output or core reset synchronizer among the 100 worst | none; all 100 from `eq_data` into the west column's input registers | r66 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | r66 |
| Throughput | 40 symbols per cycle (4N) | 40 (bench `test=workload`) | r66 |
| Noise settings' reset values | the closed-loop settings of the 100 kHz runs | 0x38D0, 0x0001, 0x0004, 0x0010, 0x2000 and ID 0xC9EA read after power-up and each ring reset (patched testbench) | r66 |
| ECO frozen table and goals | no cell moved; bounds from the trial run | ports, pins, pin order, outline, clock tree and placement kept; 0 cells moved, 0 removed, 24 added, 52 nets rerouted (at most 56) | r66 |
| Closed-loop lock at N = 10 | no slip, seeds 1 to 5, with and without 5% gaps | 0 slips, 5.22 to 5.42 degrees rms over 100,000 blocks | model record |
| Die area | at most 100,650 um2 | 454.788 x 220.32 um = 100,199 um2 | r65 |
| Outline | about 2:1 | 2.06:1 | r65 |
| Utilization | about 63% (58 to 68%) | die 63.5% with every level's routed cells; lane 67.2% of its own core; top 50.9% of its own | r65l, r65 |
| Bump pitch | 50 um, interleaved per rail | 50 um; 13 `VDD`, 7 `VDD_SW`, 22 `VSS` sites with 16 um pads | r65 |
| SLVT share | at most 25% | lane 7.4%, top 8.7% | r65l, r65 |
| Channels between lanes | at most 12 um | 4.32 um | r65 |
| Static drop | top 2.1%, lane 0.3% | top 1.31% `VDD`, 1.96% `VDD_SW`, 1.48% `VSS`; lane 0.22% | r65l, r66 |
| Power at the workload | | lane 35.7 mW, whole design 177.1 mW | r65l, r66 |
| Whole-design cells | about 290,000 | 269,339 synthesized (4 x 56,674 + 42,643) at release 1.1, and 24 cells added by the ECO | r65, r66 |
| Mutants | 85% of 30, 70% of 20 control | lane 27 and 15, top 26 of 30 and 20 of 20 on the patched RTL and testbench | r65l, r66 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.9% and 97.1% on the patched RTL and testbench | r65l, r66 |
| Equivalence | proved | both levels, synthesized and routed (r65 own checks); the edited top against the patched RTL synthesized again (sign-off) | r65, r66 |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | r66 own checks |
| Power intent | UPF matches the netlist | 2 strategies, 770 clamps | r66 own checks |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass on the patched RTL and testbench | r66 own checks |
| Scan shift | every chain flushes | 8 lane chains, 41 top chains, each top chain within one region | r66 own checks |

## Static drop per rail

The drop of the levels adds, so each rail of the top is listed below with
the drop inside the lane on that rail, their sum at the workload power and
the sum at 1.25 times that power, which the specification holds to 3%.

| Rail | Top | Lane on the rail | Sum | Sum at 1.25x | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | 1.31% | 0.22% (lanes 0, 1) | 1.53% | 1.91% | 3% | r65, r65l |
| `VDD_SW` | 1.96% | 0.22% (lanes 2, 3) | 2.18% | 2.72% | 3% | r65, r65l |
| `VSS` | 1.48% | 0.22% | 1.70% | 2.12% | 3% | r65, r65l |

## What is closed and what is open

Closed:
- Specification, interface, integration and review documents in `doc/`,
  with the bit-exact reference model in `model/` and its closed-loop runs
  (`runs/model_closed_loop.rst`), which hold lock on every seed run at
  N = 10 with the ring detector.
- RTL of every unit at N = 10. All eleven runs of the testbench, locked at
  release 1.0, pass on the RTL of release 1.1, and the eleven runs of the
  ECO's patched testbench pass on the patched RTL of release 1.2.
- Both levels from RTL to routed databases with no router violation, the
  merged GDS, the lane's views and the hand-off views (`make handoff`).
- Sign-off of both levels of release 1.1 and of the edited top of release
  1.2 (SIGNOFF PASS, also with the release bars) and the project's own
  checks: equivalence of every netlist, isolation of
  lanes 2 and 3, the power intent check, the four-state runs, scan shift
  through every chain, flat timing of the top with its four lanes, the
  worst setup ends by region and the floorplan check, which holds the
  bump pitch and each site's rail. CI runs them from a clean clone.
- The findings R3-1 to R3-8, R4-1 to R4-4 and R5-1 to R5-6 in
  `doc/design_review.rst`, each with its fix and the test or run that
  covers it.
- The noise-settings ECO of release 1.2 on the routed top: start checked
  against the recorded hashes of release 1.1, sign-off of the edited top
  with its frozen table and goals, equivalence of the edited netlist with
  the patched RTL synthesized again, the patched testbench on the patched
  RTL and both netlists, and the project's own checks on the edited top.
  CI runs the ECO's design, bench and coverage checks, its layout with the
  frozen table and goals, and the start check on a changed base.

Open: nothing is listed in `signoff/pending`.

Known weaknesses, not in `signoff/pending` since the checks pass:
- The layout has no spare cells (R5-8), so this ECO and every later change
  need new placement and all layers. Spares are listed for a later base.
- `cpr_out_stage` instantiates the kit's AO22 of its reset bypass directly,
  where every other kit cell stands behind a wrapper (R5-7). It moves at
  the next change of the base RTL.
- The reset values of the core copies of the settings reach no port, so
  only equivalence covers those eleven bits (R5-4).
- The frozen check of sign-off counts no filler or decap, so the 38 that
  the ECO removed are named in its run record and not among the
  exceptions of its configuration, which fail on names that match no
  change.
- `make signoff` runs the project's own checks on the edited top only.
  CI runs isolation, power intent, four-state, scan shift, equivalence and
  the floorplan check on the frozen top of release 1.1, and its flat timing
  and worst ends by region were last run for release 1.1 (run r65).
- The top's setup margin at sign-off is +5.75 ps, on the `eq_data`
  inputs into the west column's registers, against a port budget.
- The router's timer can give inputs of a gate that switch together a
  delay of their own, which sign-off's static timing does not. With it,
  flat timing reads +11.2 ps inside the lanes where each input alone
  reads +35.0 ps. At release 1.0 that reading was -20.1 ps; why the
  timer finds inputs switching together in the flat run and not in the
  lane alone was not traced (`runs/flat_timing_r55.rst`).
- Nothing at the ports of the locked testbench shows `drain_busy` released
  a cycle late (R4-4), since no run resets the core during a power-down
  sequence. An assertion in the RTL covers it.
- The generated delay-line SRAM and the history SRAM have typical views
  only, and the delay-line SRAM's footprint rests on the kit's bit pitch,
  so figures that touch them are estimates (`doc/macros.rst`, section 5).
- The layout tool reads some cell delays a few ps slower and heavily
  loaded slews lower than sign-off. The repair on the routed database aims
  5 ps over the setup bar and 25% under the slew limit for that reason
  (`runs/closure_r40_r54.rst`), and the flow's extraction read 67 ps of
  clock slew at the slow corner where sign-off read 83 ps on two leaves
  (run r64).
- Five of the lane's 20 control mutants survive, two of them proved
  equivalent, and three of the top's 30 (`tb/README.rst`, section 5). On
  the patched RTL and testbench, four of the top's 30 survive, none of
  the 20 control mutants (`tb/README.rst`, section 7).
- The ring detector's output is noisier than the full detector's at zero
  error (1.89 against 0.68 degrees rms), which costs 0.08 degrees at 50 kHz
  and 20 dB.

## RTL freeze

RTL freeze was declared at commit 719427c. Three RTL changes followed, each
for a review finding named in its commit (doc/design_review.rst): the
lane's ring detector with limited phase innovations (R3-1), the acceptance
of a block by the settings of its own port cycle (R3-5), and, in release
1.1, the output stage's own reset register in the east strip with the
delay line's read slot starting one step further on (R4-2, R4-4, runs r55
and r58). Coverage stays above 90% of lines and branches at both levels.
Release 1.2 leaves `rtl/` as release 1.1 has it. Its change of five reset
constants is a patch (`eco/noise_defaults/rtl.patch`) that make applies to
a copy under `build/`, and it reaches the layout by the ECO.

## Releases

Release 1.2 is commit fae4dfd with the lane of run r65l and the edited
top of run r66. In a clean clone of commit 1955521 with an empty `build/`,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` rebuilt release 1.1, whose
start files agreed with the hashes recorded in
`eco/noise_defaults/base.manifest`, applied the ECO and gave SIGNOFF PASS
at `cpr_lane`, `cpr_top` and `cpr_top_noise_defaults`, with the project's
own checks passing on the edited top. Commit fae4dfd adds the figures that
run wrote to `runs/signoff.csv`. `signoff run --release` then gave SIGNOFF
PASS on the lane and on the edited top at that commit. `make handoff`
there wrote the views of release 1.2. `runs/release_1_2.rst` records the
verdicts, the hashes of the base and every figure against release 1.1.
The later commits change documents and run records only.

Release 1.1 is commit f88379d with the layouts of run r65. In a clean
clone of commit aad8171 with an empty `build/`, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` laid out both levels, gave SIGNOFF PASS at
`cpr_lane` and `cpr_top` with the project's own checks passing, and wrote
the figures of both levels to `runs/signoff.csv`. Commit f88379d adds that
file alone. `signoff run --release` then gave SIGNOFF PASS at both levels
on the same layouts, with the record check finding every figure equal to
the file. `runs/release_1_1.rst` records the verdicts and sets every
figure against release 1.0. Its RTL and scripts are the frozen base of
release 1.2, and make still builds it at both levels.

Release 1.0 is commit 63c310e with the layouts of run r55, recorded in
`runs/release_1_0.rst`. Its bumps stood at 30 um, its lane at 71.1% of
its own core, and its top closed at +2.5 ps on paths from the core reset
synchronizer across the die.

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
| `make signoff` | release 1.1 rebuilt at eight threads, the ECO applied, the lane signed off, then the frozen and the edited top side by side, and the project's own checks on the edited top (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make eco-layout` | the ECO on the rebuilt top of release 1.1, once its start agrees with `eco/noise_defaults/base.manifest`, with the flow's final steps and a GDS without dates |
| `make eco-checks` | the project's own checks on the edited top |
| `make eco-sim` | the eleven runs of the patched testbench on the patched RTL |
| `make eco-start` | the start files checked against the recorded hashes of release 1.1 |
| `make handoff` | the hand-off views of release 1.2 with their manifest in `build/handoff` (doc/integration.rst) |
| `make integration-tables` | the outline, pin and bump tables of the integration notes |
| `make upf-check` | the power intent read on the routed top and compared with the netlist |
| `make equivalence` | each level's synthesized and routed netlist proved equal to the RTL |
| `make path-regions` | the top's 100 worst setup ends by start and end region |
| `make exception-table` | the exceptions' endpoints from the top's last sign-off run |
| `make flat-timing` | the routed top with its four lanes, each mode and corner |
| `make four-state` | four-state isolation, control and rail-fault runs |
| `make scan-shift` | every scan chain of both routed netlists shifted |
| `make test` | RTL lint and the eleven testbench runs |
| `make pictures` | layout pictures |
| `make eco-picture` | the picture of the edited top (`runs/cpr_top_noise_defaults_route.png`) |
| `make macros` | the generated delay-line SRAM views |

Sign-off is run per configuration, lane first, for example
`signoff run signoff/cpr_lane.toml`, which writes to `build/signoff/cpr_lane`.
The edited top of release 1.2 has its own configuration,
`signoff/cpr_top_noise_defaults.toml`, which reads the patched RTL and
testbench from `build/eco/noise_defaults/src` (`make eco-src`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, channel model and closed-loop runs |
| `tb/`, `tests/` | top-level testbench, generated cases and their generator |
| `constraints/`, `upf/` | SDC by level and mode, power intent |
| `flow/`, `tools/` | layout stages and settings; tool commands and versions |
| `macros/` | delay-line SRAM view generator and SRAM models |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `eco/` | the noise-settings ECO: RTL and testbench patches, the script that edits the routed top, its settings and the recorded hashes of its start |
| `doc/` | specification, interface, constraints, macros, integration, review findings |
| `runs/` | run table, run records and pictures |
