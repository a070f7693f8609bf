# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Routed layout after Vt recovery, run r17](runs/r17_final.png)

Routed and filled layout of run r17 after Vt recovery, the database that is handed off: SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge.

## Status

Release 1.0 is the design at commit 9fa64ca, and it is still the released design. Run r17 started from a clean checkout of that commit with `build/` linked to a new, empty folder, and one `make signoff NUM_CORES=12` built synthesis, floorplan, placement, the clock tree, global and detailed routing, the ECO, the GDS and the Vt recovery from the committed files in 143 minutes, without a stop. It gave SIGNOFF PASS for `falcon_sfe` (the closed database) and `falcon_sfe_recovery` (the Vt-recovered database, which is handed off), and the project's own checks passed. `signoff run --release` then passed both levels against the record in `runs/signoff.csv` (written from run r15, whose figures r17 repeats), and `make views` and `make top-check` ran on the recovered database (`runs/r17_final.rst`). The figures under "Targets and results" are release 1.0's. Build release 1.0 from its commit; the flow at the head of `main` is the release 1.1 work below.

Release 1.1 is a physical revision of the same RTL, outline, pins and limits, with margin at the points where release 1.0 sits at its bars. It is not made, and release 1.0 stays the released design: the insertion of `clk` misses its target after three attempts, and no single clean `make signoff` of the head of `main` was run. The nearest run is r21 (`runs/r21_final.rst`), from a clean checkout of dd6959a whose checkout moved to 3d123e5 before the ECO, to 7f0cc5c before the recovery and to 6433d7f before the hand-off check, so its stages are those of 6433d7f:

| Figure | Release 1.0 (r17) | r21, closed / recovered | Target for 1.1 | Met in r21 |
|---|---|---|---|---|
| Setup at SS, `func` | +8.1 / +8.3 ps | +24.5 / +25.2 ps | at least +19 ps | yes |
| Hold at FF, both modes | +1.4 ps | +8.8 / +8.8 ps | at least +5 ps | yes |
| Hold at SS / TT | +18.4 / +12.0 ps | +27.2 / +15.9 ps (recovered +28.8 / +15.9) | at least 0 | yes |
| Worst slew on a signal pin | 319.6 ps | 274.8 / 274.8 ps | at most 288 ps | yes |
| Port registers from the mean arrival, SS / TT / FF | 44.4 ps (SS) | 28.1 / 20.4 / 18.7 ps | at most 37.5 ps | yes |
| Clock insertion of `clk` at SS | 536 ps | 533.8 ps | at most 470 ps | no |
| Hold buffers | 3.1% | 2,217 (3.49%) | at most 5% | yes |
| Clock power after recovery | 9.8 nW over the closed database | equal to it (7.3789563763 mW) | no higher | yes |
| Liberty views against the flat block, every port arc at SS and FF | up to 127 ps | 0.1 ps (recovered) | within 10 ps | yes |

Both levels of r21 gave SIGNOFF OPEN: every check passed except the insertion goal and `record`, whose figures are still release 1.0's (wire length 3.9% over them), and both are in `signoff/pending` with their causes. The project's own checks and `scripts/hand_off.py` passed, and `make views` and `make top-check` passed on the recovered database. `signoff run --release` and `--record` were not run, since release 1.1 is not made. Local CI (`.ci/run` with an empty HOME, in a clean checkout and a new build folder) passed at 6433d7f and again at c14c11f; later commits change documents only.

![Routed layout after Vt recovery, run r21](runs/r21_final.png)

