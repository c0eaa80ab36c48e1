# Scan chain stitching and scan enable tree
global dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set leaf_fanout 40
set trunk_fanout 8

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {block master name input output x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Give a port a net of its own
proc port_net {block name} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
        if {$net ne "NULL"} { $term disconnect }
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

proc pin_spot {block name} {
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    list $x $y
}

# Collect the scan flops, spares included, and count the chains from the ports
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    list {*}[centre $inst] $inst
}]
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in\[*\]}]]
if {$chains == 0 || [llength $flops] < $chains} {
    error "scan stitch: $chains chains for [llength $flops] flops"
}

# Rank the output registers first and the input registers last. Their clocks are set after and before the mean
# arrival, so a chain that runs from later clocks to earlier ones needs no hold buffers between them.
set rank_of {}
foreach pin [get_fanin -to [get_ports {flit_out_* credit_out_*}] -startpoints_only -flat] {
    dict set rank_of [[sta::sta_to_db_inst [$pin instance]] getName] 0
}
foreach pin [get_fanout -from [get_ports {flit_in_* credit_in_*}] -endpoints_only -flat] {
    dict set rank_of [[sta::sta_to_db_inst [$pin instance]] getName] 2
}
proc clock_rank {entry} {
    upvar rank_of rank_of
    set name [[lindex $entry 2] getName]
    expr {[dict exists $rank_of $name] ? [dict get $rank_of $name] : 1}
}

# End each chain on the spare flop nearest its scan output. A spare flop takes its tied data input in
# functional mode, so scan_out is known from the first clock after reset.
set all_flops $flops
set chain_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [pin_spot $block "scan_out\[$chain\]"] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach entry $flops {
        if {[string match spare_*_flop [[lindex $entry 2] getName]]} {
            set distance [expr {abs([lindex $entry 0] - $pin_x) + abs([lindex $entry 1] - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "scan stitch: no spare flop left to end chain $chain" }
    lappend chain_ends [lindex $flops $best]
    set flops [lreplace $flops $best $best]
}

# Cut the flops into strips of equal count, west to east
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]

    # Run north up the strip's west half and back south down its east half, once for each rank
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set order {}
    foreach rank {0 1 2} {
        set west {}
        set east {}
        foreach entry $strip {
            if {[clock_rank $entry] != $rank} continue
            if {[lindex $entry 0] < $middle} { lappend west $entry } else { lappend east $entry }
        }
        lappend order {*}[lsort -integer -index 1 $west] {*}[lsort -integer -decreasing -index 1 $east]
    }
    lappend order [lindex $chain_ends $chain]

    # Feed the scan input through its own buffer
    set input [port_net $block "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    add_buffer $block $buffer_master "scan_in_buffer_$chain" $input $previous {*}[pin_spot $block "scan_in\[$chain\]"]

    set link 0
    foreach entry $order {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$link"]
            $output connect $previous
        }
        incr link
    }

    # Replace the constant driver of the scan output by a buffer from the chain's end
    set output_net [port_net $block "scan_out\[$chain\]"]
    foreach term [$output_net getITerms] {
        if {[$term isOutputSignal]} { $term disconnect }
    }
    add_buffer $block $buffer_master "scan_out_buffer_$chain" $previous $output_net {*}[pin_spot $block "scan_out\[$chain\]"]
    lappend lengths [llength $order]
}
puts "scan stitch: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Remove tie cells and buffers that now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $name] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm [expr {[string match TIE* $name] ? ([string match TIEHI* $name] ? "H" : "L") : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
}
puts "scan stitch: removed $removed cells left without a load"

# Build the scan enable tree by halving the area, up to 40 enables a leaf and 8 leaves a trunk
proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc group_centre {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set root ""
set enables {}
foreach entry $all_flops {
    set term [[lindex $entry 2] findITerm SE]
    if {$root eq "" && [$term getNet] ne "NULL"} { set root [$term getNet] }
    if {[$term getNet] ne "NULL"} { $term disconnect }
    lappend enables [list [lindex $entry 0] [lindex $entry 1] $term]
}
set leaves {}
set index 0
foreach group [split_groups $enables $leaf_fanout] {
    set net [odb::dbNet_create $block "scan_en_leaf_$index"]
    foreach item $group { [lindex $item 2] connect $net }
    lappend leaves [list {*}[group_centre $group] $net $index]
    incr index
}
set index 0
foreach group [split_groups $leaves $trunk_fanout] {
    set net [odb::dbNet_create $block "scan_en_trunk_$index"]
    foreach item $group {
        lassign $item x y leaf_net leaf
        add_buffer $block $leaf_master "scan_en_leaf_buffer_$leaf" $net $leaf_net $x $y
    }
    add_buffer $block $trunk_master "scan_en_trunk_buffer_$index" $root $net {*}[group_centre $group]
    incr index
}
puts "scan stitch: scan_en tree of $index trunk and [llength $leaves] leaf buffers over [llength $enables] enables"

# Join the new buffers to the supplies
global_connect
