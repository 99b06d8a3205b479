# First ECO round of the top: flow/scripts/route_eco.tcl, with the congested route guides that an
# incremental global route or an antenna repair leaves written again unmarked before each detailed
# route (flow/scripts/guides.tcl). The partition's round runs flow/scripts/route_eco.tcl alone.
source flow/scripts/guides.tcl
source flow/scripts/route_eco.tcl
