r5: first routed database and GDS
=================================

The flow of r4 continued through detailed route, fill and the final report (commit 0ad23a4, nine threads). Detailed routing took 51 minutes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final report, with each corner's SPEF read on its own and the merged flow constraints (``scan_en`` free):

.. code-block:: text

   slow   setup WNS    -5.5 ps  TNS      -5.5 ps  hold WNS    -2.2 ps  TNS      -2.2 ps
   fast   setup WNS   226.7 ps  TNS       0.0 ps  hold WNS    -6.0 ps  TNS     -12.6 ps

The hold misses are scan paths between candidate channels (``u_way[1]...s7_record`` into ``u_way[0]...s6_record`` SI) and one ``scan_in`` input. The setup miss is a single path. They are the work of the ECO stage, which is not written yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells without taps, fill and SRAMs
     - 74,127: RVT 64,775 (87.4%), LVT 4,825 (6.5%), SLVT 4,527 (6.1%)
   * - Taps
     - 5,157
   * - Flow's own drop analysis
     - 4.79% worst, fed over every top strap; sign-off reads the bump map instead

The flow's drop figure is not the sign-off figure.

Sign-off
--------

The whole ``signoff run signoff/falcon_sfe.toml`` on this database, twelve cores, took about 15 minutes and ended SIGNOFF FAIL with 23 checks passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals. Antennas, levels, frozen, rebuilt and faults were not applicable. The misses, each now a row of ``signoff/pending``:

.. code-block:: text

   FAIL  slack    setup/func/SS: -0.005455 ns, 1 of 23223 endpoints
                  hold/func/FF: -0.006031 ns, 5 of 23215 endpoints (scan SI)
                  output_setup/shift/SS: -0.00331 ns, rst_n to ev_valid
   FAIL  electrical  slew/func/SS: 41 pins over; worst _65692_/B 1.057 ns (at most 0.32)
   FAIL  clocks   slew/func/TT: 139.53 ps (at most 60), 197 of 11052 pins over
                  port_skew/func/SS/clk: 0.050847 ns (at most 0.0469), 8 of 378 port registers over
   FAIL  ir       drop/VDD: 2.8473 % (at most 2), 19.9 mV at u_way[3].u_bank1.u_macro
                  drop/VSS: 2.3286 % (at most 2), 16.3 mV at u_way[2].u_bank1.u_macro
   FAIL  rtl      4 of 11533 registers' next states differ from the RTL: u_way[*].u_candidate.s6_eligible
   ERROR record   runs/signoff.csv had no row yet; a second run with --record wrote it (runs/signoff.csv)

Main figures: power 78.9 mW on the workload at TT (leakage 1.10 mW), utilization 58.6%, cell area 10,298 um², 74,127 placed cells, wire length 489,056 um, mean clock latency 438 ps at SS.

Diagnosis of each miss:

- The slew and capacitance misses are one net, the reset bypass behind ``scan_mode``. The flow's constraints hold ``scan_mode`` at 0, so repair saw a constant and left the net with its 60-odd loads. Sign-off times slew whatever the case analysis.
- The hold misses are scan paths between neighbouring channels, and the setup miss is a single path in the way 2 dot-product adder. All are under 7 ps.
- The clock slew and port skew come from the stock tree, whose gated branches are balanced coarsely.
- The drop peaks at the east SRAM of the two outer way columns, farthest along the strip from the denser straps of the centre.
- The ``rtl`` mismatch is not yet diagnosed. Gate simulation of both netlists and the equivalence of the final netlist with the synthesized one pass.

The project's own checks on the same database passed: all eight chains shift 256 random bits with the traced lengths and parities, the four-state check saw no unknown control output, and the Vt mix is RVT 87.4%, LVT 6.5%, SLVT 6.1% with 1.09 mW of TT leakage (an estimate, 95% of it from the typical-only SRAM view).
