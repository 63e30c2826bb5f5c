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

![Routed lane partition, run r20](runs/cpr_lane_route.png)

The design is **not signed off**. The lane is routed with no router
violation but misses setup, and the top is floorplanned with its two-rail
grid but not routed. The table below gives each target against its latest
measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.851 ns | lane routed WNS -165.4 ps (N = 10); top placed WNS -112.0 ps (N = 8) | r20, r16 |
| Placed WNS, each level | -43 ps or better | lane +26.9 ps (N = 8); top -112.0 ps (N = 8) | r02, r16 |
| Hold, slow and fast | 8 ps uncertainty met | lane +7.6 ps after routing | r20 |
| Loop latency | 16 cycles | 15 cycles in the RTL (bench `test=loop`) | bench |
| Throughput | 4N symbols per cycle | 32.0 at N = 8 (bench `test=workload`, before the bench regressed) | bench |
| Lane utilization | about 63% | 64.8% | r20 |
| Top utilization | about 63% | 47.5% (N = 8) | r16 |
| SLVT share | at most 25% | lane 10.6%, top 13.7% placed (N = 8) | r02, r16 |
| Channels between lanes | at most 12 um | 4.05 um | r16 |
| Static IR drop, lane | 0.4% of supply | 2.61 mV (0.37%), estimate at the floorplan | r19 |
| Static IR drop, top | 2.0% of supply | not measured; floorplan estimate up to 19.4 mV at taps | r21 |
| Whole-design cells | about 290,000 | 192,238 synthesized at N = 8; N raised to 10 | r08 |
| Isolation netlist check | no path around a clamp | not run yet | |
| Four-state run with lanes 2 and 3 unknown | no always-on output unknown | not run yet | |

The figures of runs r17 to r22 come from the working tree that was
committed as 3602061, and those of runs r01 to r16 from the tree committed
as 782e775 and 0754af5. Each run has its record under `runs/`, and
`runs/runs.csv` lists them all.

## What is closed and what is open

Closed:
- Specification, interface and review documents in `doc/`, with the bit-exact
  reference model in `model/` and its closed-loop runs.
- RTL of every unit at full size, with the SRAMs, clock gates, synchronizers
  and clamps behind their wrappers, lint-clean at N = 10.
- The lane from RTL to a routed, router-clean database, GDS and per-corner
  views, with its own grid and clock tree.
- Constraints for every mode at each level, the UPF, the sign-off
  configuration and CI.

Open (each listed in `signoff/pending`):
- The testbench passes 2 of its 10 runs. The other 8 part from the model by
  one LSB at the first load of new Kalman gains, in the full top only. The
  datapath units with the four lanes match the model in a unit run, so the
  cause lies between the top's integration and the bench's alignment.
- Lane setup at N = 10 (phase of each position) and top setup (EKF logic
  depth, lane-crossing wires once the channel rows were removed).
- Equivalence of the last netlist against the RTL: CI's step calls a
  `make equivalence` target that is not written yet, so it fails.
- Top routing, GDS, views, sign-off of either level, scan shift simulation,
  the isolation checks, flat timing and IR drop at the bump sites.
- From reset the loop acquires a frequency offset of about 2 MHz, not 3 MHz.
  The bench runs at 100 MHz offsets are judged bit-exact only.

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
| `make route gds abstract` | routed databases, GDS and the lane's views |
| `make pictures` | layout pictures |
| `make macros` | the generated delay-line SRAM views |
| `make lint` | RTL lint |

Sign-off is run per level, for example
`signoff run signoff/cpr_lane.toml --out build/signoff/cpr_lane`.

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
