kind = "block"
kit = "asap7"

# Ceiling for the size check, twice the 52,000-cell estimate, because synthesis
# settings alone move the count by half. The estimate itself is met by WAYS.
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# POINT INPUT, NORTH EDGE
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# EVICTION OUTPUT, SOUTH EDGE
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]

# REGISTER RING, WEST EDGE
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_mpoints_per_s"
min = 250

[[goal]]
figure = "bench_samebank_mpoints_per_s"
min = 533

[[goal]]
figure = "bench_alternating_mpoints_per_s"
min = 1066

# OUTLINE
# Fixed at RTL freeze. The core is one upright SRAM tall in whole rows, 84.24 um,
# and its width gives 54% starting utilization of the frozen netlist's cells,
# scan growth and SRAMs: 438.21 x 84.24 um. The die adds the ring of 2.16 um on
# each side, 442.53 x 88.56 um, 39,190.5 um2. The bound leaves 1% for the row
# and site grid only.
[[goal]]
figure = "die_area_um2"
max = 39600

# About 5 to 1, with the long edges north and south.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.5
max = 5.5
