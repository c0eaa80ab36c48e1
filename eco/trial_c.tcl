# Stepping C trial on the routed stepping B database, timed with estimated wires

# Read the libraries, the database and the sign-off constraints, without the respin reserve
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_changed {label} {
    estimate_parasitics -placement
    puts "trial: $label: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    foreach {name pattern} {
        "change 1" {eco_b_response_open_* eco_b_offer_*}
        "change 3" {eco_c_*}
    } {
        set nets [get_nets -quiet $pattern]
        if {![llength $nets]} continue
        puts "trial: $label: paths through $name"
        report_checks -through $nets -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
    }
}

report_changed "stepping B"

# Make change 3 as the ECO makes it, without routing
source [file join [file dirname [info script]] spare_cells.tcl]
spare::read_taps $::env(ECO_TAPS)
source [file join [file dirname [info script]] spares_in_use.tcl]
source [file join [file dirname [info script]] change3_class_rule.tcl]
report_changed "stepping C"

# Show the worst paths and list the endpoints that the change leaves short
puts "trial: stepping C: worst paths"
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
puts "trial: stepping C: endpoints with negative slack"
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end
