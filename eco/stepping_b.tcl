# Stepping B on the routed stepping A database
read_db $::env(BASE_ODB)
source [file join [file dirname [info script]] spare_cells.tcl]
spare::read_taps $::env(ECO_TAPS)

# Keep the global route of every unchanged net
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

source [file join [file dirname [info script]] change1_priority.tcl]
source [file join [file dirname [info script]] change2_flag.tcl]

# List the spares in use
set handle [open $::env(ECO_REPORTS)/spare_map.txt w]
puts $handle "# spare cell, master, net it drives (or the register it became), change"
set index 0
foreach gate $spare::gates {
    set change [expr {$index < $change1_count ? 1 : 2}]
    puts $handle "[join $gate "  "]  change $change"
    incr index
}
puts $handle "[join $change2_flop "  "]  change 2"
close $handle

source [file join [file dirname [info script]] route_changes.tcl]
write_db $::env(ECO_ODB)
