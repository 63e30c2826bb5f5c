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

![Routed top of release 1.3 with its four lanes, run r72](runs/cpr_top_route.png)

Release 1.3 is a new base, laid out at both levels from its own RTL with
spare cells, so that a later change of a few gates can be made in the
metal layers alone (`runs/release_1_3.rst`). Its RTL holds the reset values
of the noise settings that release 1.2 set by an ECO, and the output
stage's test-mode reset select stands behind a wrapper. Each lane holds 24
spare clusters and the top 42 (32 in the west column, 10 in the east
strip), each of two plain flip-flops, eleven gates, two inverters and a
buffer with their ties, 0.52% of the lane's and 0.85% of the top's cell
area. The main testbench's twelfth run holds `test_mode` at 1 through
both resets, so that the release's own testbench reaches the wrapped
select. A clean clone of commit 9e3500b, the release commit, with an
empty `build/` gave SIGNOFF PASS at `cpr_lane` and `cpr_top` with `make
signoff` (runs r73l and r73), and the project's own checks passed.
`signoff run --release` then gave SIGNOFF PASS at both levels (27 and 29
passed, all 18 and 19 recorded figures equal), with the top's mutants
counted on the main testbench alone. The layouts of runs r73l and r73
equal those of runs r72l and r72, made from commit 6a48acd, byte for
byte, and read the same figures. The figures below come from those runs
unless another run is named (`runs/runs.csv`, `runs/signoff.csv`, the run
records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +38.9 ps, top +12.2 ps (sign-off; release 1.2: +32.9 and +5.75 ps) | r72l, r72 |
| Hold, fast corner | met with 8 ps uncertainty | lane +14.5 ps, top +11.7 ps (sign-off; release 1.2: +11.1 and +10.6 ps) | r72l, r72 |
| Port registers' clock spread | 42.6 ps | top 18.3 ps (fast corner), 15.8 ps (slow) | r72 |
| Clock-pin slew, typical corner | 60 ps | top 48.6 ps | r72 |
| Flat timing, top with four lanes | met | met in 12 of 12 sessions: setup +12.1 ps, inside the lanes +39.9 ps, hold +11.6 ps; with the router's delay for inputs that switch together, -0.4 ps at one end inside a lane (not judged) | r72 |
| Worst setup ends of the top | no scan output or core reset synchronizer among the 100 worst | none; 32 inside the west column, 67 from its ports, 1 in the east strip | r72 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | r72 |
| Throughput | 40 symbols per cycle (4N) | 40 (bench `test=workload`) | r72 |
| Noise settings' reset values | the closed-loop settings of the 100 kHz runs | 0x38D0, 0x0001, 0x0004, 0x0010, 0x2000 in the RTL, read after power-up and each ring reset with ID 0xC9EA | r72 |
| Spare cells | at most 1% of a level's cell area; at least 16 clusters a lane, 24 in the west column, 8 in the east strip; 22 gates and 2 inverters within 20 um of the ring's noise-setting registers | lane 24 clusters, 47.6 um2 (0.52%); top 32 and 10, 83.3 um2 (0.85%); 36 gates and 8 inverters within 20 um; farthest register 29.3 um (lane), 27.1 um (top, beyond the west band) | r72l, r72 |
| Closed-loop lock at N = 10 | no slip, seeds 1 to 5, with and without 5% gaps | 0 slips, 5.22 to 5.42 degrees rms over 100,000 blocks | model record |
| Die area | at most 100,650 um2 | 454.356 x 220.32 um = 100,104 um2 | r72 |
| Outline | about 2:1 | 2.06:1 | r72 |
| Utilization | about 63% (58 to 68%) | die 63.7% with every level's routed cells; lane 67.2% of its own core; top 51.7% of its own | r72l, r72 |
| Bump pitch | 50 um, interleaved per rail | 50 um; 13 `VDD`, 7 `VDD_SW`, 22 `VSS` sites with 16 um pads | r72 |
| SLVT share | at most 25% | lane 7.1%, top 10.0% | r72l, r72 |
| Channels between lanes | at most 12 um | 4.32 um | r72 |
| Static drop | top 2.1%, lane 0.3% | top 1.44% `VDD`, 1.89% `VDD_SW`, 1.48% `VSS`; lane 0.22% | r72l, r72 |
| Power at the workload | | lane 35.9 mW, whole design 178.2 mW | r72l, r72 |
| Whole-design cells | about 290,000 | 269,270 synthesized (4 x 56,674 + 42,574); 268,799 counted by the levels check | r72 |
| Mutants | 85% of 30, 70% of 20 control | lane 27 and 15; top 26 and 20, with the main testbench alone | r73l, r73 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.9% and 97.1% | r73l, r73 |
| Equivalence | proved | both levels, synthesized and routed, spares in | r72 own checks and sign-off |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | r72 own checks |
| Power intent | UPF matches the netlist | 2 strategies, 770 clamps | r72 own checks |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | r72 own checks |
| Scan shift | every chain flushes | 8 lane chains; 41 chains of the top, its own 9 each within one region | r72 own checks |

## Static drop per rail

The drop of the levels adds, so each rail of the top is listed below with
the drop inside the lane on that rail, their sum at the workload power and
the sum at 1.25 times that power, which the specification holds to 3%.

| Rail | Top | Lane on the rail | Sum | Sum at 1.25x | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | 1.44% | 0.22% (lanes 0, 1) | 1.66% | 2.08% | 3% | r72, r72l |
| `VDD_SW` | 1.89% | 0.22% (lanes 2, 3) | 2.11% | 2.64% | 3% | r72, r72l |
| `VSS` | 1.48% | 0.22% | 1.70% | 2.12% | 3% | r72, r72l |

## What is closed and what is open

Closed:
- Specification, interface, integration and review documents in `doc/`,
  with the bit-exact reference model in `model/` and its closed-loop runs
  (`runs/model_closed_loop.rst`), which hold lock on every seed run at
  N = 10 with the ring detector.
- RTL of every unit at N = 10, with the reset values of release 1.2 and
  every kit cell behind a wrapper. All twelve runs of the testbench pass on
  the RTL and on the synthesized and routed netlists of both levels, the
  twelfth holding `test_mode` at 1 through both resets from a random
  start (`tb/README.rst`, section 8).
- Both levels from RTL to routed databases with no router violation and
  with spare clusters, the merged GDS, the lane's views and the hand-off
  views (`make handoff`, 36 views of run r72, 9 of them estimates).
- Sign-off of both levels of release 1.3 with the release bars (SIGNOFF
  PASS) and the project's own checks: equivalence of every netlist, isolation of lanes 2 and 3,
  the power intent check, the four-state runs, scan shift through every
  chain, flat timing of the top with its four lanes, the worst setup ends
  by region and the floorplan check, which holds the bump pitch, each
  site's rail and the spare clusters. CI runs them from a clean clone.
- The recorded hashes of release 1.3's base in `eco/base.manifest`, which
  the start check of a later ECO compares with its start.
- The findings R3-1 to R3-8, R4-1 to R4-4, R5-1 to R5-8 and R6-1 to R6-12
  in `doc/design_review.rst`, each with its fix and the test or run that
  covers it.

Open:
- Nothing is open at the release bars, and `signoff/pending` is empty.
- The change that would let the repair on the routed top read the SDC on
  its own extraction waits for a later release, and with it whether the
  hold-trim stage can go (`runs/flow_timing_r72.rst`, section 6).

Known weaknesses, not in `signoff/pending` since the checks pass:
- The repair on the routed top reads the SDC before its extraction
  reaches the timer, so the port budgets stand on a register clocked
  10.6 ps early at the slow corner, and it reads the `eq_data` input
  paths about 10 ps better than the final timing does. Its extraction
  itself reads the clock within a few ps of the final extractor's. The
  hold-trim stage on the final parasitics takes the surplus hold buffers,
  most of them from the hold repairs before routing, off
  setup-critical paths or gives them SLVT twins (R6-10). Reading the SDC
  on the extraction is proposed for a later release
  (`runs/flow_timing_r72.rst`).
- The repair on the routed top added 1,699 hold buffers (137 um2), and
  each lane's 222, where the final parasitics of the routed input call
  for hold repair at 7 ends of the top and none of the lane. Nearly every
  buffered end read over the 10 ps hold margin in the repair's own
  reading as well, and why its hold step goes past the margin was not
  found (`runs/flow_timing_r72.rst`, section 5).
- The farthest register from a spare cluster is held to 30 um beyond the
  depth of the 10 um band along the top's west edge; counted with that
  depth, an input register there lies 30.7 um from its cluster (R6-11).
- The reset values of the core copies of the settings reach no port, so
  only equivalence covers those eleven bits (R5-4).
- The router's timer can give inputs of a gate that switch together a
  delay of their own, which sign-off's static timing does not. With it,
  flat timing reads -0.4 ps at one end inside lane 0 where each input
  alone reads +39.9 ps. The top ties lane 0's `lane_index` to 00, through
  which the timer finds two registers of the lane's phase sums holding
  one signal, and times the gates that compare them as if their inputs
  switched together. The lane alone with `lane_index` held at 00 gives
  the same figure (`runs/flat_joint_input_r72.rst`). A smaller second
  source in lanes 1 to 3 (+1.6 ps) was not traced to its end.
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
  survive, two of them proved equivalent, and four of the top's 30
  (`tb/README.rst`, sections 5, 7.4 and 8).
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
r58), and in release 1.3 the reset values of release 1.2 in
`rtl/cpr_pkg.sv` and the output stage's reset select behind the wrapper
`rtl/cpr_reset_bypass.sv` (R5-7). Coverage stays above 90% of lines and
branches at both levels.

