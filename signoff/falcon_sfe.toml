include = ["signoff/falcon_sfe.limits.toml", "signoff/falcon_sfe.power.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/falcon_sfe/base"
odb = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS
# The project's own budget: 40% of the period of the chain's clock, as on the point port.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# With scan_mode at 1 the core reset is a synchronous test input with the
# scan controls' budget. ring_rst_n falls under the ring ports' budget.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 40.0]

[power]
workload = "test=workload"

# HAND-OFF MARGINS
# A top that extracts the block in its own context, or a small ECO at
# integration, must not take a figure past its bar. Setup keeps 2% of the
# period at SS and hold 5 ps at FF. The insertion of clk at SS is held to the
# latest clock group's own arrival without its balance chain, 524 ps on the
# global route of the chosen trunk, plus 10 ps for the balance (see the
# specification). The port registers keep 80% of the 46.9 ps budget of func;
# scripts/hand_off.py checks that per mode, because port_skew_ns also counts
# shift, where rst_n reaches every register through the reset bypass and the
# budget is 500 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.019

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.534

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer of its own domain on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_ring.meta"]
modes = ["shift"]
reason = "shift times rst_n against clk, and the ring side's copy of the core reset is a two-flop synchronizer of ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.req", "u_config_cdc.ack", "u_snapshot_cdc.req", "u_snapshot_cdc.ack"]
reason = "four-phase request and acknowledge of the configuration and snapshot crossings"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.dst_data", "u_snapshot_cdc.dst_data"]
reason = "held words, loaded only while their crossing is idle and taken on its synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin before placement and stitched into eight chains after it"

# COVERAGE
[[coverage.exclude]]
module = "sfe_fusion"
text = ["end else if (coord_shifted[23]) begin", "end else if (normal_shifted[13]) begin"]
reason = "the fused value lies between the old value and the point's, both inside the field, so the saturation guards never act"
