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

![Routed top with its four lanes, run r37](runs/cpr_top_route.png)

The design is **not signed off**, because the locked limits give the lane's
delay-line SRAM the power of the 64 x 256 macro of N = 8 while the lane
holds a 64 x 320 macro at N = 10, so the lane's power and drop checks stop
and the top's check of its levels stays open. Every other check of the
lane's whole run (r38) and the top's (r39) passes: 25 of the lane's checks and 28 of the top's, among them timing in every mode and corner, clocks, electrical limits, crossings, DRC, LVS, equivalence, coverage, mutants, the gate-level runs and the bench, and at the top power (34.3 mW at the workload) and drop at the bump sites. RTL freeze is
declared (below). The figures come from runs r37 to r39 on the tree committed as
63f4973, whose RTL, constraints and layouts are those of the present
commit, unless another run is named (`runs/runs.csv`, `runs/signoff.csv`, the run records in
`runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +26.1 ps, top +1.2 ps (sign-off) | r38, r39 |
| Hold, fast corner | met with 8 ps uncertainty | lane +14.6 ps, top +10.0 ps (sign-off) | r38, r39 |
| Port registers' clock spread | 42.6 ps | top 16.1 ps | r39 |
| Flat timing, top with four lanes | met | met in all 12 mode and corner sessions | r37 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | bench |
| Throughput | 4N symbols per cycle | 40 (bench `test=workload`) | bench |
| Lane utilization | about 63% | 64.1% routed | r34 |
| Top utilization | about 63% | 48.9% of its own core routed | r37 |
| Die | about 2:1 | 467.3 x 202.5 um (2.3:1) | r37 |
| SLVT share | at most 25% | lane 7.7%, top 9.7% | r34, r37 |
| Channels between lanes | at most 12 um | 4.86 um | r37 |
| Static drop, top | 2.0% | 1.06% on VDD and VSS at the bump sites (sign-off) | r39 |
| Whole-design cells | about 290,000 | 252,934 synthesized (4 x 52,567 + 42,666) at N = 10 | r38, r39 |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 19; lane 28 and 15 | r39, r38 |
| Coverage | 90% of lines and branches | top 97.9% of lines, 97.1% of branches; lane pass | r39, r38 |
| Equivalence | proved | lane and top, synthesized and routed | make equivalence |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | make ci |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | make four-state |
| Scan shift | every chain flushes | 8 lane chains, 41 top chains | make scan-shift |

## What is closed and what is open

Closed:
- Specification, interface and review documents in `doc/`, with the bit-exact
  reference model in `model/` and its closed-loop runs.
- RTL of every unit at N = 10. All ten bench runs match the model.
- Both levels from RTL to routed databases, merged GDS and the lane's views,
  with their clock trees, the two-rail grid and a repair stage on the routed
  database. The west column and the east strip of the top meet only through
  registers, and the nets and the clock between them cross in two channels
  of repeater rows.
- Sign-off of the top's timing, clocks, electrical limits and crossings
  (run r39), and of every check of the lane but its power and drop (r38).
- The project's own checks: equivalence of every netlist, isolation of lanes
  2 and 3, the four-state runs, scan shift through every chain, flat timing,
  and the floorplan check. CI runs them all from a clean clone, with
  coverage since RTL freeze.

Open (each listed in `signoff/pending`):
- The lane's power and drop checks stop because the locked limits give power
  to the 64 x 256 SRAM of N = 8, while the lane holds a 64 x 320 SRAM at
  N = 10. The top's check of its levels stays open with them.
- The flow's own report of the routed top reads -4.8 ps at one end, where
  sign-off's timing of the same layout passes with +1.2 ps.
- The top's own core is 48.9% full, not 63%, because its sides were widened
  to keep its logic off the lanes.
- At N = 10 the closed-loop model loses lock on one seed with no offset.
- A block sent in the cycle before the settings transfer that starts
  acceptance after a core reset is tagged with the rate before the transfer;
  the bench's runs start with idle cycles and do not reach it.

Known weaknesses of the tests, not in `signoff/pending` since the checks
pass:
- The bench does not check the block in flight when the rail falls, so one
  top mutant of the power control survives there.
- Five of the lane's 20 control mutants survive. Four change the delay
  line's writes in the first four cycles after reset, which are overwritten
  before any read, and one widens the read bank select, which changes
  nothing while the write bank is the other bank (`tb/README.rst`, section
  5.4).

## RTL freeze

RTL freeze is declared at the commit that carries this section. The RTL is
the one signed off in runs r38 and r39, with coverage of 90% of lines and
branches or more at both levels. From here on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The
rate tag of a block at the first transfer after a core reset, listed above,
is such a finding.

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
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDC and UPF in `build/handoff` |
| `make equivalence` | each level's synthesized and routed netlist proved equal to the RTL |
| `make flat-timing` | the routed top with its four lanes, each mode and corner |
| `make four-state` | four-state isolation, control and rail-fault runs |
| `make scan-shift` | every scan chain of both routed netlists shifted |
| `make pictures` | layout pictures |
| `make macros` | the generated delay-line SRAM views |
| `make lint` | RTL lint |

Sign-off is run per level, lane first, for example
`signoff run signoff/cpr_lane.toml`, which writes to `build/signoff/cpr_lane`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and channel model |
| `tb/`, `tests/` | top-level testbench, generated cases and their generator |
| `constraints/`, `upf/` | SDC by level and mode, power intent |
| `flow/`, `tools/` | layout stages and settings; tool commands and versions |
| `macros/` | delay-line SRAM view generator and SRAM models |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `doc/` | specification, interface, constraints, macros, review findings |
| `runs/` | run table, run records and pictures |
