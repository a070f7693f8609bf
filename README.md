# Falcon-SFE

Falcon-SFE is the surfel map fusion engine of a lidar SLAM SoC. It takes map-frame points on a 112-bit valid/ready stream, hashes each to one of 512 buckets in two banks, tests the bucket's four ways in parallel, fuses the point into the nearest matching surfel or writes it as a new one, and sends displaced surfels on a 128-bit eviction stream. It is one flat ASAP7 block, `falcon_sfe`, at 938 ps (1.066 GHz) with eight 256x128 SRAMs, built with OpenROAD-flow-scripts and the project's own hooks.

![Routed layout after Vt recovery, run r25](runs/r24_final.png)

Routed and filled layout of run r25 (release 1.2) after Vt recovery, the database that is handed off: SRAM pairs in purple with their channels between them, the centre column in the middle and the ring column on the west edge. Drawn from r25's database, the picture is equal byte for byte to r24's and keeps its file.

## Status

Release 1.2 is the design at commit 947c0ae, signed off by run r25 (`runs/r25_release.rst`): one `make signoff NUM_CORES=12` from a clean checkout of that commit, with `build/` a new, empty folder, gave SIGNOFF PASS on both levels, `falcon_sfe` (the closed database, 28 passed) and `falcon_sfe_recovery` (the Vt-recovered database, which is handed off, 29 passed), and the project's own checks and `scripts/hand_off.py` passed. Its RTL and constraints are those of commit c73ad52, which mend two reset faults that the bench's `reset_ring` and `reset_core` runs found and time `scan_en` and the test-mode resets in `shift`. `make views` and `make top-check` ran on r25's recovered database. Release 1.1 (commit d7e0b36, run r23, `runs/r23_final.rst`) and release 1.0 (commit 9fa64ca, run r17) stay buildable from their commits.

Against release 1.1:

| Figure | Release 1.1 (r23), closed / recovered | Release 1.2 (r25), closed / recovered | Target | Met in r25 |
|---|---|---|---|---|
| Setup at SS, `func` | +31.9 / +31.9 ps | +32.4 / +32.4 ps | at least +19 ps | yes |
| Hold at FF, both modes | +10.6 / +10.6 ps | +8.3 / +8.3 ps | at least +5 ps | yes |
| Hold at SS / TT | +11.1 / +14.9 ps | +14.1 / +16.0 ps (the same recovered) | at least 0 | yes |
| Worst slew on a signal pin | 278.7 ps | 261.1 / 261.1 ps | at most 288 ps | yes |
| Port registers from the mean arrival in `func`, SS / TT / FF | 20.5 / 21.7 / 21.4 ps | 23.0 / 20.1 / 24.9 ps | at most 37.5 ps | yes |
| Clock insertion of `clk` at SS | 497.4 ps | 504.5 / 504.5 ps | at most 534 ps (aim 470 ps) | yes (aim not reached) |
| Hold buffers | 1,942 (3.07%) | 2,942 of 65,140 (4.52%) | at most 5% | yes |
| Clock power after recovery | equal | equal (7.8492836883 mW) | no higher | yes |
| Liberty views against the flat block, every port arc at SS and FF | 0.1 ps | 0.2 ps (recovered) | within 10 ps | yes |

## Targets and results

Figures below come from the sign-off of run r25 (`runs/r25_release.rst`); `runs/runs.rst` lists every run.

