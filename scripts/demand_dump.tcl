# Wire and cell demand of a routed-globally layout
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(DEMAND_DIR)
file mkdir $out
set layers {M3 M5 M7}

# Write the track pattern of each north-south layer
set handle [open $out/tracks.tsv w]
puts $handle "layer\torigin\tcount\tstep\twidth"
foreach name $layers {
    set layer [$tech findLayer $name]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    puts $handle "$name\t$origin\t$count\t$step\t[$layer getWidth]"
}
close $handle

# Write the global route guides on those layers
set handle [open $out/guides.tsv w]
puts $handle "net\tlayer\tx0\ty0\tx1\ty1"
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        puts $handle "$name\t$layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        incr guides
    }
}
close $handle
puts "demand dump: $guides guides"

# Write the nets that carry the route tables, through the buffers that repair added
set handle [open $out/table_nets.tsv w]
puts $handle "net\tdriver"
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_agent\.g_(down|up)\\?\[} $name]} continue
    if {[string match *u_gate* $name]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [list [$term getNet] $name] }
    }
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    puts $handle "[$net getName]\t$driver"
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]]} continue
        foreach term [[$load getInst] getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [list [$term getNet] $driver] }
        }
    }
}
close $handle

# Write the supply straps on those layers
set handle [open $out/straps.tsv w]
puts $handle "net\tlayer\tx0\ty0\tx1\ty1"
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} continue
            puts $handle "[$net getName]\t$layer\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
        }
    }
}
close $handle

# Write every instance, and whether it drives a macro pin
set handle [open $out/cells.tsv w]
puts $handle "name\tmaster\tx0\ty0\tx1\ty1\tdrives_macro"
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set drives 0
    if {![[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} { set drives 1; break }
            }
        }
    }
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$drives"
    incr cells
}
close $handle
puts "demand dump: $cells instances"
puts "demand dump: dbu [$tech getDbUnitsPerMicron]"