What changed for release 1.1:
- column plan sized to what each column holds: the outer channels at the 14 um tap minimum and the reclaimed 44 um in the inner channels, every width in whole placement sites (`runs/r18_columns.rst`, specification, Floorplan; review cases FP-1 to FP-3 in `doc/design_review.rst`);
- repair to the hand-off margins (setup 30 ps, slew and load 30%, nets split at 224 ps after global route) and an ECO that aims at setup +22 ps, hold +8 ps and slew 280 ps by flavor swaps, and adds hold buffers where swaps fall short and routes the block again with them (not needed in r21, so that part has run on r19's database only, without the detailed router);
- the clock groups measured again on the global route and the early ones padded toward the registers' mean arrival, which closed the FF hold misses of the trial r19;
- the Vt recovery keeps the fan-in of every clock-gate enable, and every load on its nets, in its closed flavor, and never takes a path below the closed worst slack;
- the hand-off views are a late and an early Liberty model per corner with sign-off's derates (`doc/integration.rst`), and `make top-check` fails on any port arc more than 10 ps from the flat block;
- the margins are goals of both sign-off levels (setup, hold, port skew, insertion, and the recovered level's clock power against the closed level's), and `scripts/hand_off.py`, run by `make signoff`, checks the worst slew, the hold buffers and the clock power.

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
- constraints for `func` and `shift`, and the flow from RTL to GDS with its own floorplan, grid, scan insertion, clock trunk and tree, split of spread nets after global routing (`flow/spread_nets.tcl`), ECO stage for setup and hold by flavor swaps and hold buffers (`flow/eco.tcl`, `flow/eco_route.tcl`) and Vt recovery stage (`flow/recovery.tcl`, a level of its own in `signoff/falcon_sfe_recovery.toml`);
- the clock and hold work of `runs/r8_tree.rst`, the slew and setup work of `runs/r11_trials.rst` and the recovery's guard against setup loss in `func` at SS and its step that holds every other mode and corner, with the clean runs r15 and r17 (`runs/r15_final.rst`, `runs/r17_final.rst`);
- the hand-off views of the recovered r17 database (`make views`) and their comparison as a top reads them (`make top-check`), recorded in `doc/integration.rst`;
- the project's own checks: scan shift through all eight chains on both databases, the four-state reset check in Icarus, the Vt mix and TT leakage, the proof of the constant carry-save bits and the connectivity check after the tree stage, each seen to fail once on a bad input. CI runs coverage and the proof as well.

Open:
- release 1.1 is not made (see Status). Its one open target is the insertion of `clk`: 533.8 ps at SS in r21 against 470 ps. The latest groups reach their gate taps through the trunk's two levels of 80 to 110 um and then a clock gate and a two-level tree, and every other group is padded to them; the balance on the global route, which closed hold, raised it by 10 ps over r19. Three attempts were judged at global route and dropped, the last costing 44 ps of setup and 6% hold buffers for 19 ps (`runs/r19_trial.rst`, `runs/r20_grt.rst`); the specification gives the stages that set it, 340 ps to the gate taps alone. A fourth would need a shallower trunk for the gated groups. `runs/signoff.csv` stays release 1.0's record until a release run of 1.1;
- the ECO's hold buffers and its second full route have not run to the end on any routed database: r21 needed none, and on r19 only the incremental route was tried, which did not converge. A second full route takes about as long as the first (73 minutes at 12 threads in r21), and how far it moves other paths was not measured;
- no single clean `make signoff` of the head of `main` was run (r21's checkout moved twice, before stages whose inputs changed);
- in release 1.0, the margins are thin: hold at FF is +1.4 ps (on a path whose capture group arrives 83 ps after its launch group at FF), the worst slew is 319.6 ps against 320, and port skew is 44.4 ps against 46.9, and clock power on the workload is 9.8 nW higher on the recovered database than on the closed one;
- the recovery's own two-corner session read SS hold on `scan_in[6]` at -12.0 ps on r19's closed database, where sign-off read -7.8 ps; not traced, and the path holds at +27.2 ps in r21;
- sign-off's `drc` ran its deck on 81 of the die's 405 windows, as it draws them, so the other windows were not checked;
- release 1.0's Liberty views carry no OCV derates (see its integration notes); the views of the current flow do.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # what CI runs: constant-bit proof, bench, coverage and mutants under signoff, flow to placement, checks, early sign-off
    make place       # synthesis, floorplan, placement and their checks, in build/flow
    make final       # clock tree (with the connectivity check), routing, ECO, fill and GDS
    make recovery    # Vt recovery of the closed database, in its own flow variant
    make signoff     # both levels under signoff, the project's own checks and the hand-off margins (scripts/hand_off.py)
    make views       # hand-off netlist, LEF, late and early Liberty, SPEF, SDC and GDS of the recovered database in build/views
    make top-check   # the views read as a top reads them, against the flat block; fails over 10 ps
    make bench       # the bench alone under signoff
    make cases       # regenerate tests/cases from the reference model

`build/` holds every result and is not committed. Placement and routing repeat exactly only at a fixed thread count; the recorded run r17 used `make signoff NUM_CORES=12` and took 143 minutes on 15 cores. Detailed routing needs about 30 GB, so two runs of the flow must not route at the same time on a 48 GB machine.
