# Macro clock branch and port register skew
global dbu clock_block pad_master strong_pad_master corner
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set clock_block [ord::get_db_block]
set dbu [$clock_block getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $geometry halo]
set row_span [dict get $geometry row_span]

set column_master BUFx12f_ASAP7_75t_R
set leaf_master BUFx12f_ASAP7_75t_R
set pad_master BUFx2_ASAP7_75t_R
set strong_pad_master BUFx4_ASAP7_75t_R
set corner [lindex [split [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]] 0]

# Aims in ps at the slow corner: the latest input register clocks this far before the mean at first, each input tap
# is then centred this far before it, each output tap starts this far after it, and the macros lead it by this much
# on average. The pads shrink more than the rest of the tree at the fast corner, so the output taps are set by their
# earliest register and the macro branch by its least lead, each far enough out to keep its side of the mean there.
set port_margin 8.0
set input_offset 24.0
set output_start 20.0
set macro_lead 55.0
set pad_step 15.0

proc add_clock_buffer {master name input x y} {
    global dbu clock_block
    set inst [odb::dbInst_create $clock_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $clock_block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Hang the macro clock pins on a branch of the trunk, with a column buffer for each macro column and a leaf
# buffer at each macro, because a macro clock pin loads 25 fF
set root_box [[$clock_block findInst clock_trunk] getBBox]
set trunk [$clock_block findNet clock_trunk_net]
$trunk setDoNotTouch 0
set macro_branch [add_clock_buffer BUFx12f_ASAP7_75t_R clock_macro $trunk \
    [expr {[$root_box xMax] / double($dbu) + 4.0}] [expr {[$root_box yMin] / double($dbu)}]]
$trunk setDoNotTouch 1
set columns {}
set hung 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [$clock_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue; set inst }]] {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / double($dbu)}]
    set row [expr {int(([$box yMin] / double($dbu) - $core_y0) / $row_span)}]
    set terms [lmap pin {wclk rclk} { set term [$inst findITerm $pin]; if {[$term getNet] ne "NULL"} continue; set term }]
    if {![llength $terms]} continue
    if {![dict exists $columns $column]} {
        set index [dict size $columns]
        dict set columns $column [list $index [add_clock_buffer $column_master clock_macro_column_$index $macro_branch \
            [expr {$column - $halo - 1.5}] [expr {($core_y0 + $core_y1) / 2.0}]]]
    }
    lassign [dict get $columns $column] index column_net
    set pin_box [[lindex $terms 0] getBBox]
    set leaf [add_clock_buffer $leaf_master clock_macro_leaf_${index}_$row $column_net \
        [expr {$column - $halo - 1.5}] [expr {[$pin_box yMin] / double($dbu) - 0.5}]]
    foreach term $terms { $term connect $leaf; incr hung }
}
puts "clock skew: $hung macro clock pins on their own branch in [dict size $columns] columns"

