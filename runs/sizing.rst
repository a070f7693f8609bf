Sizing: choice of WAYS
======================

``WAYS`` was to be set once, from the first synthesis, to the value whose predicted placed count comes nearest the 52,000-cell estimate. We synthesized the full RTL at ``WAYS`` = 4 in the project flow (ORFS yosys, ASAP7, SS, 938 ps, RVT first with LVT and SLVT allowed) and again at ``WAYS`` = 3 with only the default of the parameter changed. ``WAYS`` = 5 was not synthesized; it was extrapolated from the difference of the two runs.

The placed count is predicted as the synthesized cells, plus five hold buffers for each of the 138 inputs of every SRAM, plus 0.28 cells for each flop. The width of the core follows from 54% starting utilization of cells, scan flop growth and SRAMs over a core of 84.24 um.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Synthesized cells
     - Flops
     - Cell area (um²)
     - SRAM area (um²)
     - Predicted placed cells
     - Core at 54%
     - Aspect
   * - 3
     - 49,819
     - 9,752
     - 6,714
     - 8,427
     - 56,690
     - 348 x 84.24 um
     - 4.1 : 1
   * - 4
     - 57,766
     - 10,959
     - 7,720
     - 11,236
     - 66,355
     - 434 x 84.24 um
     - 5.2 : 1
   * - 5 (extrapolated)
     - about 65,700
     - about 12,170
     - about 8,730
     - 14,045
     - about 76,000
     - about 520 x 84.24 um
     - 6.2 : 1

``WAYS`` = 3 comes nearest the estimate, but at 54% its core is 4.1 to 1, which misses the outline target of about 5 to 1 with the long edges against the front end and the spill path. The core height is fixed at one upright SRAM, so the only way to lengthen the strip at three ways is to start below 54%, which misses the utilization target instead. ``WAYS`` = 4 meets both outline targets and keeps the eight SRAMs of the requirements, and its predicted count is 28% over the estimate, well under the ceiling of 104,000 that the size check holds synthesis to.

We therefore keep ``WAYS`` = 4. The estimate is not a sign-off target, whereas the outline is, so the count stays a recorded deviation and not a pending sign-off item. The count is confirmed after the first clock tree.
