# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Routed layout, run r5](runs/r5_final.png)

Routed and filled layout of run r5 (commit 0ad23a4): SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge.

## Targets and results

Each figure comes from the whole `signoff` run on the routed database of run r5, unless the row names another run; `runs/runs.rst` gives each run's commit. The design is flat, so the block's own timing is its flat timing. It is not signed off: `signoff` ends SIGNOFF FAIL on the misses listed in `signoff/pending`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS, 5% OCV, 938 ps, 28 ps uncertainty (func) | >= 0 | -5.5 ps on 1 of 23,223 endpoints | no |
| Setup in shift at SS, 10 ns | >= 0 | -3.3 ps, rst_n to ev_valid | no |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +5.4 ps SS, -6.0 ps FF on 5 scan endpoints | no |
| Clock-pin slew at TT | <= 60 ps | 139.5 ps on 197 of 11,052 pins | no |
| Port registers from the mean clock arrival | <= 46.9 ps | 50.8 ps at SS on 8 of 378 | no |
| Throughput, clustered workload | >= 250 M points/s | 614.5 | yes |
| Throughput, one bank | >= 533 M points/s | 553.2 | yes |
| Throughput, alternating banks | >= 1,066 M points/s | 1,068.5 | yes |
| Outline | about 5 : 1, 54% start | 438.9 x 84.24 um core, 5.21 : 1, 54.0% start, 58.6% final | yes |
| Cells | about 52,000 (estimate) | 74,127 placed (see `runs/sizing.rst`) | over |
| Static IR drop at TT, bump feed points | <= 2% per rail | VDD 2.85%, VSS 2.33% | no |
| Vt mix by count | SLVT <= 35%, RVT >= 30% | RVT 87.4%, LVT 6.5%, SLVT 6.1% | yes |
| TT leakage (record) | | 1.10 mW, 95% SRAM (estimate) | |
| Power on the workload at TT | | 78.9 mW | |
| Routing, DRC, LVS | clean, M2-M7 signals | 0 router violations, DRC and LVS pass | yes |
| Bench, coverage, mutants, gate simulation, equivalence | `signoff` bars | pass; 100% lines and branches, 28 of 30 mutants | yes |
| RTL against the final netlist | `signoff` rtl | 4 registers differ | no |

## What is closed and what is open

Closed:
- the specification, integration notes and review table (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`) and the self-checking bench (`tb/`);
- constraints for `func` and `shift`, and the flow from RTL to GDS, with the early sign-off checks in CI on the placed database;
- the project's own checks: scan shift through all eight chains, the four-state reset check in Icarus and the Vt mix, each seen to fail once on a bad input.

Open, each in `signoff/pending` with its figure and cause: the last timing misses and the slew of the reset bypass net (an ECO stage on the routed database is the next work), clock-pin slew and port-register skew (the project's own trunk is not built), the static drop over the outer way columns, and the `rtl` mismatch on `s6_eligible`. The candidates of ways 0 and 3 are placed in the centre column rather than their channels, `clk` lies at the east end of the centre column, and RTL freeze is not declared.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # what CI runs: bench and mutants under signoff, flow to placement, checks, early sign-off
    make place       # synthesis, floorplan, placement and their checks, in build/flow
    make final       # clock tree, routing, fill and GDS
    make signoff     # the whole signoff run and the project's own checks on the final database
    make views       # hand-off netlist, LEF, Liberty, SPEF, SDC and GDS in build/views
    make bench       # the bench alone under signoff
    make cases       # regenerate tests/cases from the reference model

`build/` holds every result and is not committed.
