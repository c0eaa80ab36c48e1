# Switch tile outline

namespace eval outline {
    # Standard cell area in um2 without macros, as the scan swap reports it
    # at the floorplan of the synthesized RTL. Fixing this figure at RTL
    # freeze freezes the outline.
    variable cell_area 5903.0

    variable utilization 0.47
    variable aspect 1.6
    variable port_count 8
    variable pins_per_port 286

    # One M6 pitch a west pin, so pins on each layer stand two tracks apart
    variable pin_pitch 0.064
    variable pin_end_space 2.0

    variable site_width 0.054
    variable row_height 0.27
    # Core corners on the 2.16 um grid, common to rows and M4 tracks, so the end macros sit flush
    variable margin_west 3.024
    variable margin 2.16

    # Macro keep-out, and the least row piece that still gets a tap
    variable halo 1.08
    variable least_row 14.0

    # Port strip contents a port: registers, port buffers, two hold buffers an input
    variable strip_density 0.60
    variable strip_cells {SDFHx1_ASAP7_75t_R 286 BUFx2_ASAP7_75t_R 286 BUFx2_ASAP7_75t_R 286}

    # Shares of the remaining depth: channel 0, channel 1, channel 2, control
    variable shares {0.25 0.20 0.20 0.35}

    variable macro_master fakeregfile_32x46
    variable cell_lef lef/asap7sc7p5t_28_R_1x_220121a.lef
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

    proc up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
    proc near {value step} { expr {round($value / $step) * $step} }

    proc compute {platform} {
        variable cell_area; variable utilization; variable aspect; variable port_count
        variable pins_per_port; variable pin_pitch; variable pin_end_space; variable site_width
        variable row_height; variable margin_west; variable margin; variable halo; variable least_row
        variable strip_density; variable strip_cells; variable shares; variable macro_master
        variable cell_lef
        variable geometry

        lassign [lef_size $platform/lef/$macro_master.lef $macro_master] macro_width macro_height
        set macro_area [expr {3 * $port_count * $macro_width * $macro_height}]

        # Size the core from area and aspect, tall enough for the west pins
        set area [expr {($cell_area + $macro_area) / $utilization}]
        set width [expr {sqrt($area / $aspect)}]
        set height [expr {$aspect * $width}]
        set pin_span [expr {$port_count * $pins_per_port * $pin_pitch}]
        set height [expr {max($height, $pin_span + 2 * $pin_end_space)}]
        set height [up $height 2.16]
        set width [up [expr {$area / $height}] [expr {4 * $site_width}]]
        set row_span [expr {$height / $port_count}]

        # Size the port strip from its contents
        set content 0.0
        foreach {master count} $strip_cells {
            lassign [lef_size $platform/$cell_lef $master] cell_width cell_height
            set content [expr {$content + $count * $cell_width * $cell_height}]
        }
        set strip [up [expr {$content / ($strip_density * $row_span)}] [expr {4 * $site_width}]]

        # Split the rest between channels and control, with rows between columns long enough for taps
        set remaining [expr {$width - $strip - 3 * $macro_width}]
        # Half a micron over the least row covers the end caps and snapping to sites
        set least_channel [up [expr {$least_row + 2 * $halo + 0.5}] $site_width]
        lassign $shares share0 share1 share2 share3
        set channel1 [expr {max($least_channel, $share1 * $remaining)}]
        set channel2 [expr {max($least_channel, $share2 * $remaining)}]
        set rest [expr {$remaining - $channel1 - $channel2}]
        set channel0 [expr {$rest * $share0 / ($share0 + $share3)}]
        foreach name {channel0 channel1 channel2} {
            set $name [near [set $name] $site_width]
        }
        set control [expr {$remaining - $channel0 - $channel1 - $channel2}]
        if {$control < $least_channel || $channel0 + $strip < $least_channel} {
            error "outline: depth $width too small for the columns"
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

        # Set port 0 flush south and port 7 flush north, the rest evenly between
        set bottom $core_y0
        set top [expr {$core_y1 - $macro_height}]
        set rows {}
        for {set port 0} {$port < $port_count} {incr port} {
            lappend rows [near [expr {$bottom + $port * ($top - $bottom) / ($port_count - 1)}] 0.048]
        }

        set geometry [dict create \
            die [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
            core [list $core_x0 $core_y0 $core_x1 $core_y1] \
            width $width height $height row_span $row_span \
            strip $strip channels [list $channel0 $channel1 $channel2] control $control \
            columns $columns macro_rows $rows \
            macro_width $macro_width macro_height $macro_height macro_area $macro_area \
            halo $halo least_row $least_row pin_pitch $pin_pitch \
            port_count $port_count pins_per_port $pins_per_port \
            cell_area $cell_area utilization $utilization]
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
