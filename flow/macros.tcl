# Buffer macro placement
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]

# Read port and slice from the instance name, escaped or flattened
set name_pattern {g_port\\?[\[_](\d+)\\?[\]_]?.*g_slice\\?[\[_](\d+)}

set found 0
set seen {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $outline::macro_master} continue
    set name [$inst getName]
    if {![regexp $name_pattern $name -> port slice]} {
        error "macros: cannot read port and slice from $name"
    }
    if {[dict exists $seen $port,$slice]} {
        error "macros: $name and [dict get $seen $port,$slice] both hold port $port slice $slice"
    }
    dict set seen $port,$slice $name

    # Place by slice in a column and by port in a row, in R0 with the pins facing west
    set x [lindex [dict get $geometry columns] $slice]
    set y [lindex [dict get $geometry macro_rows] $port]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr found
}

set expected [expr {3 * [dict get $geometry port_count]}]
if {$found != $expected} {
    error "macros: placed $found of $expected"
}
puts "macros: placed $found in three columns"
