set mode shift
source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/ports.sdc
source constraints/point.sdc
source constraints/eviction.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