| Target | Limit | Closed database | Recovered database | Met |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 938 ps, 28 ps uncertainty (func) | >= 0 | +32.4 ps | +32.4 ps | yes |
| Setup in shift at SS, 10 ns | >= 0 | +458.2 ps (`ring_rst_n` to `ring_out_valid`) | +458.2 ps | yes |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +14.1, +16.0, +8.3 ps | +14.1, +16.0, +8.3 ps | yes |
| Clock-pin slew at TT | <= 60 ps | 37.8 ps | 37.8 ps | yes |
| Port registers from the mean clock arrival (func) | <= 46.9 ps | 24.9 ps (`clk`, FF), 21.1 ps (`ring_clk`, SS) | the same | yes |
| Slew and load (Liberty) | 320 ps | 0 pins over, 261.1 ps worst at SS | the same | yes |
| Equivalence, RTL check, gate simulation | `signoff` bars | pass | pass | yes |
| Throughput, clustered workload | >= 250 M points/s | 614.3 | 614.3 | yes |
| Throughput, one bank | >= 533 M points/s | 534.4 | 534.4 | yes |
| Throughput, alternating banks | >= 1,066 M points/s | 1,066.1 | 1,066.1 | yes |
| Outline | die at most 39,600 um², aspect 4.5 to 5.5 | 443.93 x 88.56 um, 39,315 um², 5.01 : 1 | the same | yes |
| Static IR drop at TT, bump feed points | <= 2% per rail | 1.32% on `VDD` (9.24 mV), 1.18% on `VSS` (8.25 mV) | 1.32%, 1.18% | yes |
| Vt mix by count | SLVT <= 35%, RVT >= 30% | RVT 86.3%, LVT 6.7%, SLVT 7.0% | RVT 94.9%, LVT 2.0%, SLVT 3.1% | yes |
| Leakage at TT on the workload | <= 1.075 mW (recovered) | 1.102 mW | 1.070 mW | yes |
| Power on the workload at TT | | 79.6 mW | 79.5 mW | |
| Cells | about 52,000 (estimate) | 65,140 placed, 2,942 of them hold buffers | the same cells, 6,034 in a slower flavor | over |
| Routing, DRC, LVS | clean, M2-M7 signals | pass | pass | yes |
| Bench, coverage, mutants | `signoff` bars | pass; 100% lines and branches, every sampled mutant killed (95% of control mutants) | the same | yes |
| Structure, crossings, frozen | `signoff` bars | pass | pass; no change to ports, pins, outline, placement, clock tree, logic or wires | yes |

The throughput figures count the points of a window less one over the periods from its first to its last acceptance, and the one-bank window after its first 20 points, once the input buffer and hold queue have filled. The SRAM has a typical Liberty view only, so the leakage, power and IR figures rest on it and are estimates; 1.03 mW of the leakage is the SRAMs'.

## RTL freeze

The RTL was frozen at commit 9f3f5cd, whose one change after the first routed run wrote the constant bits of the candidate's carry-save pairs as constants, after sign-off's `rtl` check found `s6_eligible` differing in all four ways (`runs/r6_final.rst`). Later RTL changes need a reason from a report, a review finding or a failing test. One was made since, at c73ad52: the bench's `reset_ring` run found that a ring write sampled on the second `ring_clk` edge of a ring reset was dropped at the port but still reached the core, and its `reset_core` run that STATUS and the counters kept their old values through a core reset. Measured on run r25:

| Figure | Value |
|---|---|
| Synthesized cells | 57,874 |
| SRAM area | 11,235.8 um² (eight 16.72 x 84 um macros) |
| Core | 439.61 x 84.24 um (37,033 um²), 5.22 : 1 |
| Die | 443.93 x 88.56 um (39,315 um²), 5.01 : 1 |
| Utilization, routed | 57.8% (cells, taps and SRAMs over the core) |
| Cell area, routed | 10,002.8 um² |

The outline follows from these: the core is as tall as the SRAM in whole rows, and its width gives 54% of cells, scan growth and SRAMs at the floorplan, so the RTL change widened it by 1.4 um.

## What is closed and what is open

