# Stepping B on the routed stepping A database
read_db $::env(BASE_ODB)
source [file join [file dirname [info script]] spare_cells.tcl]
source $::env(ECO_NETS)

# Keep the global route of every unchanged net
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

source [file join [file dirname [info script]] change1_priority.tcl]
source [file join [file dirname [info script]] change2_flag.tcl]

# List the spares in use
set handle [open $::env(ECO_REPORTS)/spare_map.txt w]
puts $handle "# spare cell, master, net it drives (or the register it became)"
foreach gate $spare::gates {
    puts $handle [join $gate "  "]
}
puts $handle [join $change2_flop "  "]
close $handle

source [file join [file dirname [info script]] route_changes.tcl]
write_db $::env(ECO_ODB)