## Releases

| Release | Commit | Runs | What it is | How it is rebuilt |
|---|---|---|---|---|
| 1.3 | 9e3500b | r73l, r73 | new base with spare cells, reset values in the RTL, wrapped reset select, test-mode run in the testbench | `make signoff` in a clean clone of this tree |
| 1.2 | fae4dfd | r65l, r66 | ECO on the routed top of release 1.1 setting the noise settings' reset values | its own commit in a clone with no lock beside it |
| 1.1 | f88379d | r65l, r65 | 50 um bumps, output stage reset in the east strip, die at 63% | its own commit in a clone with no lock beside it |
| 1.0 | 63c310e | r55l, r55 | first sign-off of both levels | its own commit in a clone with no lock beside it |

Release 1.3 is commit 9e3500b with the layouts of runs r73l and r73. In a
clean clone of it with an empty `build/`, `make signoff THREADS=12
SIGNOFF_FLAGS=--record` laid out both levels at eight threads in 53 min,
gave SIGNOFF PASS at `cpr_lane` (26 passed) and `cpr_top` (28 passed) and
wrote figures equal to those committed in `runs/signoff.csv`, and the
project's own checks passed. `signoff run --release` there gave SIGNOFF
PASS at `cpr_lane` (27 passed, record 18 of 18) and at `cpr_top` (29
passed, record 19 of 19), with 26 of the top's 30 mutants caught by the
main testbench alone. `make eco-start` there found the 15 start files
equal to `eco/base.manifest`. Commit 4cebd79, the first release commit of
1.3, failed its release run on the top's mutants alone (25 of 30), since
its testbench never set `test_mode` (R6-12); its layouts (runs r72l and
r72) equal those of release 1.3, and `make handoff` wrote the hand-off
views from them. `runs/release_1_3.rst` records both runs, the spares,
the hashes and every figure against release 1.2. The later commits change
documents and run records only. CI from a clean clone of commit 48e9a30
with an empty HOME passed 24 of 24 steps in 26 min 51 s, the twelve
bench runs and the top's mutants on the main testbench among them.