Closed:
- the specification, interface, integration notes and review table (`doc/`), the reference model (`model/`), the full-size RTL (`rtl/`) and the self-checking bench (`tb/`), which kills 30 of 30 sampled mutants; the one known survivor is argued unobservable in the specification;
- constraints for `func` and `shift`, and the flow from RTL to GDS with its own floorplan, grid, scan insertion, clock trunk and tree, split of spread nets after global routing (`flow/spread_nets.tcl`), ECO stage for setup, hold, insertion and port registers by flavor swaps and hold buffers (`flow/eco.tcl`, `flow/eco_route.tcl`) and Vt recovery stage (`flow/recovery.tcl`, a level of its own in `signoff/falcon_sfe_recovery.toml`);
- the clean runs r15, r17, r23 and r25 (release 1.2), and run r24, whose ECO onward ran at a later commit in the same build;
- the project's own checks: scan shift through all eight chains on both databases, the four-state reset check and the crossing-window check in Icarus, the Vt mix and TT leakage, the proof of the constant carry-save bits, the connectivity check after the tree stage and the hand-off margins, each seen to fail once on a bad input. CI runs the crossing-window check, coverage and the proof as well.

Open:
- the insertion aim of 470 ps at SS is not reached: r25 reaches 504.5 ps after its ECO put the root in SLVT and the first trunk level in LVT, from 549.7 ps on its routed database. The tree stage's balance keeps its first target after its chains have moved the unpadded groups (in r24 and r25, whose trees are the same, the latest group ended 21 ps later than built), and both balances step by a whole `BUFx4`, so chains that can be shortened, a target taken again after each pass and a finer step are still not built. The global-route balance pads early groups only, so groups that route late stay late; in r25 the ECO brought the port registers among them back within the margin;
- the hold buffers rose from 1,942 in r23 to 2,942 (4.52% of 5%), and the cause was not traced: the flow now times the reset pins and `scan_mode` for hold, and the tree stage holds `scan_mode` at 0 again once it has repaired the reset bypass, so its written SDC carries that into the global route's repair;
- the ECO's hold buffers and its second full route have not run to the end on any routed database: r21, r23, r24 and r25 needed none;
- the first trunk level is still one net of about 300 um from the root to two buffers;
- the recovery's session of both corners picks one register at the mean for both, where sign-off picks one at each corner, so it reads port paths a few tenths of a ps apart from sign-off; the step after it times every mode and corner in a session of its own;
- runs r24 and r25 gave byte-equal databases through the clock tree at 12 threads, but their global-route databases differ (one route guide) and so do their detailed routes (99 vias); the cause was not traced, so a run of the flow repeats the layout closely but not exactly;
- sign-off's `drc` ran its deck on 81 of the die's 405 windows, as it draws them, so the other windows were not checked;
- release 1.0's Liberty views carry no OCV derates (see its integration notes); the views of releases 1.1 and 1.2 do.

No ECO patch or metal-change script of an earlier layout exists; the ECO is a stage of the flow that every `make signoff` runs.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

    make ci          # what CI runs: constant-bit proof, crossing-window check, bench, coverage and mutants under signoff, flow to placement, checks, early sign-off
    make place       # synthesis, floorplan, placement and their checks, in build/flow
    make final       # clock tree (with the connectivity check), routing, ECO, fill and GDS
    make recovery    # Vt recovery of the closed database, in its own flow variant
    make signoff     # both levels under signoff, the project's own checks and the hand-off margins (scripts/hand_off.py)
    make views       # hand-off netlist, LEF, late and early Liberty, SPEF, SDC and GDS of the recovered database in build/views
    make top-check   # the views read as a top reads them, against the flat block; fails over 10 ps
    make trunk-measure  # each clock trunk net and clock group at SS, on the global route and the routed database
    make bench       # the bench alone under signoff
    make cases       # regenerate tests/cases from the reference model

`build/` holds every result and is not committed. Synthesis, placement and the clock tree repeat exactly at a fixed thread count; at the same count the global route's database of r25 differed from r24's by one route guide, and its detailed routes by 99 vias (`runs/r25_release.rst`). The release run r25 used `make signoff NUM_CORES=12`, about 111 minutes to the end of detailed routing and 104 from there on 15 cores. Detailed routing needs about 30 GB, so two runs of the flow must not route at the same time on a 48 GB machine.
