# The flow times func with scan_en, scan_mode and the reset pins free for hold,
# so that hold repair also covers the shift paths and the reset bypass that
# shift selects. Sign-off holds each in its mode.
set mode func
set reset_pins test
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/point.sdc
source constraints/eviction.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# TEST CONTROLS
# scan_en and scan_mode are static in functional mode, and scan_en switches and
# the reset pins act as synchronous test inputs only in shift, at 10 ns, where
# the shift SDC times them for setup and hold. Their setup paths at the
# functional period would drive every scan enable and the reset trees to a
# budget that they never have, so only their hold paths stay in the flow. The
# func SDC bounds the reset pins' setup as asynchronous inputs.
set_false_path -setup -from [get_ports {scan_en scan_mode rst_n ring_rst_n}]
