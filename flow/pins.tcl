# Switch tile pins
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

# Read a layer's track origin and step across its direction
proc track_pattern {block tech layer_name axis} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set dbu [$tech getDbUnitsPerMicron]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]
}

proc on_track {value pattern} {
    lassign $pattern origin step
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# West edge order a port: flit in, credit out, flit out, credit in
proc west_order {port} {
    set names {}
    foreach {bus width} {flit_in 138 credit_out 5 flit_out 138 credit_in 5} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "${bus}_${port}\[$bit\]"
        }
    }
    return $names
}

set west_layers {M4 M6}
set patterns [lmap layer $west_layers { track_pattern $block $tech $layer y }]
set pin_pitch [dict get $geometry pin_pitch]
set row_span [dict get $geometry row_span]
set pins_per_port [dict get $geometry pins_per_port]

# Place each port's pins centred on its row, alternating M4 and M6
set placed 0
for {set port 0} {$port < [dict get $geometry port_count]} {incr port} {
    set names [west_order $port]
    if {[llength $names] != $pins_per_port} {
        error "pins: port $port has [llength $names] pins, expected $pins_per_port"
    }
    set centre [expr {$core_y0 + ($port + 0.5) * $row_span}]
    set start [expr {$centre - ($pins_per_port - 1) * $pin_pitch / 2.0}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set parity [expr {$index % 2}]
        set layer [lindex $west_layers $parity]
        set y [on_track [expr {$start + $index * $pin_pitch}] [lindex $patterns $parity]]
        place_pin -pin_name $name -layer $layer -location [list $die_x0 $y] -force_to_die_boundary
        incr index
        incr placed
    }
}
puts "pins: placed $placed west pins"

# Place the clock under channel 0, and reset and scan enable at the middle of the south edge
set south_pattern [track_pattern $block $tech M5 x]
set columns [dict get $geometry columns]
set clock_x [expr {[lindex $columns 0] - [lindex [dict get $geometry channels] 0] / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list [on_track $clock_x $south_pattern] $die_y0] -force_to_die_boundary
set middle [expr {($core_x0 + $core_x1) / 2.0}]
place_pin -pin_name rst_n -layer M5 -location [list [on_track [expr {$middle - 1.0}] $south_pattern] $die_y0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [on_track [expr {$middle + 1.0}] $south_pattern] $die_y0] -force_to_die_boundary

# Place the scan pins in chain order west to east, as the chains are stitched in strips
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in\[*\]}]]
set slot [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $slot}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [on_track [expr {$x - 0.5}] $south_pattern] $die_y0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [on_track [expr {$x + 0.5}] $south_pattern] $die_y0] -force_to_die_boundary
}
puts "pins: placed [expr {3 + 2 * $chains}] south pins for $chains chains"

# Refuse any port left unplaced
set loose {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$term getName] }
}
if {[llength $loose]} {
    error "pins: [llength $loose] ports left unplaced, such as [lrange $loose 0 4]"
}
