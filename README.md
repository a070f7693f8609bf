# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Routed layout, run r10](runs/r10_final.png)

Routed and filled layout of run r10 (commit 38c082c), the closed database: SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge. The Vt recovery of r10 did not produce a database, so there is no picture of a recovered layout.

## Targets and results

The design is not signed off, and there is no release. Run r10 rebuilt commit 38c082c from a clean checkout into an empty `build/` with `make signoff`, which built the GDS and then stopped when the Vt recovery refused its result; the whole `signoff` run on the closed database was started by hand. Its timing, clock tree, DRC and LVS pass, but its final netlist does not match the RTL, because the scan restitch after the clock tree moved two placement buffers that also drove logic (`runs/r10_final.rst`). The fault is fixed and guarded by a new check after the tree stage (commit 7d4346b), which has not yet been run to GDS. Every miss stands in `signoff/pending` with its figure and cause.

Figures come from the whole `signoff` run on the closed database of r10 unless the row names another run; `runs/runs.rst` gives each run's commit. The design is flat, so the block's own timing is its flat timing.

| Target | Limit | Measured (r10 unless noted) | Met |
|---|---|---|---|
| Setup at SS, 5% OCV, 938 ps, 28 ps uncertainty (func) | >= 0 | +4.5 ps (+1.5 ps before the ECO's 2 Vt swaps) | yes |
| Setup in shift at SS, 10 ns | >= 0 | +530 ps | yes |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +7.7 ps SS, +12.1 ps TT, +6.8 ps FF | yes |
| Clock-pin slew at TT | <= 60 ps | 31.6 ps (42.0 SS, 28.9 FF) | yes |
| Port registers from the mean clock arrival | <= 46.9 ps | 38.7 ps at SS | yes |
| Slew, load (Liberty) | 320 ps | 27 pins over, 362 ps worst, on two select nets | no |
| Equivalence and RTL check of the final netlist | `signoff` bars | 143 registers and 2 SRAM inputs differ (scan restitch fault, fixed after r10) | no |
| Gate simulation, power and IR drop on the final netlist | `signoff` bars | the workload fails on the final netlist, so no power or drop figure | no |
| Throughput, clustered workload | >= 250 M points/s | 614.5 | yes |
| Throughput, one bank | >= 533 M points/s | 553.2 | yes |
| Throughput, alternating banks | >= 1,066 M points/s | 1,068.5 | yes |
| Outline | die at most 39,600 um², aspect 4.5 to 5.5 | 442.53 x 88.56 um, 39,190 um², 5.0 : 1 | yes |
| Cells | about 52,000 (estimate) | 62,839 placed: 56,195 logic, 2,855 repair, 1,797 clock and 1,992 hold buffers | over |
| Static IR drop at TT, bump feed points | <= 2% per rail | not measured on r10; r8: VDD 1.06% (r7: VDD 1.06%, VSS 0.84%) | not run |
| Vt mix by count | SLVT <= 35%, RVT >= 30% | RVT 87.9%, LVT 5.9%, SLVT 6.2% on the closed database (the recovery did not finish) | yes |
| TT leakage (record) | | 1.08 mW, of which 1.03 mW in the SRAMs' typical view (estimate) | |
| Power on the workload at TT | | r7: 79.0 mW (r8: 78.6 mW) | |
| Routing, DRC, LVS | clean, M2-M7 signals | pass | yes |
| Bench, coverage, mutants | `signoff` bars | pass; 100% lines and branches, 30 of 30 mutants (19 of 20 control) | yes |
| Structure, crossings | `signoff` bars | pass | yes |

## RTL freeze

The RTL is frozen at commit 9f3f5cd, whose one change after the first routed run wrote the constant bits of the candidate's carry-save pairs as constants, after sign-off's `rtl` check found `s6_eligible` differing in all four ways (`runs/r6_final.rst`). Later RTL changes need a reason from a report, a review finding or a failing test; none was made since. Measured on run r10:

| Figure | Value |
|---|---|
| Synthesized cell area | 7,896.6 um² (57,406 cells) |
| Scan flop growth | 801.3 um² |
| SRAM area | 11,235.8 um² (eight 16.72 x 84 um macros) |
| Core | 438.21 x 84.24 um (36,915 um²), 5.20 : 1 |
| Die | 442.53 x 88.56 um (39,190 um²), 5.0 : 1 |
| Utilization | 54.0% at the floorplan, 57.2% routed (cells, taps and SRAMs over the core) |
| Cell area, routed | 9,734 um² |

The outline goal follows from these: the core is as tall as the SRAM in whole rows, and its width gives 54% of cells, scan growth and SRAMs.

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`) and the self-checking bench (`tb/`), which kills 30 of 30 sampled mutants; the one known survivor is argued unobservable in the specification;
- constraints for `func` and `shift`, and the flow from RTL to GDS with its own floorplan, grid, scan insertion, clock trunk and tree (`flow/clock_tree.tcl`, `flow/cts_repair.tcl`), ECO stage (`flow/eco.tcl`) and Vt recovery stage (`flow/recovery.tcl`, a level of its own in `signoff/falcon_sfe_recovery.toml`);
- the clock and hold work of `runs/r8_tree.rst`: hold buffers from 18.3% to 3.2% of the placed cells, clock-pin slew from 60.9 to 31.6 ps at TT, mean insertion at SS from 566 to 522 ps;
- the project's own checks: scan shift through all eight chains, the four-state reset check in Icarus, the Vt mix and TT leakage, the proof of the constant carry-save bits and the connectivity check after the tree stage, each seen to fail once on a bad input. CI runs coverage and the proof as well.

Open:
- a rebuild with the scan restitch fix of 7d4346b, which the connectivity check and a scan shift on the tree-stage database have passed but which has not been routed; until then the final netlist fails equivalence, the RTL check, gate simulation, power and IR drop (`signoff/pending`);
- slew on two select nets after routing (362 ps against 320);
- the Vt recovery, which refused its result on r10 (setup -686 ps after 5,408 swaps) for a cause not yet found, and with it the hand-off views of the recovered database, their comparison as a top reads them (run only on a copy of r7, `doc/integration.rst`) and `signoff run --release`;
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

`build/` holds every result and is not committed.
