# Stepping B change 2: sticky down-phase miss flag in ERROR_FLAGS bit 16
set change2_gates [llength $spare::gates]
set block [ord::get_db_block]

# Find the response data register of bit 16, and the spare flop nearest it
set response {}
foreach inst [$block getInsts] {
    if {[string first {u_agent.response_data\[16\]} [$inst getName]] == 0} { lappend response $inst }
}
if {[llength $response] != 1} { error "change 2: [llength $response] registers for response_data\[16\]" }
set response [lindex $response 0]
lassign [spare::centre $response] agent_x agent_y
set flag [spare::take flop $agent_x $agent_y]
set flag_state [[$flag findITerm QN] getNet]
if {$flag_state eq "NULL"} { error "change 2: [$flag getName] has no QN net" }
puts "change 2: flag register [$flag getName], state net [$flag_state getName] (inverted)"

# Form the miss of each port: an accepted down-phase head that neither MGMT_ID nor a down range takes
proc port_miss_terms {port} {
    set head_net [lindex [spare::roots accept_head_$port] 0 0]
    lassign [spare::net_centre $head_net] x y

    # Head accepted on a down-phase VC
    if {[spare::available accept_head_$port true $x $y] && [spare::available down_$port true $x $y]} {
        set head [spare::use mux $x $y eco_b_down_head_$port \
            [list A1 [spare::source accept_head_$port true $x $y] A2 [spare::source down_$port true $x $y]] Y]
    } else {
        set head [spare::use nor $x $y eco_b_down_head_$port \
            [list A [spare::signal accept_head_$port inverted $x $y] B [spare::signal down_$port inverted $x $y]] Y]
    }

    # Target neither the tile nor a down range
    global eco_nets
    if {[info exists eco_nets(no_target_$port)] && [spare::available no_target_$port true $x $y]} {
        set none [spare::source no_target_$port true $x $y]
    } else {
        set range_role [expr {[info exists eco_nets(any_range_$port)] ? "any_range_$port" : "route_down_$port"}]
        set none [spare::use nor $x $y eco_b_no_target_$port \
            [list A [spare::signal mgmt_hit_$port true $x $y] B [spare::signal $range_role true $x $y]] Y]
    }
    return [list $head $none $x $y]
}

# Join ports in pairs, each pair into an active-low miss
set pair_misses {}
for {set port 0} {$port < 8} {incr port 2} {
    lassign [port_miss_terms $port] head_a none_a xa ya
    lassign [port_miss_terms [expr {$port + 1}]] head_b none_b xb yb
    set x [expr {($xa + $xb) / 2}]
    set y [expr {($ya + $yb) / 2}]
    lappend pair_misses [spare::use aoi $x $y eco_b_no_miss_$port [list A1 $head_a A2 $none_a B1 $head_b B2 $none_b] Y]
}

# Join the four pairs near the flag: no miss = NOR(NAND(0, 1), NAND(2, 3))
set low_ports [spare::use nand $agent_x $agent_y eco_b_miss_low [list A [lindex $pair_misses 0] B [lindex $pair_misses 1]] Y]
set high_ports [spare::use nand $agent_x $agent_y eco_b_miss_high [list A [lindex $pair_misses 2] B [lindex $pair_misses 3]] Y]
set no_miss [spare::use nor $agent_x $agent_y eco_b_no_miss [list A $low_ports B $high_ports] Y]

# Clear on a write of 1 to bit 16
set clear [spare::use mux $agent_x $agent_y eco_b_clear_miss \
    [list A1 [spare::signal clear_flags true $agent_x $agent_y] A2 [spare::signal write_data16 true $agent_x $agent_y]] Y]

# Hold the flag unless cleared, set it on a miss, reset it: next = reset_n & ~(no_miss & (~flag | clear))
set drop_flag [spare::use mux $agent_x $agent_y eco_b_keep_clear [list A1 $no_miss A2 $flag_state B1 $no_miss B2 $clear] Y]
set keep [spare::use inverter $agent_x $agent_y eco_b_keep_flag [list A $drop_flag] Y]
set next [spare::use mux $agent_x $agent_y eco_b_miss_next [list A1 $keep A2 [spare::reset_net $agent_x $agent_y]] Y]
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

# Count the gates of the change
set change2_count [expr {[llength $spare::gates] - $change2_gates}]
puts "change 2: $change2_count spare gates and the flop [$flag getName]"
if {$change2_count > 30} { error "change 2 takes $change2_count gates, more than 30" }
