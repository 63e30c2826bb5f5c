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

![Routed top with its four lanes, run r33](runs/cpr_top_route.png)

The design is **not signed off**. Both levels are routed with no router
violation, and both levels' synthesized and routed netlists are proved equal
to the RTL. The lane's whole sign-off run (r35) passes timing, electrical
limits, DRC, LVS, equivalence, coverage, the gate-level runs and the bench;
its power and drop checks stop on a locked limit that names the SRAM of
N = 8, and its control mutants are one short of the bar. The top's whole run
(r36) passes DRC, LVS, power (34.9 mW at the workload), drop at the bump
sites, equivalence, routing, coverage, mutants, the gate-level runs and
the bench, and misses setup and hold on
its port paths, the skew of its port registers, the slew of nets that cross
the lanes, and a reset crossing check in the half mode. The figures come from the tree committed as 6e8a3b2 unless a run is
named (`runs/runs.csv`, `runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane +26.1 ps signed off; top -17.0 ps at 834 ends on `eq_data` inputs (sign-off), -7.2 ps in the flow's report | r35, r36 |
| Hold, fast corner | met with 8 ps uncertainty | lane met (sign-off); top -73.4 ps at 1,733 ends from `dm_ready` (sign-off), +11.7 ps in the flow's report | r35, r36 |
| Flat timing, top with four lanes | met | setup -0.5 ps at 3 ends, hold met | r33 |
| Loop latency | 16 cycles | 15 cycles (bench `test=loop`) | bench |
| Throughput | 4N symbols per cycle | 40 (bench `test=workload`) | bench |
| Lane utilization | about 63% | 64.1% routed | r34 |
| Top utilization | about 63% | 49.5% of its own core routed | r33 |
| Die | about 2:1 | 467.3 x 202.5 um (2.3:1) | r33 |
| SLVT share | at most 25% | lane 7.7%, top 11.1% | r34, r33 |
| Channels between lanes | at most 12 um | 4.86 um | r33 |
| Static drop, top | 2.0% | pass at the bump sites (sign-off) | r32 |
| Whole-design cells | about 290,000 | 255,047 synthesized (4 x 52,569 + 44,771) at N = 10 | r31, r32 |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 19; lane 28 and 13 | bench |
| Coverage | 90% of lines and branches | pass at both levels | r31, r32 |
| Equivalence | proved | lane and top, synthesized and routed | make equivalence |
| Isolation | no path around a clamp | 770 lane outputs, each straight into its clamp | make ci |
| Four-state runs | no always-on output unknown | isolation, control and rail-fault runs pass | make four-state |
| Scan shift | every chain flushes | 8 lane chains, 41 top chains | make scan-shift |

## What is closed and what is open

Closed:
- Specification, interface and review documents in `doc/`, with the bit-exact
  reference model in `model/` and its closed-loop runs.
- RTL of every unit at N = 10. All ten bench runs match the model, in 7 s
  of simulation.
- Both levels from RTL to routed databases, merged GDS and the lane's views,
  with their clock trees, the two-rail grid and a repair stage on the routed
  database. The west column and the east strip of the top meet only through
  registers, and the top's placement keeps each side's logic off the lanes.
- The project's own checks: equivalence of every netlist, isolation of lanes
  2 and 3, the four-state runs, scan shift through every chain, flat timing,
  and the floorplan check. CI runs them all from a clean clone.

Open (each listed in `signoff/pending`):
- The lane's power and drop checks stop because the locked limits give power
  to the 64 x 256 SRAM of N = 8, while the lane holds a 64 x 320 SRAM at
  N = 10.
- The lane's control mutants: 13 of 20 caught, 14 needed. The survivors
  change nothing at the ports, as `tb/README.rst` explains for each.
- The top misses setup by 17.0 ps on the `eq_data` input paths and hold by
  73.4 ps from `dm_ready` at the fast corner, in sign-off's reading of the
  port budgets against the clock tree, which the flow's own report does not
  share. 50 pins on nets across the lanes are over the slew limit, because
  the channels hold no row for a repeater.
- The clock reaches the top's port registers over a spread of 92 ps against
  42.6 ps, the east strip's output registers later than the west column's.
- In the half mode, sign-off's reset check reads `rst_n` as reaching
  registers around the reset synchronizer; the cause is not found yet.
- The top's own core is 49.5% full, not 63%, because its sides were widened
  to keep its logic off the lanes.
- At N = 10 the closed-loop model loses lock on one seed with no offset.
- A block sent in the cycle before the settings transfer that starts
  acceptance after a core reset is tagged with the rate before the transfer;
  the bench's runs start with idle cycles and do not reach it.
- The bench does not check the block in flight when the rail falls, so one
  top mutant of the power control survives there.
- RTL freeze is not declared.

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
