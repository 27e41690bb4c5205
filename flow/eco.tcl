# A second round of the routed repair, on the trimmed clock tree.
source flow/route_repair.tcl
