# Switch tile synthesis
lassign $argv out_dir platform_dir threads sdc
set sources [lrange $argv 4 end]
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner in three flavours, and the macro's typical view last because the first file sets the units
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# Read the kit's LEF for wire estimates
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_32x46.lef

# Bar DFFHQx4, which has no scan twin, so every flop maps to DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Weigh leakage so that SLVT stays under a third of the cells
set_layout_estimate -figures {leak_price 0.12}

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Keep registers as written, for the sign-off register check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top switch_tile -include [file dirname [lindex $sources 0]] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/switch_tile.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt

# Count cells by flavour and by kind
set handle [open $out_dir/switch_tile.v]
set counts [dict create R 0 L 0 SL 0]
set kinds {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> kind flavour]} {
        dict incr counts $flavour
        regsub {x[0-9p]+f?$} $kind "" family
        dict incr kinds $family
    }
}
close $handle
set total 0
foreach count [dict values $counts] { incr total $count }
set report [open $out_dir/mix.rpt w]
foreach {flavour name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-5s %7d %5.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max(1, $total)}]]
}
puts $report [format "%-5s %7d" cells $total]
foreach family [lsort [dict keys $kinds]] {
    puts $report [format "  %-12s %7d" $family [dict get $kinds $family]]
}
close $report
puts [read [set handle [open $out_dir/mix.rpt]]][close $handle]

set slvt_share [expr {double([dict get $counts SL]) / max(1, $total)}]
if {$slvt_share >= 0.35} {
    puts stderr [format "synthesis: SLVT share %.1f%% is over the 35%% limit" [expr {100 * $slvt_share}]]
    exit 1
}
