# Compact derivative outline

namespace eval outline {
    # The released die height and west edge stay, so the tile abuts the same port strip.
    # The depth comes from the die area goal of the derivative's limits.
    variable die_height 174.960
    variable die_area_goal 16286.0

    # Standard cell area in um2 after the scan swap at the floorplan of stepping C's RTL,
    # which sets the starting utilization
    variable cell_area 5962.0

    variable port_count 8
    variable pins_per_port 286
    variable pin_pitch 0.064
    variable site_width 0.054
    variable row_height 0.27
    variable margin_west 3.024
    variable margin 2.16
    variable halo 1.08

    # Row pieces between keep-outs are shorter than the released 14 um, and still take a tap at each end
    variable least_row 10.0

    # Released port strip width
    variable strip 11.448

    # Clear widths between keep-outs from the wires that stepping A's global route measured at the worst
    # port row, against the highest track use that it left without overflow (channels 0 and 1)
    variable channel0_clear 13.39
    variable channel1_clear 11.34

    # Channel 2 and control share the rest by their measured cell area a port row
    variable channel2_cells 184.4
    variable control_cells 237.7

    variable macro_master fakeregfile_32x46
    variable platform ""

    proc lef_size {file macro} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set start [string first "MACRO $macro\n" $text]
        if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
            error "no SIZE of $macro in $file"
        }
        list $width $height
    }

    proc down {value step} { expr {floor($value / $step + 1e-9) * $step} }
    proc near {value step} { expr {round($value / $step) * $step} }

    proc compute {platform} {
        variable die_height; variable die_area_goal; variable cell_area; variable port_count
        variable pins_per_port; variable pin_pitch; variable site_width; variable margin_west
        variable margin; variable halo; variable least_row; variable strip; variable channel0_clear
        variable channel1_clear; variable channel2_cells; variable control_cells; variable macro_master
        variable geometry

        lassign [lef_size $platform/lef/$macro_master.lef $macro_master] macro_width macro_height
        set macro_area [expr {3 * $port_count * $macro_width * $macro_height}]

        # Take the deepest core on the 4-site grid that keeps the die within the goal
        set height [expr {$die_height - 2 * $margin}]
        set depth_goal [expr {$die_area_goal / $die_height}]
        set width [down [expr {$depth_goal - $margin_west - $margin}] [expr {4 * $site_width}]]
        set row_span [expr {$height / $port_count}]

        # Channels measured macro edge to macro edge, keep-outs included
        set channel0 [near [expr {$channel0_clear + $halo}] $site_width]
        set channel1 [near [expr {$channel1_clear + 2 * $halo}] $site_width]
        set rest [expr {$width - $strip - 3 * $macro_width - $channel0 - $channel1}]
        set clear [expr {$rest - 3 * $halo}]
        set channel2 [near [expr {$clear * $channel2_cells / ($channel2_cells + $control_cells) + 2 * $halo}] $site_width]
        set control [expr {$rest - $channel2}]
        foreach clear_width [list [expr {$channel1 - 2 * $halo}] [expr {$channel2 - 2 * $halo}] [expr {$control - $halo}]] {
            if {$clear_width < $least_row} {
                error "outline: a row piece of $clear_width um is below $least_row"
            }
        }

        set core_x0 $margin_west
        set core_y0 $margin
        set core_x1 [expr {$core_x0 + $width}]
        set core_y1 [expr {$core_y0 + $height}]

        # Place the macro columns west to east
        set columns {}
        set x [expr {$core_x0 + $strip + $channel0}]
        foreach channel [list $channel1 $channel2 0] {
            lappend columns [near $x $site_width]
            set x [expr {$x + $macro_width + $channel}]
        }

        # Set port 0 flush south and port 7 flush north, the rest evenly between, as released
        set bottom $core_y0
        set top [expr {$core_y1 - $macro_height}]
        set rows {}
        for {set port 0} {$port < $port_count} {incr port} {
            lappend rows [near [expr {$bottom + $port * ($top - $bottom) / ($port_count - 1)}] 0.048]
        }

        set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
        set geometry [dict create \
            die [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
            core [list $core_x0 $core_y0 $core_x1 $core_y1] \
            width $width height $height row_span $row_span \
            strip $strip channels [list $channel0 $channel1 $channel2] control $control \
            columns $columns macro_rows $rows \
            macro_width $macro_width macro_height $macro_height macro_area $macro_area \
            halo $halo least_row $least_row pin_pitch $pin_pitch \
            port_count $port_count pins_per_port $pins_per_port \
            cell_area $cell_area utilization $utilization die_area_goal $die_area_goal]
        return $geometry
    }

    proc fmt {values} { join [lmap value $values { format %.3f $value }] " " }
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv platform what
    set geometry [outline::compute $platform]
    switch -- $what {
        die { puts [outline::fmt [dict get $geometry die]] }
        core { puts [outline::fmt [dict get $geometry core]] }
        default { dict for {key value} $geometry { puts "$key $value" } }
    }
}
