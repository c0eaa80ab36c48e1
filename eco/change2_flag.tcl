# Stepping B change 2: sticky down-phase miss flag in ERROR_FLAGS bit 16
set change2_gates [llength $spare::gates]
set block [ord::get_db_block]

# Find the response data register of bit 16
set response {}
foreach inst [$block getInsts] {
    if {[string first {u_agent.response_data\[16\]} [$inst getName]] == 0} { lappend response $inst }
}
if {[llength $response] != 1} { error "change 2: [llength $response] registers for response_data\[16\]" }
set response [lindex $response 0]
lassign [spare::centre $response] agent_x agent_y

# Form the miss of each port: a down-phase head that neither MGMT_ID nor a down range takes.
# Each term is formed beside the drivers of its taps, which sit at the port's route compare,
# because the taps are kept from repair and carry no buffers.
proc driver_centre {role} {
    spare::centre [[spare::driver [lindex [spare::roots $role] 0 0]] getInst]
}

proc port_miss_terms {port} {
    lassign [driver_centre write_head_$port] hx hy
    lassign [driver_centre down_$port] vx vy
    set x [expr {($hx + $vx) / 2}]
    set y [expr {($hy + $vy) / 2}]

    # Head on a down-phase VC field, before the input error check
    set head [spare::andp [list "write_head_$port true" "down_$port true"] eco_b_down_head_$port $x $y]

    # Target neither the tile nor a down range
    lassign [driver_centre mgmt_hit_$port] mx my
    lassign [driver_centre any_range_$port] rx ry
    set none [spare::andp [list "mgmt_hit_$port inverted" "any_range_$port inverted"] eco_b_no_target_$port \
        [expr {($mx + $rx) / 2}] [expr {($my + $ry) / 2}]]
    return [list $head $none $x $y]
}

# Join ports in pairs, each pair into an active-low miss, between the two ports
set pair_misses {}
set xs {}
set ys {}
for {set port 0} {$port < 8} {incr port 2} {
    lassign [port_miss_terms $port] head_a none_a xa ya
    lassign [port_miss_terms [expr {$port + 1}]] head_b none_b xb yb
    set x [expr {($xa + $xb) / 2}]
    set y [expr {($ya + $yb) / 2}]
    lappend xs $x
    lappend ys $y
    lappend pair_misses [spare::use aoi $x $y eco_b_no_miss_$port [list A1 $head_a A2 $none_a B1 $head_b B2 $none_b] Y]
}

# Keep the flag in the spare flop nearest the middle of the ports, because the miss must reach it in one
# cycle from the route compare of any port, while the clear and the read have a whole cycle from registers.
set flag_x [expr {[tcl::mathop::+ {*}$xs] / 4}]
set flag_y [expr {[tcl::mathop::+ {*}$ys] / 4}]
set flag [spare::take flop $flag_x $flag_y]
lassign [spare::centre $flag] flag_x flag_y
set flag_state [[$flag findITerm QN] getNet]
if {$flag_state eq "NULL"} { error "change 2: [$flag getName] has no QN net" }
puts "change 2: flag register [$flag getName], state net [$flag_state getName] (inverted)"

# Form next = reset_n & (miss of ports 0 to 3 | ~(no miss of ports 4 to 7 & (~flag | clear))), where clear
# is a write of 1 to bit 16. A miss then passes two or three gates after its pair.
set low_ports [spare::use nand $flag_x $flag_y eco_b_miss_low [list A [lindex $pair_misses 0] B [lindex $pair_misses 1]] Y]
set high_quiet [spare::use mux $flag_x $flag_y eco_b_quiet_high [list A1 [lindex $pair_misses 2] A2 [lindex $pair_misses 3]] Y]
set drop_flag [spare::use mux $flag_x $flag_y eco_b_drop_flag [list A1 $flag_state A2 $flag_state \
    B1 [spare::signal clear_flags true $flag_x $flag_y] B2 [spare::signal write_data16 true $flag_x $flag_y]] Y]
set hold_or_high [spare::use nand $flag_x $flag_y eco_b_hold_or_high [list A $high_quiet B $drop_flag] Y]
set reset_n [spare::reset_net $flag_x $flag_y]
set next [spare::use mux $flag_x $flag_y eco_b_miss_next [list A1 $reset_n A2 $low_ports B1 $reset_n B2 $hold_or_high] Y]
set data_pin [$flag findITerm D]
set kept [$flag isDoNotTouch]
$flag setDoNotTouch 0
spare::touch [$data_pin getNet]
[$data_pin getNet] setDoNotTouch 0
$data_pin disconnect
$data_pin connect $next
$flag setDoNotTouch $kept
spare::touch $next

# Read the flag into response bit 16: data | (is_read & select & flag)
set select_flag [spare::use nor $agent_x $agent_y eco_b_read_miss \
    [list A $flag_state B [spare::signal select_flags inverted $agent_x $agent_y]] Y]
set response_pin [$response findITerm D]
set old_data [$response_pin getNet]
set new_data [spare::use mux $agent_x $agent_y eco_b_response_16 \
    [list A1 $select_flag A2 [spare::signal is_read true $agent_x $agent_y] B1 $old_data B2 $old_data] Y]
$response_pin disconnect
$response_pin connect $new_data
spare::touch $old_data

# The flop keeps its spare name, so that no cell is removed or added; equivalence pairs it
# with the flag register by its next state
set change2_flop [list [$flag getName] [[$flag getMaster] getName] u_agent.miss_flag]

# Count the gates of the change
set change2_count [expr {[llength $spare::gates] - $change2_gates}]
puts "change 2: $change2_count spare gates and the flop [$flag getName]"
if {$change2_count > 30} { error "change 2 takes $change2_count gates, more than 30" }