# Name the branch of a clock pin by the first trunk cell above it
proc branch_of {term} {
    for {set level 0} {$level < 32} {incr level} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT"} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set name [[$driver getInst] getName]
        if {[regexp {^clock_(port_\d+_(in|out)(_gate)?|core|macro)$} $name]} { return $name }
        set term [[$driver getInst] findITerm A]
        if {$term eq "NULL"} { set term [[$driver getInst] findITerm CLK] }
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

# Sort the register and macro clock pins by branch
set sinks {}
foreach inst [$clock_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {wclk rclk} { lappend sinks [list [$inst findITerm $pin] "$pin" clock_macro] }
        continue
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    set term [$inst findITerm CLK]
    lappend sinks [list $term CLK [branch_of $term]]
}
set sinks [lmap sink $sinks {
    lassign $sink term pin branch
    list [sta::db_to_sta_pin $term] $branch
}]

proc arrival {pin} {
    global corner
    set arguments [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text { report_arrival {*}$arguments -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Measure the mean of the registers and each branch's spread, at the first corner
proc measure {sinks} {
    estimate_parasitics -placement
    set all {}
    set branches {}
    foreach sink $sinks {
        lassign $sink pin branch
        set time [arrival $pin]
        if {$time eq ""} continue
        if {$branch ne "clock_macro"} { lappend all $time }
        dict lappend branches $branch $time
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set spread [dict create]
    dict for {branch times} $branches {
        dict set spread $branch [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    list $mean $spread
}

# Put one delay buffer in front of a branch's driver
proc add_pad {branch} {
    global clock_block pad_master strong_pad_master dbu
    set inst [$clock_block findInst $branch]
    $inst setDoNotTouch 0
    set term [$inst findITerm A]
    set input [$term getNet]
    set kept [$input isDoNotTouch]
    $input setDoNotTouch 0
    $term disconnect
    set count 0
    while {[$clock_block findInst ${branch}_pad_$count] ne "NULL"} { incr count }
    set box [$inst getBBox]
    set master [expr {[string match BUFx12* [[$inst getMaster] getName]] ? $strong_pad_master : $pad_master}]
    set output [add_clock_buffer $master ${branch}_pad_$count $input [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    $term connect $output
    $input setDoNotTouch $kept
    $inst setDoNotTouch 1
}

# Take out the delay buffer right in front of a branch's driver, if it has one
proc remove_pad {branch} {
    global clock_block
    set inst [$clock_block findInst $branch]
    set term [$inst findITerm A]
    set net [$term getNet]
    set pad ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ${branch}_pad_* [[$other getInst] getName]]} { set pad [$other getInst] }
    }
    if {$pad eq ""} { return 0 }
    set input [[$pad findITerm A] getNet]
    set kept [$input isDoNotTouch]
    $input setDoNotTouch 0
    $inst setDoNotTouch 0
    $term disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $term connect $input
    $input setDoNotTouch $kept
    $inst setDoNotTouch 1
    return 1
}

# Add or take out pads, and return how many changed
proc change_pads {pads} {
    set changed 0
    dict for {branch count} $pads {
        for {set i 0} {$i < $count} {incr i} { add_pad $branch; incr changed }
        for {set i 0} {$i < -$count} {incr i} { incr changed [remove_pad $branch] }
    }
    return $changed
}

proc middle {range} { expr {([lindex $range 0] + [lindex $range 1]) / 2.0} }

# Pad the control branch until every input register clocks before the mean
set core_step 25.0
for {set round 0} {$round < 8} {incr round} {
    lassign [measure $sinks] mean spread
    set late [tcl::mathfunc::max {*}[lmap {branch range} $spread { if {![regexp {_in(_gate)?$} $branch]} continue; lindex $range 1 }]]
    set count [expr {int(ceil(($late - $mean + $port_margin) / $core_step))}]
    if {$count <= 0} break
    change_pads [dict create clock_core $count]
    puts [format "clock skew: mean %.1f ps, latest input register %.1f ps, %d pads on clock_core" $mean $late $count]
}

# Centre the input registers of each tap before the mean, the output registers after it, and the macro branch
# at its lead. The step of a pad is measured on each branch as it goes.
set steps {}
set before {}
for {set round 0} {$round < 8} {incr round} {
    lassign [measure $sinks] mean spread
    set pads {}
    dict for {branch range} $spread {
        if {[regexp {_in(_gate)?$} $branch]} {
            set shift [expr {$mean - $input_offset - [middle $range]}]
        } elseif {[regexp {_out(_gate)?$} $branch]} {
            set shift [expr {$mean + $output_start - [lindex $range 0]}]
        } elseif {$branch eq "clock_macro"} {
            set shift [expr {$mean - $macro_lead - [lindex $range 2]}]
        } else {
            continue
        }
        if {[dict exists $before $branch]} {
            lassign [dict get $before $branch] old_middle count
            if {$count != 0 && abs([middle $range] - $old_middle) > 2.0} {
                dict set steps $branch [expr {abs([middle $range] - $old_middle) / abs($count)}]
            }
        }
        set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : $pad_step}]
        if {[regexp {_out(_gate)?$} $branch]} {
            dict set pads $branch [expr {$shift > 0 ? int(ceil($shift / $step)) : -int(floor(-$shift / $step))}]
        } elseif {$branch eq "clock_macro"} {
            dict set pads $branch [expr {$shift > 0 ? int(floor($shift / $step)) : -int(ceil(-$shift / $step))}]
        } else {
            dict set pads $branch [expr {int(round($shift / $step))}]
        }
        dict set before $branch [list [middle $range] [dict get $pads $branch]]
    }
    set changed [change_pads $pads]
    puts [format "clock skew: round %d, mean %.1f ps, %d pads changed on the taps and the macro branch" $round $mean $changed]
    if {$changed == 0} break
}

# Keep the macro branch and the pads as built
foreach inst [$clock_block getInsts] {
    if {[regexp {^clock_(macro.*|.*_pad_\d+)$} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Report the branches as built
lassign [measure $sinks] mean spread
puts [format "clock skew: mean arrival %.1f ps at %s" $mean [expr {$corner eq "" ? "the only corner" : $corner}]]
dict for {branch range} [lsort -stride 2 -index 0 $spread] {
    lassign $range early late average
    puts [format "  %-18s %7.1f %7.1f %7.1f  (%+.1f to %+.1f)" $branch $early $late $average [expr {$early - $mean}] [expr {$late - $mean}]]
}
