# Stepping B trial on a placed or globally routed stepping A database

# Read the libraries, the database and the sign-off constraints, without the respin reserve
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TRIAL_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_changed {label} {
    estimate_parasitics -placement
    puts "trial: $label: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    foreach {change pattern} {
        1 {eco_b_response_open_* eco_b_response_waiting_* eco_b_offer_* eco_b_ready_*}
        2 {eco_b_down_head_* eco_b_no_target_* eco_b_no_miss_* eco_b_miss_* eco_b_quiet_high eco_b_drop_flag eco_b_hold_or_high}
    } {
        set nets [get_nets -quiet $pattern]
        if {![llength $nets]} continue
        puts "trial: $label: paths through change $change"
        report_checks -through $nets -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
    }
}

report_changed "stepping A"

# Make both changes as the ECO makes them, without routing
source [file join [file dirname [info script]] spare_cells.tcl]
spare::read_taps $::env(ECO_TAPS)
source [file join [file dirname [info script]] change1_priority.tcl]
source [file join [file dirname [info script]] change2_flag.tcl]
report_changed "stepping B"

# List the endpoints that the changes leave short
puts "trial: stepping B: endpoints with negative slack"
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end
