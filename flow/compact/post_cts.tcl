# Clock branches and port budgets after the clock tree
source [file join [file dirname [info script]] clock_skew.tcl]
detailed_placement

# Read the constraints again so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints func.sdc]]
read_sdc [file join [file dirname [info script]] loop_reserve.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
