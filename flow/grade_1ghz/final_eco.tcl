# Final report hook of the 1 GHz grade: top layer resistance, then the loop reserve change

source [file join [file dirname [info script]] .. final_rc.tcl]

# Loop reserve change on the routed layout. The registers that a grant loads should keep 40 ps of setup
# slack at sign-off for a later metal-only change. Where one falls short once routed, the cells of its
# worst path that drive one load are given the SLVT flavour, the one nearest the register first, until it
# has 5 ps more than that. A cell of another flavour has the same footprint and pins, so no wire moves.
# Hold is kept: a change that leaves less than the flow's hold margin on a path through the cell is undone.
set loop_aim_ps 40.0
set loop_margin_ps 5.0
# The hold margin that the flow repairs to (HOLD_SLACK_MARGIN of the grade's settings)
set hold_keep_ps 10.0

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set loop_spef $::env(OBJECTS_DIR)/loop_reserve_change.spef
write_spef $loop_spef
read_spef $loop_spef

# The registers, timed with sign-off's uncertainty, and from registers only as the loop reserve check does
source [file join [file dirname [info script]] loop_reserve.sdc]
set loop_clock_pins [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
unset_clock_uncertainty -setup $loop_clock_pins
set loop_data_pins [get_pins -of_objects $loop_registers -filter "direction == input && !is_clock"]
set loop_sources [all_registers -clock_pins]

set loop_block [ord::get_db_block]
set loop_target [expr {$loop_aim_ps + $loop_margin_ps}]
set loop_ends [find_timing_paths -from $loop_sources -to $loop_data_pins -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$loop_target - 0.001}] -sort_by_slack]
set loop_report [open $::env(REPORTS_DIR)/loop_reserve_change.txt w]
puts $loop_report [format "endpoints under %.1f ps: %d" $loop_target [llength $loop_ends]]
puts "loop reserve change: [llength $loop_ends] endpoints under [format %.1f $loop_target] ps"
foreach loop_end $loop_ends {
    set end_pin [get_property $loop_end endpoint]
    set end_name [get_full_name $end_pin]
    set tried {}
    while 1 {
        set path [lindex [find_timing_paths -from $loop_sources -to $end_pin -path_delay max -group_path_count 1] 0]
        set slack [get_property $path slack]
        if {$slack >= $loop_target} { break }
        # The cell nearest the register that drives one load, is neither a register nor a macro, and is not yet SLVT
        set choice ""
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} { continue }
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[lsearch -exact $tried $cell_name] >= 0} { continue }
            if {[get_property $cell is_sequential] || [get_property $cell is_macro]} { continue }
            if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} { continue }
            set inst [$loop_block findInst $cell_name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} { continue }
            set choice [list $cell_name $inst $master ${base}_ASAP7_75t_SL]
            break
        }
        if {$choice eq ""} {
            puts $loop_report [format "%s: %.1f ps, no cell left to change" $end_name $slack]
            break
        }
        lassign $choice cell_name inst old new
        lappend tried $cell_name
        $inst swapMaster [[ord::get_db] findMaster $new]
        set hold [find_timing_paths -through [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] \
            -path_delay min -group_path_count 1]
        if {[llength $hold] && [get_property [lindex $hold 0] slack] < $hold_keep_ps} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            puts $loop_report [format "%s: %.1f ps, %s kept as %s for hold" $end_name $slack $cell_name $old]
            continue
        }
        puts $loop_report [format "%s: %.1f ps, %s %s -> %s" $end_name $slack $cell_name $old $new]
        puts "loop reserve change: $end_name at [format %.1f $slack] ps, $cell_name $old -> $new"
    }
}
set loop_worst [find_timing_paths -from $loop_sources -to $loop_data_pins -path_delay max -group_path_count 1]
puts $loop_report [format "worst after the change: %.1f ps" [get_property [lindex $loop_worst 0] slack]]
close $loop_report

# Give the layout's reserve back for the rest of the report
source [file join [file dirname [info script]] loop_reserve.sdc]
