# Loop reserve of a routed layout

set platform $::env(PLATFORM_DIR)
set bar [expr {[info exists ::env(LOOP_RESERVE_PS)] ? $::env(LOOP_RESERVE_PS) : 40.0}]

# Read the slow libraries, the macro's typical view last
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# Read the routed layout, its parasitics and the sign-off constraints
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
read_spef $::env(STAGE_SPEF)
puts "loop reserve: [file tail $::env(STAGE_ODB)] with [file tail $::env(STAGE_SPEF)] and [file tail $::env(LOOP_SDC)]"

# Take the registers that a grant loads from the layout's reserve file, and take its extra uncertainty off again
source $::env(LOOP_REGISTERS)
set clock_pins [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
if {[llength $clock_pins] == 0} { error "loop reserve: no register matches the list" }
unset_clock_uncertainty -setup $clock_pins
puts "loop reserve: [llength $loop_registers] registers that a grant loads"

# Find the worst routed setup slack into them from registers and macros. Paths from the ports, the reset
# among them, are held by their budgets, and a change in the loop does not lie on them.
set sources [all_registers -clock_pins]
set paths [find_timing_paths -from $sources -to $loop_registers -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$bar - 0.001}] -sort_by_slack]
set worst [find_timing_paths -from $sources -to $loop_registers -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} { error "loop reserve: no timed path into the registers" }
set worst_slack [get_property [lindex $worst 0] slack]
puts [format "loop reserve: worst setup slack %.1f ps at %s from %s" $worst_slack \
    [get_full_name [get_property [lindex $worst 0] endpoint]] [get_full_name [get_property [lindex $worst 0] startpoint]]]
puts [format "loop reserve: %d endpoints under %.0f ps" [llength $paths] $bar]
foreach path [lrange $paths 0 9] {
    puts [format "  %7.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
if {$worst_slack < $bar} {
    puts [format "loop reserve: FAIL %.1f ps under the %.0f ps bar" $worst_slack $bar]
    exit 1
}
puts [format "loop reserve: PASS, %.1f ps against the %.0f ps bar" $worst_slack $bar]
