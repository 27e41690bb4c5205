# Round 1 of the clock trim (flow/clock_trim.tcl takes the round from the
# stage name).
source flow/clock_trim.tcl
