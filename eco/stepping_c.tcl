# Stepping C on the routed stepping B database
read_db $::env(BASE_ODB)
source [file join [file dirname [info script]] spare_cells.tcl]
spare::read_taps $::env(ECO_TAPS)
source [file join [file dirname [info script]] spares_in_use.tcl]

# Keep the global route of every unchanged net
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

source [file join [file dirname [info script]] change3_class_rule.tcl]

# List the spares in use: stepping B's, then change 3's
set handle [open $::env(ECO_REPORTS)/spare_map.txt w]
set base_map [open $::env(ECO_BASE_MAP)]
puts -nonewline $handle [read $base_map]
close $base_map
foreach gate [lrange $spare::gates $change3_gates end] {
    puts $handle "[join $gate "  "]  change 3"
}
puts $handle "[join $change3_flop "  "]  change 3"
close $handle

# List the change 1 gates whose second term change 3 takes
set handle [open $::env(ECO_REPORTS)/rewired.txt w]
puts $handle "# change 1 gate, master, net it drives; change 3 wires its B1 and B2"
foreach gate $rewired {
    puts $handle [join $gate "  "]
}
close $handle

source [file join [file dirname [info script]] route_changes.tcl]
write_db $::env(ECO_ODB)
