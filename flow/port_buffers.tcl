# Port buffers in the port strip
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set edge_x [expr {round(($core_x0 + 0.5) * $dbu)}]

# Move each buffer of a west pin to the pin's height at the strip's west edge, and into its port's group, for
# detailed placement to legalize there. The strip rows are regions that only their groups may enter, so the placer
# leaves the buffers just east of the strip, and each flit and credit wire then crosses the strip three times.
set moved 0
foreach term [$block getBTerms] {
    if {![regexp {^(flit|credit)_(in|out)_(\d+)\[} [$term getName] -> kind side port]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set group [$block findGroup port_strip_$port]
    if {$group eq "NULL"} { error "port buffers: no group port_strip_$port" }

    # Take the buffer or inverter that the pin's net joins
    foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [llength [$master getMTerms]] > 4 || [regexp {^(SDF|DFF)} [$master getName]]} continue
        set box [$term getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        $inst setLocation $edge_x $y
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
        incr moved
    }
}
puts "port buffers: $moved cells moved to their pins in the port strip"
