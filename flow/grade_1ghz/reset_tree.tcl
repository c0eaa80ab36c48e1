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

set port_net [[$block findBTerm rst_n] getNet]
set pin_box [[$block findBTerm rst_n] getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Take out the buffers that synthesis put on the reset, and keep the first gate or inverter of each branch as a load
set loads {}
set dead {}
set removed 0
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            $term disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && $output ne $port_net} { lappend dead $output }
            incr removed
        } else {
            lappend loads $term
        }
    }
}
foreach term $loads { $term disconnect }
foreach net [lsort -unique $dead] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "reset tree: $removed buffers taken out, [llength $loads] loads"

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

# Run the spine north from the pin, one buffer at the middle of each band
set height [expr {[$core yMax] - [$core yMin]}]
set band_height [expr {$height / $band_count}]
set row_step [expr {round(0.27 * $dbu)}]
set previous [add_buffer $spine_master reset_root $port_net $spine_x [expr {[$core yMin] + $row_step}]]
set bands {}
for {set band 0} {$band < $band_count} {incr band} {
    set y [expr {[$core yMin] + round(($band + 0.5) * $band_height)}]
    set previous [add_buffer $spine_master reset_spine_$band $previous $spine_x $y]
    lappend bands [add_buffer $band_master reset_band_$band $previous [expr {$spine_x + round(2.0 * $dbu)}] $y]
}

# Hang each load on the driver of its band
set counts [lrepeat $band_count 0]
foreach term $loads {
    set box [[$term getInst] getBBox]
    set band [expr {min($band_count - 1, max(0, int(([$box yMin] - [$core yMin]) / $band_height)))}]
    $term connect [lindex $bands $band]
    lset counts $band [expr {[lindex $counts $band] + 1}]
}

# Keep the spine as built
foreach inst [$block getInsts] {
    if {[string match reset_root [$inst getName]] || [string match reset_spine_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts "reset tree: spine of [expr {$band_count + 1}] buffers, band loads $counts"
