# Macro keep-outs and port strip rows
global dbu
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $geometry halo]
set macro_width [dict get $geometry macro_width]

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Block each macro column over its full height, halo included, so the gaps between macros stay empty
foreach x [dict get $geometry columns] {
    set x0 [expr {max($core_x0, $x - $halo)}]
    set x1 [expr {min($core_x1, $x + $macro_width + $halo)}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $core_y0] [to_dbu $x1] [to_dbu $core_y1]
}
puts "blockages: [llength [dict get $geometry columns]] macro columns kept out"

# Find the registers within two cells of a port
proc port_registers {block names} {
    set found {}
    set nets {}
    foreach name $names {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[llength [$master getMTerms]] <= 4} {
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
                            lappend next $other_net
                        }
                    }
                }
            }
        }
        set nets $next
    }
    dict values $found
}

# Hold each port's registers in its own row of the port strip
set strip [dict get $geometry strip]
set row_span [dict get $geometry row_span]
for {set port 0} {$port < [dict get $geometry port_count]} {incr port} {
    set names [lmap term [$block getBTerms] {
        set name [$term getName]
        if {![regexp "^(flit|credit)_(in|out)_${port}\\\[" $name]} continue
        set name
    }]
    set registers [port_registers $block $names]
    set y0 [expr {$core_y0 + $port * $row_span}]
    set region [odb::dbRegion_create $block "port_strip_$port"]
    odb::dbBox_create $region [to_dbu $core_x0] [to_dbu $y0] [to_dbu [expr {$core_x0 + $strip}]] [to_dbu [expr {$y0 + $row_span}]]
    set group [odb::dbGroup_create $region "port_strip_$port"]
    foreach inst $registers { $group addInst $inst }
    puts "blockages: port $port row holds [llength $registers] registers"
}
