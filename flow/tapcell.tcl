# Rows and taps
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [dict get $geometry halo]
set macro_width [dict get $geometry macro_width]

# Remove rows across each macro column and its keep-out, so no row is left in the gaps between macros
foreach column [dict get $geometry columns] {
    set cut0 [expr {round(($column - $halo) * $dbu)}]
    set cut1 [expr {round(($column + $macro_width + $halo) * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $cut0 || [$box xMin] >= $cut1} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west [expr {($cut0 - $x0) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block "${name}_w" $site $x0 $y $orient HORIZONTAL $west $step
        }
        set east_x [expr {$x0 + (($cut1 - $x0 + $step - 1) / $step) * $step}]
        set east [expr {($x1 - $east_x) / $step}]
        if {$east > 0} {
            odb::dbRow_create $block "${name}_e" $site $east_x $y $orient HORIZONTAL $east $step
        }
    }
}

# Drop row pieces too short for a tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width [dict get $geometry least_row]
