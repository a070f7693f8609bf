# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Layout after the clock tree, run r4](runs/r4_cts.png)

Run r4 after the clock tree (commit 0ad23a4): SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge. Cells of ways 0 and 3 sit in the centre column rather than their channels (see `runs/r3_fences.rst`).

## Targets and results

Each figure names its run; `runs/runs.rst` gives the commit of each run. The design is flat, so the block's own timing is its flat timing. It is not signed off: the whole sign-off run on a routed database is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 938 ps, WNS >= 0 | -2.2 ps after global route and repair (flow estimate, not sign-off) | r4 |
| Scan shift at SS | 10 ns | +85.7 ps placed, ideal clocks | r2 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | -8.1 ps after global route (flow estimate) | r4 |
| Throughput, clustered workload | >= 250 M points/s | 614.5 | bench |
| Throughput, one bank | >= 533 M points/s | 553.2 | bench |
| Throughput, alternating banks | >= 1,066 M points/s | 1,068.5 | bench |
| Outline | about 5 : 1, 54% start | 438.9 x 84.24 um core, 5.21 : 1, 54.0% | r2 |
| Cells | about 52,000 placed (estimate) | 58,209 placed, 71,784 after the clock tree and hold repair | r2, r4, `runs/sizing.rst` |
| Static IR drop | 2% per rail | not run | |
| Vt mix | SLVT <= 35%, RVT >= 30% by count | RVT 88.2%, LVT 6.3%, SLVT 5.4% after the clock tree | r4 |
| TT leakage | record only | 1.08 mW after the clock tree, 95% of it SRAM (estimate, typical-only SRAM view) | r4 |
| Routing | M2-M7 signals, M8-M9 supply | global route without overflow; detailed route not finished | r4 |

## What is closed and what is open

Closed:
- the specification, integration notes and review table (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`) and the self-checking bench (`tb/`), which passes all eleven runs under `signoff` with 100% of lines and branches covered (the saturation guards excluded) and 28 of 30 mutants caught;
- constraints for `func` and `shift` (`constraints/`), and the flow through placement, with placed slack within 5% of the period and the early sign-off checks (lock, placement, constrained, sdc, exceptions) passing on the placed database;
- the project's own checks: scan shift through all eight chains, the four-state reset check in Icarus, and the Vt mix, each seen to fail once on a bad input.

Open:
- detailed route, GDS and the whole sign-off run in both modes, hence the timing, power, IR drop, DRC and LVS figures;
- the candidates of ways 0 and 3 are not placed in their channels, and the clock tree is the stock builder's with 470 ps of insertion at SS;
- `clk` lies at the east end of the centre column on the north edge, not at its middle;
- the placed count is 28% or more over the 52,000-cell estimate (see `runs/sizing.rst`).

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
