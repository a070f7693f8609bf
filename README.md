# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Placed layout, run r2](runs/r2_place.png)

Placed layout of run r2 (commit 463c071): SRAM pairs in purple, their channels between them, the centre column in the middle and the ring column on the west edge.

## Targets and results

Figures come from the runs named, on the commit given in `runs/runs.rst`. The design is not signed off: it has not been routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 938 ps, WNS >= 0 | +7.3 ps placed, ideal clocks | r2 |
| Scan shift at SS | 10 ns | +85.7 ps placed, ideal clocks | r2 |
| Hold at FF, 8 ps uncertainty | >= 0 | not run | |
| Throughput, clustered workload | >= 250 M points/s | 614.5 | bench, 463c071 |
| Throughput, one bank | >= 533 M points/s | 553.2 | bench, 463c071 |
| Throughput, alternating banks | >= 1,066 M points/s | 1,068.5 | bench, 463c071 |
| Outline | about 5 : 1, 54% start | 438.9 x 84.24 um core, 5.21 : 1, 54.0% | r2 |
| Cells | about 52,000 placed | 58,209 placed before clock tree and hold repair | r2, see `runs/sizing.rst` |
| Static IR drop | 2% per rail | not run | |
| Vt mix | SLVT <= 35%, RVT >= 30% by count | RVT 86.6%, LVT 7.1%, SLVT 6.3% placed | r2 |
| Routing | M2-M7 signals, M8-M9 supply | not routed | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`), the self-checking bench (`tb/`), constraints for both modes (`constraints/`) and the flow through placement, with placed slack within 5% of the period and the early sign-off checks passing on the placed database.

Open: clock tree, routing, GDS and the whole sign-off run, which are the next stage of work. Open items are listed in `signoff/pending`.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # what CI runs: bench and mutants under signoff, flow to placement, checks, early sign-off
    make place       # synthesis, floorplan, placement and their checks, in build/flow
    make bench       # the bench alone under signoff
    make cases       # regenerate tests/cases from the reference model

`build/` holds every result and is not committed.
