# Stepping C change 3: CLASS_RR in MGMT_ID bit 31 turns change 1 off in band
set change3_gates [llength $spare::gates]
set block [ord::get_db_block]

proc change3_instance {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "change 3: [llength $found] instances named $prefix" }
    return [lindex $found 0]
}

# Connect pins of a gate that is already in use, keeping its other pins
proc change3_rewire {inst pins} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        set old [$term getNet]
        if {$old ne "NULL"} {
            spare::touch $old
            $old setDoNotTouch 0
            $term disconnect
        }
        $term connect $net
        spare::touch $net
    }
    $inst setDoNotTouch $kept
}

# Net of the reset tree in the polarity of rst_n with a pin nearest a point, following buffers
# and inverters, so that the added load lengthens the tree as little as it can
proc change3_reset_net {x y} {
    set frontier [list [list [[[spare::block] findBTerm rst_n] getNet] 1]]
    set best NULL
    set best_distance 0
    while {$frontier ne ""} {
        lassign [lindex $frontier 0] net true
        set frontier [lrange $frontier 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lassign [spare::centre $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$true && ($best eq "NULL" || $distance < $best_distance)} {
                set best $net
                set best_distance $distance
            }
            if {![$term isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend frontier [list $output [expr {$kind eq "INV" ? !$true : $true}]] }
            }
        }
    }
    puts "change 3: reset from [$best getName], a pin [expr {$best_distance / 1000.0}] um away"
    return $best
}

# Find the MGMT_ID clock gate. Its enable is write_enable & select_mgmt_id | ~rst_n, and the
# change takes the write strobe from the enable's first two terms.
set gate [change3_instance u_agent.u_mgmt_gate.u_icg]
set enable [[$gate findITerm ENA] getNet]
lassign [spare::centre $gate] gate_x gate_y
set enable_driver [[spare::driver $enable] getInst]
set select [lindex [spare::roots select_mgmt_id] 0 0]
set write_enable [lindex [spare::roots write_enable] 0 0]
foreach net [list $select $write_enable] {
    if {[lsearch [lmap term [$net getITerms] {$term getInst}] $enable_driver] < 0} {
        error "change 3: [$net getName] does not drive the MGMT_ID clock gate's enable [$enable getName]"
    }
}
puts "change 3: MGMT_ID enable [$enable getName], from [$write_enable getName] and [$select getName]"

# Find change 1's offer gates, inputs 0 to 3 and 4 to 7
set offers {}
foreach net [$block getNets] {
    if {![regexp {^eco_b_offer_(\d)_} [$net getName] -> input]} continue
    dict lappend offers [expr {$input < 4 ? "low" : "high"}] [[spare::driver $net] getInst]
}
proc change3_middle {insts} {
    set xs [lmap inst $insts {lindex [spare::centre $inst] 0}]
    set ys [lmap inst $insts {lindex [spare::centre $inst] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Keep the bit in the spare flop nearest the middle of the offer gates. The bit enters the
# allocation loop there, while its write strobe and data have a whole cycle from the agent.
lassign [change3_middle [concat {*}[dict values $offers]]] offer_x offer_y
set flop [spare::take flop $offer_x $offer_y]
lassign [spare::centre $flop] flop_x flop_y
set state_n [[$flop findITerm QN] getNet]
if {$state_n eq "NULL"} { error "change 3: [$flop getName] has no QN net" }
puts "change 3: bit register [$flop getName], state net [$state_n getName] (inverted)"

# Form next = reset_n & (write & write_data[31] | ~write & bit). The write terms come from
# agent registers with a whole cycle, so they are formed beside the clock gate. The reset
# arrives late from its port, so it is taken from the reset tree beside the flop.
set bit [spare::use inverter $flop_x $flop_y eco_c_class_rr [list A $state_n] Y]
set write_n [spare::use nand $gate_x $gate_y eco_c_write_mgmt_id_n [list A $write_enable B $select] Y]
set write [spare::use inverter $gate_x $gate_y eco_c_write_mgmt_id [list A $write_n] Y]
set write_bit [spare::use mux_inverter $gate_x $gate_y eco_c_write_data31 \
    [list A [spare::source write_data31 inverted $gate_x $gate_y]] Y]
set kept [spare::use mux $gate_x $gate_y eco_c_class_rr_kept [list A1 $write A2 $write_bit B1 $write_n B2 $bit] Y]
set reset_n [change3_reset_net $flop_x $flop_y]
set next [spare::use mux $flop_x $flop_y eco_c_class_rr_next [list A1 $reset_n A2 $kept B1 $reset_n B2 $kept] Y]
change3_rewire $flop [list D $next]

# Read the bit into response bit 31: data | (is_read & select_mgmt_id & bit)
set response [change3_instance {u_agent.response_data[31]}]
lassign [spare::centre $response] agent_x agent_y
set read_select [spare::use mux $agent_x $agent_y eco_c_read_mgmt_id \
    [list A1 [spare::source is_read true $agent_x $agent_y] A2 $select] Y]
set response_pin [$response findITerm D]
set old_data [$response_pin getNet]
set new_data [spare::use mux $agent_x $agent_y eco_c_response_31 \
    [list A1 $read_select A2 $bit B1 $old_data B2 $old_data] Y]
change3_rewire $response [list D $new_data]

# Drive each half from its own fast inverter at the middle of its gates, and open the
# second AND term of each gate: offer = ready & open | ready & bit
set rewired {}
foreach half {low high} {
    set gates [dict get $offers $half]
    lassign [change3_middle $gates] x y
    set half_bit [spare::use fast_inverter $x $y eco_c_class_rr_$half [list A $state_n] Y]
    foreach inst $gates {
        set ready [[$inst findITerm A1] getNet]
        change3_rewire $inst [list B1 $ready B2 $half_bit]
        lappend rewired [list [$inst getName] [[$inst getMaster] getName] [[spare::driver_net $inst] getName]]
        puts "change 3: [$inst getName] takes [$ready getName] and [$half_bit getName] on its second term"
    }
}

# The flop keeps its spare name; equivalence pairs it with the class rule register by its next state
set change3_flop [list [$flop getName] [[$flop getMaster] getName] u_agent.class_round_robin]

# Count the gates of the change
set change3_count [expr {[llength $spare::gates] - $change3_gates}]
puts "change 3: $change3_count spare gates, the flop [$flop getName] and [llength $rewired] change 1 gates rewired"
if {$change3_count > 30} { error "change 3 takes $change3_count gates, more than 30" }
