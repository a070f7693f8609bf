# The flow times func with scan_en free, so that hold repair also covers the
# shift paths. Sign-off holds it in each mode.
set mode func
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/point.sdc
source constraints/eviction.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# TEST MODE
# The reset bypass that scan_mode selects exists only in shift at 10 ns, so the
# flow holds scan_mode off and leaves only scan_en free.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is static in functional mode and switches only in shift, at 10 ns,
# where the shift SDC times it. Its setup paths at the functional period would
# drive every scan enable to a budget that it never has, so only its hold paths
# stay in the flow.
set_false_path -setup -from [get_ports scan_en]
