# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Routed layout after Vt recovery, run r17](runs/r17_final.png)

Routed and filled layout of run r17 after Vt recovery, the database that is handed off: SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge.

## Status

Release 1.0 is the design at commit 9fa64ca. Run r17 started from a clean checkout of that commit with `build/` linked to a new, empty folder, and one `make signoff NUM_CORES=12` built synthesis, floorplan, placement, the clock tree, global and detailed routing, the ECO, the GDS and the Vt recovery from the committed files in 143 minutes, without a stop. It gave SIGNOFF PASS for `falcon_sfe` (the closed database) and `falcon_sfe_recovery` (the Vt-recovered database, which is handed off), and the project's own checks passed. `signoff run --release` then passed both levels against the record in `runs/signoff.csv` (written from run r15, whose figures r17 repeats), and `make views` and `make top-check` ran on the recovered database (`runs/r17_final.rst`). Commits after 9fa64ca change `runs/`, `doc/` and this README only.

An earlier release at commit 02e49a3 (run r15) signed off both levels too, but its recovery left two sign-off figures below the closed database's (setup at TT in `func` by 0.4 ps, setup at SS in `shift` by 100 ps). The recovery now times every mode and corner of sign-off after its swaps and undoes the swaps on short paths (10 of 5,365), so every setup and hold figure of the recovered database is at least the closed one. The margins that remain thin are listed under "What is closed and what is open".

## Targets and results

Figures below come from the sign-off runs of r17 at commit 9fa64ca (`runs/r17_final.rst`); `runs/runs.rst` lists every run.

| Target | Limit | Closed database | Recovered database | Met |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 938 ps, 28 ps uncertainty (func) | >= 0 | +8.1 ps | +8.3 ps | yes |
| Setup in shift at SS, 10 ns | >= 0 | +572.0 ps | +572.2 ps | yes |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +18.4, +12.0, +1.4 ps | the same | yes |
| Clock-pin slew at TT | <= 60 ps | 33.8 ps | 33.8 ps | yes |
| Port registers from the mean clock arrival | <= 46.9 ps | 44.4 ps at SS | 44.4 ps | yes |
| Slew and load (Liberty) | 320 ps | 0 pins over, 319.6 ps worst at SS | the same | yes |
| Equivalence, RTL check, gate simulation | `signoff` bars | pass | pass | yes |
| Throughput, clustered workload | >= 250 M points/s | 614.5 | 614.5 | yes |
| Throughput, one bank | >= 533 M points/s | 553.2 | 553.2 | yes |
| Throughput, alternating banks | >= 1,066 M points/s | 1,068.5 | 1,068.5 | yes |
| Outline | die at most 39,600 um², aspect 4.5 to 5.5 | 442.53 x 88.56 um, 39,190 um², 5.0 : 1 | the same | yes |
| Static IR drop at TT, bump feed points | <= 2% per rail | 1.06% (7.4 mV) | 1.06% | yes |
| Vt mix by count | SLVT <= 35%, RVT >= 30% | RVT 87.9%, LVT 5.9%, SLVT 6.3% | RVT 95.7%, LVT 1.7%, SLVT 2.6% | yes |
| Leakage at TT on the workload | <= 1.075 mW (recovered) | 1.091 mW | 1.062 mW | yes |
| Power on the workload at TT | | 78.8 mW | 78.7 mW | |
| Cells | about 52,000 (estimate) | 62,856 placed: 56,201 logic, 2,917 repair, 1,797 clock and 1,941 hold buffers | the same cells, 5,355 in a slower flavor | over |
| Routing, DRC, LVS | clean, M2-M7 signals | pass | pass | yes |
| Bench, coverage, mutants | `signoff` bars | pass; 100% lines and branches, 30 of 30 mutants (19 of 20 control) | the same | yes |
| Structure, crossings, frozen | `signoff` bars | pass | pass; 0 changes to ports, pins, outline, placement, clock tree, logic and wires | yes |

The SRAM has a typical Liberty view only, so the leakage, power and IR figures rest on it and are estimates; 1.03 mW of the leakage is the SRAMs'.

