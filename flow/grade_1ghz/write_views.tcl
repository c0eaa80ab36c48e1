# Hand-off views of the routed 1 GHz grade
set platform $::env(PLATFORM_DIR)
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
set name switch_tile

# Read one corner's libraries, the macro's typical view last
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set suffix [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*]
    }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(STAGE_ODB)

# Write the abstract for placement and routing at the chip
if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    puts "views: wrote $out/$name.lef"
    exit
}

# Read the mode's constraints. A timing view is written without the driving cells, which it must not
# count into its arcs.
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
set source [open [file join [file dirname [info script]] .. .. constraints grade_1ghz $mode.sdc]]
set text [read $source]
close $source
set stripped [file join $out $mode.no_drivers.sdc]
set handle [open $stripped w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} { puts $handle $line }
}
close $handle
read_sdc [expr {$kind eq "liberty" ? $stripped : [file join [file dirname [info script]] .. .. constraints grade_1ghz $mode.sdc]}]
source $platform/setRC.tcl
read_spef $::env(STAGE_SPEF)

# Write the timing view of this corner, or the constraints with every figure resolved
if {$kind eq "liberty"} {
    write_timing_model -library_name ${name}_1ghz_$corner $out/${name}_$corner.lib
    puts "views: wrote $out/${name}_$corner.lib"
} else {
    write_sdc -no_timestamp $out/${name}_$mode.sdc
    puts "views: wrote $out/${name}_$mode.sdc"
}