The testbench of release 1.2 is now locked as folded into the base, and
the trees of releases 1.2, 1.1 and 1.0 keep earlier testbenches, so the
lock check does not hold for them. Each is rebuilt from its own commit in
a clone that has no lock beside it, as its release run was, with `make
signoff` there (release 1.2's target rebuilds release 1.1 and applies its
ECO). Release 1.2 is recorded in `runs/release_1_2.rst` and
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
| `make eco-start` | the start files checked against the recorded hashes of release 1.3 in `eco/base.manifest` |
| `make eco-start-check-bad` | the start check seen to stop on a moved DEF instance and on a moved GDS shape |
| `make eco-base-manifest` | the hashes of the start files in `build/`, for a new base chosen on purpose |
| `make handoff` | the hand-off views of release 1.3 with their manifest in `build/handoff` (doc/integration.rst) |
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
A later ECO on the routed top of release 1.3 names its folder under `eco/`
with `ECO_NAME` for the targets of `eco/eco.mk`, which stop with a message
while none is named; its edit starts only once `make eco-start` finds the
start equal to the recorded hashes.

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
| `eco/` | the make include for a later ECO on the routed top, the start check and the recorded hashes of release 1.3's base |
| `doc/` | specification, interface, constraints, macros, integration, review findings |
| `runs/` | run table, run records and pictures |