## RTL freeze

The RTL is frozen at commit 9f3f5cd, whose one change after the first routed run wrote the constant bits of the candidate's carry-save pairs as constants, after sign-off's `rtl` check found `s6_eligible` differing in all four ways (`runs/r6_final.rst`). Later RTL changes need a reason from a report, a review finding or a failing test; none was made since. Measured on run r17:

| Figure | Value |
|---|---|
| Synthesized cells | 57,406 |
| SRAM area | 11,235.8 um² (eight 16.72 x 84 um macros) |
| Core | 438.21 x 84.24 um (36,915 um²), 5.20 : 1 |
| Die | 442.53 x 88.56 um (39,190 um²), 5.0 : 1 |
| Utilization, routed | 57.2% (cells, taps and SRAMs over the core) |
| Cell area, routed | 9,742 um² |

The outline goal follows from these: the core is as tall as the SRAM in whole rows, and its width gives 54% of cells, scan growth and SRAMs at the floorplan.

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`) and the self-checking bench (`tb/`), which kills 30 of 30 sampled mutants; the one known survivor is argued unobservable in the specification;
- constraints for `func` and `shift`, and the flow from RTL to GDS with its own floorplan, grid, scan insertion, clock trunk and tree, split of spread nets after global routing (`flow/spread_nets.tcl`), ECO stage for setup and hold by flavor swaps (`flow/eco.tcl`) and Vt recovery stage (`flow/recovery.tcl`, a level of its own in `signoff/falcon_sfe_recovery.toml`);
- the clock and hold work of `runs/r8_tree.rst`, the slew and setup work of `runs/r11_trials.rst` and the recovery's guard against setup loss in `func` at SS and its step that holds every other mode and corner, with the clean runs r15 and r17 (`runs/r15_final.rst`, `runs/r17_final.rst`);
- the hand-off views of the recovered r17 database (`make views`) and their comparison as a top reads them (`make top-check`), recorded in `doc/integration.rst`;
- the project's own checks: scan shift through all eight chains on both databases, the four-state reset check in Icarus, the Vt mix and TT leakage, the proof of the constant carry-save bits and the connectivity check after the tree stage, each seen to fail once on a bad input. CI runs coverage and the proof as well.

Open:
- the margins are thin: hold at FF is +1.4 ps (on a path whose capture group arrives 83 ps after its launch group at FF), the worst slew is 319.6 ps against 320, and port skew is 44.4 ps against 46.9;
- of the figures that sign-off reports, one is higher on the recovered database than on the closed one: clock power on the workload, by 0.01 uW (7.62407 against 7.62406 mW), almost all of it (9.5 of 9.8 nW) through 8 swapped cells that drive the enables of clock gates, as a probe that set them back showed; the recovery does not yet leave such drivers, and the last 0.3 nW was not traced. It carries no limit, and total power and leakage are lower;
- sign-off's `drc` ran its deck on 81 of the die's 405 windows, as it draws them, so the other windows were not checked;
- the Liberty views carry no OCV derates (see the integration notes);
- the outer channels of ways 0 and 3 hold almost no logic (`runs/r7_analysis.rst`), and narrowing them has not been tried.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # what CI runs: constant-bit proof, bench, coverage and mutants under signoff, flow to placement, checks, early sign-off
    make place       # synthesis, floorplan, placement and their checks, in build/flow
    make final       # clock tree (with the connectivity check), routing, ECO, fill and GDS
    make recovery    # Vt recovery of the closed database, in its own flow variant
    make signoff     # both levels under signoff and the project's own checks
    make views       # hand-off netlist, LEF, Liberty, SPEF, SDC and GDS of the recovered database in build/views
    make top-check   # the views read as a top reads them, against the flat block
    make bench       # the bench alone under signoff
    make cases       # regenerate tests/cases from the reference model

`build/` holds every result and is not committed. Placement and routing repeat exactly only at a fixed thread count; the recorded run r17 used `make signoff NUM_CORES=12` and took 143 minutes on 15 cores. Detailed routing needs about 30 GB, so two runs of the flow must not route at the same time on a 48 GB machine.
