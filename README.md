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

![Routed top with its four lanes, run r55](runs/cpr_top_route.png)

The design is signed off at both levels: the lane's sign-off (run r55l)
and the top's (run r55), both on the layouts of run r55, built from the
inputs of commit 63c310e in a clean clone with an empty `build/`, gave
SIGNOFF PASS, and again with the release bars on the same layouts rebuilt
from commit c098d0c. The project's own checks of those layouts pass but
for one listed miss: the lane's own core is 71.1% full after routing
against about 63%, because the die's area goal was set before the ring
detector added 8.5% to each lane. Three attempts to bring it into the band
within that goal missed (`runs/lane_utilization_r55_r58.rst`), and it is
listed in `signoff/pending`. Flat timing of the top with its four lanes
passes in every mode and at both corners with each gate input timed alone,
as sign-off times it (`runs/flat_timing_r55.rst`). The figures below come
from those runs unless another run is named (`runs/runs.csv`,
`runs/signoff.csv`, `runs/release_1_0.rst`, the run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +25.6 ps, top +2.5 ps (sign-off) | r55 |
| Hold, fast corner | met with 8 ps uncertainty | lane +8.9 ps, top +5.7 ps (sign-off) | r55 |
| Port registers' clock spread | 42.6 ps | lane 16.5 ps, top 29.6 ps | r55 |
| Flat timing, top with four lanes | met | met in 12 of 12 sessions: setup +2.7 ps, inside the lanes +25.6 ps, hold +5.7 ps; with the router's delay for inputs that switch together, -20.1 ps at 5 ends inside lane 0 (not judged) | r55, scripts of c098d0c |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | r55 |
| Throughput | 40 symbols per cycle (4N) | 40 (bench `test=workload`) | r55 |
| Closed-loop lock at N = 10 | no slip, seeds 1 to 5, with and without 5% gaps | 0 slips, 5.22 to 5.42 degrees rms over 100,000 blocks | model record |
| Die area | at most 95,300 um2 | 431.46 x 220.32 um = 95,059 um2 | r55 |
| Outline | about 2:1 | 1.96:1 | r55 |
| Utilization | about 63% | die 66.7% with routed cells; lane 71.1% (listed, three attempts), top 52.1% of their own cores | r55 to r58 |
| SLVT share | at most 25% | lane 7.2%, top 8.4% | r55 |
| Channels between lanes | at most 12 um | 4.32 um | r55 |
| Static drop | top 2.0%, lane 0.4% | top 1.52% VDD, 1.58% VDD_SW, 1.81% VSS, lane 0.22% | r55 |
| Power at the workload | | lane 35.8 mW, whole design 177.4 mW | r55 |
| Whole-design cells | about 290,000 | 269,319 synthesized (4 x 56,674 + 42,623) | r55 |
| Mutants | 85% of 30, 70% of 20 control | lane 27 and 15, top 26 of 30 and 20 of 20 | r55 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.9% and 97.1% | r55 |
| Equivalence | proved | both levels, synthesized and routed | r55 own checks |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | r55 own checks |
| Power intent | UPF matches the netlist | 2 strategies, 770 clamps | r55 own checks |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | r55 own checks |
| Scan shift | every chain flushes | 8 lane chains, 41 top chains | r55 own checks |

## Static drop per rail

Sign-off analyses each level's grid on its own. The table below adds the
top's drop and the drop of a lane on the same rail, and scales the sum by
1.25 for a workload 25% above the bench's, against the 3% that the supply
leaves to the block.

| Rail | Top | Lane on the rail | Sum | Sum at 1.25x | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | 1.52% | 0.22% (lanes 0, 1) | 1.74% | 2.18% | 3% | r55 |
| `VDD_SW` | 1.58% | 0.22% (lanes 2, 3) | 1.80% | 2.25% | 3% | r55 |
| `VSS` | 1.81% | 0.22% | 2.03% | 2.53% | 3% | r55 |

## What is closed and what is open

Closed:
- Specification, interface, integration and review documents in `doc/`,
  with the bit-exact reference model in `model/` and its closed-loop runs
  (`runs/model_closed_loop.rst`), which hold lock on every seed run at
  N = 10 with the ring detector.
- RTL of every unit at N = 10. All eleven testbench runs match the model.
- Both levels from RTL to routed databases with no router violation, the
  merged GDS, the lane's views and the hand-off views (`make handoff`).
- Sign-off of both levels (SIGNOFF PASS) and the project's own checks:
  equivalence of every netlist, isolation of lanes 2 and 3, the power
  intent check, the four-state runs, scan shift through every chain, flat
  timing of the top with its four lanes, and the floorplan check but for
  the miss below. CI runs them from a clean clone.
- The findings of the review at RTL freeze, R3-1 to R3-8 in
  `doc/design_review.rst`, each with its fix and the test or run that
  covers it.

Open (listed in `signoff/pending`):
- The lane's own core is 71.1% full after routing, against the band of 58
  to 68% of the floorplan check. Routing, timing and drop pass at that
  density. Within the die's area goal each lane needs about 800 um2 more,
  which the top's own core can't give: the west column is 71.8% full, the
  channels hold the repeater rows and the rail gap, and the east strip is
  as narrow as its wires allow. Spending the lane's slack for area (r56l)
  reached 70.1%; narrower channels and east strip with longer lanes
  (r57, r58) reached 67.3% in the lane, but the top's paths across the die
  then missed setup by up to 127 ps. Both levels keep the layouts of r55
  (`runs/lane_utilization_r55_r58.rst`).

Known weaknesses, not in `signoff/pending` since the checks pass:
- The router's timer can give inputs of a gate that switch together a
  delay of their own, which sign-off's static timing does not. With it,
  flat timing reads -20.1 ps at the slow corner at 5 ends inside lane 0's
  phase unit in func and 3 in half, where the same timer reads the lane
  alone at +37.2 ps on the worst path; why it finds the inputs switching
  together only in the flat run was not traced (`runs/flat_timing_r55.rst`).
  Flat timing judges with each input alone and tables the joint reading.
- The generated delay-line SRAM and the history SRAM have typical views
  only, and the delay-line SRAM's footprint rests on the kit's bit pitch,
  so figures that touch them are estimates (`doc/macros.rst`, section 5).
- The layout tool reads some cell delays a few ps slower and heavily
  loaded slews lower than sign-off. The repair on the routed database aims
  5 ps over the setup bar and 25% under the slew limit for that reason
  (`runs/closure_r40_r54.rst`).
- Five of the lane's 20 control mutants survive, two of them proved
  equivalent, and three of the top's 30 (`tb/README.rst`, section 5).
- The ring detector's output is noisier than the full detector's at zero
  error (1.89 against 0.68 degrees rms), which costs 0.08 degrees at 50 kHz
  and 20 dB.

## RTL freeze

RTL freeze was declared at commit 719427c. Two RTL changes followed, each
for a review finding named in its commit (doc/design_review.rst, R3-1 and
R3-5): the lane's ring detector with limited phase innovations, and the
acceptance of a block by the settings of its own port cycle. Coverage stays
above 90% of lines and branches at both levels.

## Release 1.0

Release 1.0 is commit 63c310e with the layouts of run r55. Its
sign-off ran in a clean clone of that commit with an empty `build/`:
`make gds abstract`, then `signoff run signoff/cpr_lane.toml --record` and
`signoff run signoff/cpr_top.toml --record`, which both gave SIGNOFF PASS,
and the project's own checks of `make signoff`. `make handoff` wrote the
hand-off views from the same layouts. `runs/release_1_0.rst` records the
verdicts, the figures and the earlier release attempts.

Commit c098d0c changed the flow's settings files (a router hook) and the
flat-timing scripts, not the design. In a clean clone of it, `make gds
abstract THREADS=8` rebuilt both levels with the same DEF, netlists and
lane views as run r55, and GDS whose shapes equal r55's (only the dates in
the GDS and SPEF headers differ). On those layouts `signoff run
signoff/cpr_lane.toml --release` and `signoff run signoff/cpr_top.toml
--release`, lane first, gave SIGNOFF PASS with the release bars (lane 27
checks, top 29, the record check among them, which found every figure
equal to `runs/signoff.csv`). The project's own checks of `make signoff`
then passed on the same layouts (isolation, power intent, four-state,
scan shift, flat timing in 12 of 12 sessions, equivalence of both levels'
synthesized and routed netlists, and the floorplan check but for the
listed lane utilization). The later commits change documents and run
records only.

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
| `make signoff` | every level rebuilt, signed off lane first, and the project's own checks |
| `make handoff` | the hand-off views with their manifest in `build/handoff` (doc/integration.rst) |
| `make integration-tables` | the outline, pin and bump tables of the integration notes |
| `make upf-check` | the power intent read on the routed top and compared with the netlist |
| `make equivalence` | each level's synthesized and routed netlist proved equal to the RTL |
| `make flat-timing` | the routed top with its four lanes, each mode and corner |
| `make four-state` | four-state isolation, control and rail-fault runs |
| `make scan-shift` | every scan chain of both routed netlists shifted |
| `make test` | RTL lint and the eleven testbench runs |
| `make pictures` | layout pictures |
| `make macros` | the generated delay-line SRAM views |

Sign-off is run per level, lane first, for example
`signoff run signoff/cpr_lane.toml`, which writes to `build/signoff/cpr_lane`.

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
| `doc/` | specification, interface, constraints, macros, integration, review findings |
| `runs/` | run table, run records and pictures |
