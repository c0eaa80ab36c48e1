# Clock arrival by register group

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set port_window [expr {[info exists ::env(PORT_WINDOW_PS)] ? $::env(PORT_WINDOW_PS) : 55.0}]
set macro_lead_range [expr {[info exists ::env(MACRO_LEAD_PS)] ? $::env(MACRO_LEAD_PS) : {25.0 75.0}}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_PS)] ? $::env(CLOCK_SLEW_PS) : 60.0}]

# Read the corner's libraries, the macro's typical view last
set suffix [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_32x46.lib
puts "clock report: $corner corner, libraries read"

# Read the layout and the functional constraints after the tree
if {[info exists ::env(STAGE_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_ODB)
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
puts "clock report: layout and constraints read"

# Sort the registers: input and output registers of each port, macros, and the rest
set group_of {}
foreach pin [get_fanout -from [get_ports {flit_in_* credit_in_*}] -endpoints_only -flat] {
    if {[get_property [$pin instance] is_sequential]} { dict set group_of [get_full_name [$pin instance]] input }
}
foreach pin [get_fanin -to [get_ports {flit_out_* credit_out_*}] -startpoints_only -flat] {
    if {[get_property [$pin instance] is_sequential]} { dict set group_of [get_full_name [$pin instance]] output }
}

proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

set times {}
set named {}
set slews {}
set untimed 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set block_cell [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    set group [expr {$block_cell ? "macro" : [dict exists $group_of $name] ? [dict get $group_of $name] : "control"}]
    set time [arrival $pin]
    if {$time eq ""} { incr untimed; continue }
    dict lappend times $group $time
    dict lappend named $group [list $time [get_full_name $pin]]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
puts "clock report: [tcl::mathop::+ {*}[lmap group [dict values $times] { llength $group }]] clock pins timed, $untimed without a rising clock"

# Report insertion delay and spread of each group against the mean of the registers
set registers [concat {*}[lmap group {input output control} { expr {[dict exists $times $group] ? [dict get $times $group] : {}} }]]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "\n%-8s  %6s  %8s  %8s  %8s  %8s  %8s" group pins "min ps" "mean ps" "max ps" "skew ps" "off mean"]
foreach group {input output control macro} {
    if {![dict exists $times $group]} { continue }
    set values [dict get $times $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $group [list $low $high $average]
    puts [format "%-8s  %6d  %8.1f  %8.1f  %8.1f  %8.1f  %+.1f to %+.1f" $group [llength $values] $low $average $high \
        [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}]]
}
puts [format "%-8s  %6d  %8s  %8.1f" registers [llength $registers] "" $mean]
lassign [lindex [lsort -real -index 0 [dict get $named input]] end] time pin
puts [format "latest input register   %.1f ps at %s" $time $pin]
lassign [lindex [lsort -real -index 0 [dict get $named output]] 0] time pin
puts [format "earliest output register %.1f ps at %s" $time $pin]
lassign [lindex [lsort -real -index 0 -decreasing $slews] 0] worst_slew worst_pin
puts [format "largest clock pin slew %.1f ps at %s\n" $worst_slew $worst_pin]

# Judge each group against its window, and exit 1 on any miss
set failures {}
foreach {group rule} {input early output late} {
    if {![dict exists $summary $group]} { lappend failures "no $group registers found"; continue }
    lassign [dict get $summary $group] low high
    if {$rule eq "early" && ($high > $mean || $low < $mean - $port_window)} {
        lappend failures [format "%s registers span %+.1f to %+.1f ps, outside -%.0f to 0" $group [expr {$low - $mean}] [expr {$high - $mean}] $port_window]
    }
    if {$rule eq "late" && ($low < $mean || $high > $mean + $port_window)} {
        lappend failures [format "%s registers span %+.1f to %+.1f ps, outside 0 to +%.0f" $group [expr {$low - $mean}] [expr {$high - $mean}] $port_window]
    }
}
if {[dict exists $summary macro]} {
    lassign $macro_lead_range least most
    set lead [expr {$mean - [lindex [dict get $summary macro] 2]}]
    if {$lead < $least || $lead > $most} {
        lappend failures [format "macros lead the mean by %.1f ps, outside %.0f to %.0f" $lead $least $most]
    }
} else {
    lappend failures "no macro clock pin is timed"
}
if {$corner eq "typical" && $worst_slew > $slew_limit} {
    lappend failures [format "clock pin slew %.1f ps over %.0f" $worst_slew $slew_limit]
}
if {$untimed > 0} {
    lappend failures "$untimed clock pins see no rising core_clk"
}

foreach failure $failures { puts "clock report: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "clock report: $corner corner passes"
