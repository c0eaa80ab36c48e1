# Clock trunk and port spine
global dbu clock_block
source [file join [file dirname [info script]] outline.tcl]
set geometry [outline::compute $::env(PLATFORM_DIR)]
set clock_block [ord::get_db_block]
set dbu [$clock_block getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set strip [dict get $geometry strip]
set row_span [dict get $geometry row_span]
set port_count [dict get $geometry port_count]

set root_master BUFx16f_ASAP7_75t_R
set branch_master BUFx12f_ASAP7_75t_R
set tap_master BUFx4_ASAP7_75t_R

# Add a clock buffer that drives a new net named after it
proc add_clock_buffer {master name input x y} {
    global dbu clock_block
    set inst [odb::dbInst_create $clock_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $clock_block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc db_instance {pin} {
    [sta::sta_to_db_inst [$pin instance]] getName
}

# Estimate clock wires as M5, where the trunk and spine are routed
set_wire_rc -clock -layer M5

# Find each port's input and output registers
set side_of {}
for {set port 0} {$port < $port_count} {incr port} {
    foreach pin [get_fanout -from [get_ports "flit_in_${port}* credit_in_${port}*"] -endpoints_only -flat] {
        if {[get_property [$pin instance] is_sequential]} {
            dict set side_of [db_instance $pin] [list $port in]
        }
    }
    foreach pin [get_fanin -to [get_ports "flit_out_${port}* credit_out_${port}*"] -startpoints_only -flat] {
        if {[get_property [$pin instance] is_sequential]} {
            dict set side_of [db_instance $pin] [list $port out]
        }
    }
}

# Give a clock gate the side of the port registers that it drives, as a tap of its own
set clock_net [[$clock_block findBTerm core_clk] getNet]
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set votes {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $side_of $name]} { dict incr votes [dict get $side_of $name] }
    }
    if {[dict size $votes] == 1} {
        dict set side_of [$inst getName] [concat [lindex [dict keys $votes] 0] gate]
    }
}

# Build the root at the clock pin, and the branch to the control region beside it
set pin_box [[$clock_block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_y0 + 0.6}]
set trunk [add_clock_buffer $root_master clock_trunk $clock_net $root_x $root_y]
set core_branch [add_clock_buffer $branch_master clock_core $trunk [expr {$root_x + 3.0}] $root_y]

# Run the spine north along the east side of the port strip, driven from its middle
set spine_x [expr {$core_x0 + $strip - 2.0}]
set spine [add_clock_buffer $branch_master clock_spine $trunk $spine_x [expr {($core_y0 + $core_y1) / 2.0}]]

# Tap the spine in each port row for the input and the output registers, and for the clock gate of each side's
# data bank apart from its free-running registers, so each can be delayed on its own
set tap_nets {}
for {set port 0} {$port < $port_count} {incr port} {
    set middle [expr {$core_y0 + ($port + 0.5) * $row_span}]
    set offset [expr {-3 * $row_span / 8.0}]
    foreach side {in out} {
        foreach kind {{} gate} {
            set name [join [concat clock_port $port $side $kind] _]
            dict set tap_nets [concat $port $side $kind] [add_clock_buffer $tap_master $name $spine $spine_x [expr {$middle + $offset}]]
            set offset [expr {$offset + $row_span / 4.0}]
        }
    }
}

# Move every sink to its branch, and take the macro clock pins off until the tree is built
set moved {}
set macro_pins 0
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[$inst getName] eq "clock_trunk"} continue
    set name [$inst getName]
    $term disconnect
    if {[[$inst getMaster] isBlock]} {
        incr macro_pins
        continue
    }
    if {[dict exists $side_of $name]} {
        set branch [dict get $tap_nets [dict get $side_of $name]]
    } else {
        set branch $core_branch
    }
    $term connect $branch
    dict incr moved [$branch getName]
}
set port_sinks 0
dict for {name count} $moved {
    if {$name ne "clock_core_net"} { incr port_sinks $count }
}
puts [format "clock trunk: %d port sinks on %d taps, %d sinks on clock_core, %d macro clock pins off the tree" \
    $port_sinks [dict size $tap_nets] [dict get $moved clock_core_net] $macro_pins]

# Keep the trunk and spine as built, so the tree builder builds only below the taps and the control branch
foreach name {clock_trunk clock_core clock_spine} {
    [$clock_block findInst $name] setDoNotTouch 1
}
foreach net [dict values $tap_nets] {
    [$clock_block findInst [regsub {_net$} [$net getName] {}]] setDoNotTouch 1
}
foreach name {clock_trunk clock_spine} {
    [$clock_block findNet ${name}_net] setDoNotTouch 1
}
