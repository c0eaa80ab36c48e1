# Failing setup paths by class

set platform $::env(PLATFORM_DIR)
set sdc $::env(CLASS_SDC)
set limit [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 50000}]
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
set estimate [expr {[info exists ::env(CLASS_ESTIMATE)] ? $::env(CLASS_ESTIMATE) : "placement"}]

# Read the slow libraries, the macro's typical view last
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# Read the layout with placement wires, or with its parasitics where they are given
read_db $::env(STAGE_ODB)
if {[info exists ::env(CLASS_CLOCK_BUILT)]} { set ::clock_tree_built 1 }
read_sdc $sdc
source $platform/setRC.tcl
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -$estimate
}
puts "path classes: [file tail $::env(STAGE_ODB)] with [file tail $sdc], $estimate wires, endpoints under $slack_max ps"

# Name the class of a path by its ends, the first rule that matches
set rules {
    reset        start {^rst_n$}                                    end {}
    port_input   start {^(flit|credit)_in_}                         end {}
    port_output  start {}                                           end {^(flit|credit)_out_}
    scan         start {^scan_}                                     end {^scan_}
    macro_read   start {u_buffer|u_sram|\.u_ram}                    end {}
    clock_gate   start {}                                           end {/ENA$}
    route        start {u_agent\.g_(down|up)|u_agent\.(mgmt_id|own_id)|u_input\.in_(lower|upper)} end {u_input\.entry_(port|down|agent|drop)}
    agent        start {}                                           end {^u_agent\.}
    loop         start {}                                           end {u_input\.(count|read_pointer|front_|in_progress|pending|credit_out|read_address|read_enable|packet_dropped|open_packet|close_select)|u_credit\.|u_output\.read_|u_allocator\.|u_crossbar\.(select_read|agent_read|take_read)}
    crossbar     start {}                                           end {u_crossbar\.|u_output\.}
    input        start {}                                           end {u_input\.}
}

proc classify {start end} {
    global rules
    foreach {name - start_pattern - end_pattern} $rules {
        if {$start_pattern ne "" && [regexp $start_pattern $start]} { return $name }
        if {$end_pattern ne "" && [regexp $end_pattern $end]} { return $name }
    }
    return other
}

# Collect the worst path to each endpoint under the slack bar
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
if {[llength $paths] >= $limit} { error "path classes: $limit paths or more under $slack_max ps, raise CLASS_PATHS" }
set classes {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [classify $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list $slack 0 0.0 $start $end]
    }
    lassign [dict get $classes $class] worst count total first_start first_end
    dict set classes $class [list $worst [expr {$count + 1}] [expr {$total + $slack}] $first_start $first_end]
}

# Report each class, worst first
puts [format "%-12s %10s %9s %12s  %s" class "worst ps" endpoints "total ps" "worst path"]
set ordered [lsort -real -index {1 0} -stride 2 $classes]
foreach {class figures} $ordered {
    lassign $figures worst count total start end
    puts [format "%-12s %10.1f %9d %12.1f  %s -> %s" $class $worst $count $total $start $end]
}
puts [format "path classes: %d endpoints under %.1f ps, worst %.1f ps" [llength $paths] $slack_max \
    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]]
