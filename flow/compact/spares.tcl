# Spare cell clusters
global db dbu rows taken site_width
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $geometry halo]
set macro_width [dict get $geometry macro_width]
set site_width $outline::site_width

# List the cluster cells. The kit has no MUX2, so an AO22 with its own inverter stands in.
# Spare gates are SLVT, because a respin's gates land on paths that were closed without them.
set cluster_masters {
    inverter INVx1_ASAP7_75t_SL
    nand NAND2x1_ASAP7_75t_SL
    nor NOR2x1_ASAP7_75t_SL
    aoi AOI22x1_ASAP7_75t_SL
    mux AO22x1_ASAP7_75t_SL
    mux_inverter INVx1_ASAP7_75t_SL
    flop SDFHx1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
}

# Add twice the drive in the control region, where a respin gate in the allocation loop
# may have to drive an arbiter's six request loads.
set fast_masters {
    fast_inverter INVx2_ASAP7_75t_SL
    fast_nand NAND2x2_ASAP7_75t_SL
    fast_nor NOR2x2_ASAP7_75t_SL
    fast_mux AO22x2_ASAP7_75t_SL
}
# Aim at 2.6% of the cell area before repair, which repair of the denser placement grows by about a quarter, so that
# the spares end near 2.1% of the routed cell area
set share 0.026
set largest_pitch 24.0

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure the standard cell area, taps and macros left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
proc masters_size {masters} {
    global db
    set area 0.0
    set width 0
    foreach {role name} $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        set area [expr {$area + [master_area $master]}]
        incr width [$master getWidth]
    }
    list $area $width
}
lassign [masters_size $cluster_masters] cluster_area cluster_width
lassign [masters_size $fast_masters] fast_area fast_width

# Find the free spans between the macro columns
set free_x {}
set x $core_x0
foreach column [dict get $geometry columns] {
    lappend free_x [list $x [expr {$column - $halo}]]
    set x [expr {$column + $macro_width + $halo}]
}
lappend free_x [list $x $core_x1]

# Lay points on a grid in each free span, more in the control region's middle rows for the allocators.
# Each point is x, y and whether it lies in the control region.
proc grid_points {free_x pitch} {
    upvar geometry geometry core_y0 core_y0 core_y1 core_y1
    set points {}
    set rows_y [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
    set step_y [expr {($core_y1 - $core_y0) / $rows_y}]
    set row_span [dict get $geometry row_span]
    set middle0 [expr {$core_y0 + 3 * $row_span}]
    set middle1 [expr {$core_y0 + 5 * $row_span}]
    set last [expr {[llength $free_x] - 1}]
    set index 0
    foreach span $free_x {
        lassign $span x0 x1
        set count_x [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
        set step_x [expr {($x1 - $x0) / $count_x}]
        set control [expr {$index == $last}]
        for {set i 0} {$i < $count_x} {incr i} {
            for {set j 0} {$j < $rows_y} {incr j} {
                lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$core_y0 + ($j + 0.5) * $step_y}] $control]
            }
            if {!$control} continue
            for {set j 1} {$j < $rows_y} {incr j} {
                set y [expr {$core_y0 + $j * $step_y}]
                if {$y >= $middle0 && $y <= $middle1} {
                    lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] $y 1]
                }
            }
        }
        incr index
    }
    return $points
}

# Widen the pitch from the least until the clusters come to the area share, never past 24 um
proc spare_area {points} {
    upvar cluster_area cluster_area fast_area fast_area
    set area 0.0
    foreach point $points {
        set area [expr {$area + $cluster_area + ([lindex $point 2] ? $fast_area : 0.0)}]
    }
    return $area
}
set wanted [expr {$share * $cell_area}]
set pitch 4.0
set points [grid_points $free_x $pitch]
while {[spare_area $points] > $wanted && $pitch + 0.25 <= $largest_pitch} {
    set pitch [expr {$pitch + 0.25}]
    set points [grid_points $free_x $pitch]
}
puts [format "spares: cell area %.0f um2, cluster %.3f um2 (%.3f more in the control region), pitch %.2f um, %d points" \
    $cell_area $cluster_area $fast_area $pitch [llength $points]]

# Collect the rows and what already stands in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free run of sites near a point, nearest row first
proc find_spot {x y width} {
    global rows taken dbu site_width
    set site [expr {round($site_width * $dbu)}]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set near [lsort -integer -index 0 [lmap row $rows { list [expr {abs([lindex $row 0] - $y)}] {*}$row }]]
    foreach candidate [lrange $near 0 40] {
        lassign $candidate distance row_y row_x0 row_x1 orient
        if {$x < $row_x0 || $x > $row_x1} continue
        set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24} {
            set left [expr {$start + $shift * $site}]
            set right [expr {$left + $width}]
            if {$left < $row_x0 || $right > $row_x1} continue
            set clear 1
            if {[dict exists $taken $row_y]} {
                foreach span [dict get $taken $row_y] {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0; break }
                }
            }
            if {$clear} { return [list $left $row_y $orient] }
        }
    }
    return {}
}

set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Build, tie and fix each cluster
set built 0
set built_area 0.0
foreach point $points {
    lassign $point x y control
    set masters $cluster_masters
    set width $cluster_width
    if {$control} {
        lappend masters {*}$fast_masters
        incr width $fast_width
    }
    set spot [find_spot $x $y $width]
    if {![llength $spot]} {
        puts "spares: no room near [format {%.1f %.1f} $x $y]"
        continue
    }
    lassign $spot left row_y orient
    set prefix "spare_${built}"
    set low [odb::dbNet_create $block "${prefix}_low"]
    foreach {role name} $masters {
        set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_$role"]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        set left [expr {$left + [[$inst getMaster] getWidth]}]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$role eq "tie"} {
                $term connect $low
            } elseif {$role eq "flop" && $pin eq "CLK"} {
                $term connect $clock_net
            } elseif {$role eq "flop" && $pin eq "SE"} {
                $term connect $scan_enable
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $term connect $low
            }
        }
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
    }
    dict lappend taken $row_y [list [lindex $spot 0] $left]
    set built_area [expr {$built_area + $cluster_area + ($control ? $fast_area : 0.0)}]
    incr built
}
global_connect
puts [format "spares: %d clusters, %.1f um2, %.2f%% of cell area" $built $built_area [expr {100.0 * $built_area / $cell_area}]]
