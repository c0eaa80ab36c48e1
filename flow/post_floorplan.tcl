# After the floorplan
source [file join [file dirname [info script]] scan_swap.tcl]

# Put the respin reserve on the new flops, which took the place of those that the constraints named
read_sdc [file join [file dirname [info script]] loop_reserve.sdc]

# Keep the nets that stepping B taps, so that its scripts find them by name.
# Repair would otherwise merge an inverter pair or a buffer into a tap and drop its name.
set block [ord::get_db_block]
set handle [open [file join [file dirname [info script]] .. eco stepping_b_taps.txt]]
set kept 0
while {[gets $handle line] >= 0} {
    lassign [string trim $line] role kind name
    if {$kind ne "net"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "respin taps: no net $name" }
    $net setDoNotTouch 1
    incr kept
}
close $handle
puts "respin taps: $kept nets kept"
