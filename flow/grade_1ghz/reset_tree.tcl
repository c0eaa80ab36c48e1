# Reset tree

# Build the reset's upper tree as a spine from the south pin to the north edge, with a driver for each band
# of rows, because the reset input leaves only 420 ps of the cycle for the tree and the gates behind it.
# The loads of each band hang on its driver, and repair buffers below that.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_count 6
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
set band_master [$db findMaster BUFx12f_ASAP7_75t_L]
set invert_master [$db findMaster INVx13_ASAP7_75t_L]

set port_net [[$block findBTerm rst_n] getNet]
set pin_box [[$block findBTerm rst_n] getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Take out the buffers and inverters that synthesis put on the reset, and note each gate behind them with the
# number of inversions on its way, so that it can hang on a band net of the same sense
set loads {}
set dead {}
set removed 0
set nets [list [list $port_net 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net sense
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets [list $output [expr {$kind eq "INV" ? 1 - $sense : $sense}]]
            $term disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            lappend dead $output
            incr removed
        } else {
            lappend loads [list $term $sense]
        }
    }
}
foreach load $loads { [lindex $load 0] disconnect }
foreach net [lsort -unique $dead] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "reset tree: $removed buffers and inverters taken out, [llength $loads] loads"

proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

# Run the spine north from the pin with a node for each pair of bands, since a hop of about 60 um costs little
# more than one buffer, and give each band a driver of either sense on each side of the spine
set height [expr {[$core yMax] - [$core yMin]}]
set band_height [expr {$height / $band_count}]
set row_step [expr {round(0.27 * $dbu)}]
set previous [add_buffer $spine_master reset_root $port_net $spine_x [expr {[$core yMin] + $row_step}]]
set taps {}
for {set node 0} {$node < $band_count / 2} {incr node} {
    set y [expr {[$core yMin] + round((2 * $node + 1) * $band_height)}]
    set previous [add_buffer $spine_master reset_spine_$node $previous $spine_x $y]
    lappend taps $previous $previous
}

# Sort the loads by band, side and sense, and put each group's driver at the group's centre
set groups {}
foreach load $loads {
    lassign $load term sense
    set box [[$term getInst] getBBox]
    set band [expr {min($band_count - 1, max(0, int(([$box yMin] - [$core yMin]) / $band_height)))}]
    set side [expr {[$box xMin] < $spine_x ? "west" : "east"}]
    dict lappend groups [list $band $side $sense] [list $term [$box xMin] [$box yMin]]
}
set counts {}
dict for {key members} $groups {
    lassign $key band side sense
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    set master [expr {$sense ? $invert_master : $band_master}]
    set name reset_band_${band}_${side}[expr {$sense ? "_inverted" : ""}]
    set net [add_buffer $master $name [lindex $taps $band] [expr {round($x / $count)}] [expr {round($y / $count)}]]
    foreach member $members { [lindex $member 0] connect $net }
    lappend counts "$band/$side/$sense $count"
}

# Keep the spine as built
foreach inst [$block getInsts] {
    if {[string match reset_root [$inst getName]] || [string match reset_spine_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts "reset tree: spine of [expr {$band_count / 2 + 1}] buffers, [dict size $groups] band drivers, loads by band, side and sense: [join $counts {, }]"
