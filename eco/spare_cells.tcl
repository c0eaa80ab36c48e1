# Spare cell helpers for metal-only changes
namespace eval spare {
    variable used {}
    variable touched {}
    variable gates {}
}

proc spare::block {} {
    ord::get_db_block
}

proc spare::find_net {name} {
    set net [[spare::block] findNet $name]
    if {$net eq "NULL"} { error "spare: no net $name" }
    return $net
}

# Read the taps: each role's net by its name, or the inverted output of a named flop
proc spare::read_taps {file} {
    global eco_nets
    set block [spare::block]
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line role kind name
        if {$kind eq "net"} {
            set net [$block findNet $name]
            if {$net eq "NULL" || [spare::driver $net] eq "NULL"} { error "spare: no driven net $name for $role" }
            $net setDoNotTouch 0
            set eco_nets($role) [list [list $name true]]
            foreach twin [spare::twins $net] {
                lappend eco_nets($role) [list [$twin getName] true]
                puts "spare: $role also on [$twin getName], driven by a copy of the driver of $name"
            }
        } elseif {$kind eq "flop"} {
            set found {}
            foreach inst [$block getInsts] {
                if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} { lappend found $inst }
            }
            if {[llength $found] != 1} { error "spare: [llength $found] flops named $name for $role" }
            set net [[lindex $found 0] findITerm QN]
            if {$net eq "NULL" || [$net getNet] eq "NULL"} { error "spare: flop $name has no QN net" }
            set eco_nets($role) [list [list [[$net getNet] getName] inverted]]
        } else {
            error "spare: unknown kind $kind in $file"
        }
        incr count
    }
    close $handle
    puts "spare: $count taps found by name"
}

# Nets driven by copies of a net's driver: cells of the same kind on the same input nets.
# Repair splits a fanout this way, so a tap's loads may hang on several such nets.
proc spare::twins {net} {
    set driver [[spare::driver $net] getInst]
    set kind [regsub {x[0-9p]+_.*$} [[$driver getMaster] getName] ""]
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal]} { lappend inputs [[$term getMTerm] getName] [$term getNet] }
    }
    set twins {}
    foreach term [[lindex $inputs 1] getITerms] {
        set other [$term getInst]
        if {$other eq $driver || ![$term isInputSignal]} continue
        if {[regsub {x[0-9p]+_.*$} [[$other getMaster] getName] ""] ne $kind} continue
        set same 1
        foreach {pin input} $inputs {
            set other_term [$other findITerm $pin]
            if {$other_term eq "NULL" || [$other_term getNet] ne $input} { set same 0 }
        }
        set output [spare::driver_net $other]
        if {$same && $output ne "NULL"} { lappend twins $output }
    }
    return $twins
}

proc spare::driver_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc spare::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the instance pins on a net
proc spare::net_centre {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [spare::centre [$term getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {$xs eq ""} { error "spare: net [$net getName] has no instance pins" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc spare::driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Roots of a role: its nets whose driver is not a buffer or inverter of another net of the role.
# Each is returned with its polarity.
proc spare::roots {role} {
    global eco_nets
    if {![info exists eco_nets($role)]} { error "spare: no nets for $role" }
    set names [lmap candidate $eco_nets($role) { lindex $candidate 0 }]
    set roots {}
    foreach candidate $eco_nets($role) {
        lassign $candidate name polarity
        set net [spare::find_net $name]
        set driver [spare::driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL" && [$input getName] in $names} continue
        }
        lappend roots [list $net $polarity]
    }
    if {$roots eq ""} { error "spare: no root net for $role" }
    return $roots
}

# Net of a role in the wanted polarity nearest a point, or NULL
proc spare::source {role polarity x y} {
    global eco_nets
    set best NULL
    set best_distance 0
    foreach candidate $eco_nets($role) {
        lassign $candidate name candidate_polarity
        if {$candidate_polarity ne $polarity} continue
        set net [spare::find_net $name]
        if {[spare::driver $net] eq "NULL"} continue
        lassign [spare::centre [[spare::driver $net] getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Nearest unused spare of a cluster role (inverter, nand, nor, aoi, mux, mux_inverter, flop,
# and in the control region fast_inverter, fast_nand, fast_nor, fast_mux)
proc spare::take {role x y} {
    variable used
    set best NULL
    set best_distance 0
    foreach inst [[spare::block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${role}\$" $name] || [dict exists $used $name]} continue
        lassign [spare::centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "spare: no $role left" }
    dict set used [$best getName] 1
    return $best
}

proc spare::touch {net} {
    variable touched
    dict set touched [$net getName] 1
}

# Wire a spare gate: pins to nets, the output to a new net. Inputs not named stay on their tie net.
proc spare::use {role x y name pins output} {
    variable gates
    set inst [spare::take $role $x $y]

    # Spares are kept from repair by dont_touch, which also bars this rewiring
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "spare: [$inst getName] has no pin $pin" }
        set old [$term getNet]
        if {$old ne "NULL"} {
            spare::touch $old
            $old setDoNotTouch 0
            $term disconnect
        }
        $term connect $net
        spare::touch $net
    }
    set result [odb::dbNet_create [spare::block] $name]
    [$inst findITerm $output] connect $result
    $inst setDoNotTouch $kept
    spare::touch $result
    lappend gates [list [$inst getName] [[$inst getMaster] getName] $name]
    puts [format "spare: %-22s %-22s drives %s" [$inst getName] [[$inst getMaster] getName] $name]
    return $result
}

# Move every load of a net to another net, except the inputs of the gate that drives the other net
proc spare::move_loads {from to} {
    set moved 0
    set gate [[spare::driver $to] getInst]
    foreach term [$from getITerms] {
        if {[$term isOutputSignal] || [$term getInst] eq $gate} continue
        $term disconnect
        $term connect $to
        incr moved
    }
    if {[llength [$from getBTerms]] > 0} { error "spare: [$from getName] drives a port" }
    spare::touch $from
    spare::touch $to
    return $moved
}

# Net of a role in the wanted polarity, through a spare inverter if only the other one exists
proc spare::signal {role polarity x y} {
    set net [spare::source $role $polarity $x $y]
    if {$net ne "NULL"} { return $net }
    set other [expr {$polarity eq "true" ? "inverted" : "true"}]
    set net [spare::source $role $other $x $y]
    if {$net eq "NULL"} { error "spare: no net for $role" }
    return [spare::use inverter $x $y "eco_b_${role}_$polarity" [list A $net] Y]
}

# Both polarities of a role that exist, without adding gates
proc spare::available {role polarity x y} {
    expr {[spare::source $role $polarity $x $y] ne "NULL"}
}

# Net of the reset tree nearest a point: the rst_n port net and every buffer output below it
proc spare::reset_net {x y} {
    set block [spare::block]
    set frontier [list [[$block findBTerm rst_n] getNet]]
    set best NULL
    set best_distance 0
    while {$frontier ne ""} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set driver [spare::driver $net]
        if {$driver ne "NULL"} {
            lassign [spare::centre [$driver getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend frontier $output }
            }
        }
    }
    return $best
}

# AND of two roles in true polarity: an AO22 on true nets, a NOR2 on inverted ones, else an inverter first
proc spare::and2 {role_a role_b name x y} {
    if {[spare::available $role_a true $x $y] && [spare::available $role_b true $x $y]} {
        return [spare::use mux $x $y $name [list A1 [spare::source $role_a true $x $y] A2 [spare::source $role_b true $x $y]] Y]
    }
    if {[spare::available $role_a inverted $x $y] && [spare::available $role_b inverted $x $y]} {
        return [spare::use nor $x $y $name \
            [list A [spare::source $role_a inverted $x $y] B [spare::source $role_b inverted $x $y]] Y]
    }
    return [spare::use mux $x $y $name [list A1 [spare::signal $role_a true $x $y] A2 [spare::signal $role_b true $x $y]] Y]
}

# AND of two or three role terms, each {role polarity}, as a true-polarity net in as few spare gates as the
# polarities of the existing nets allow
proc spare::andp {terms name x y} {
    set wanted {}
    set opposite {}
    foreach term $terms {
        lassign $term role polarity
        set other [expr {$polarity eq "true" ? "inverted" : "true"}]
        lappend wanted [spare::source $role $polarity $x $y]
        lappend opposite [spare::source $role $other $x $y]
    }
    if {[llength $terms] == 2} {
        lassign $wanted a b
        lassign $opposite na nb
        if {$a ne "NULL" && $b ne "NULL"} { return [spare::use mux $x $y $name [list A1 $a A2 $b] Y] }
        if {$na ne "NULL" && $nb ne "NULL"} { return [spare::use nor $x $y $name [list A $na B $nb] Y] }
        set a [expr {$a ne "NULL" ? $a : [spare::use inverter $x $y ${name}_a [list A $na] Y]}]
        set b [expr {$b ne "NULL" ? $b : [spare::use inverter $x $y ${name}_b [list A $nb] Y]}]
        return [spare::use mux $x $y $name [list A1 $a A2 $b] Y]
    }

    # Three terms: try each as the last one
    foreach last {2 1 0} {
        set first [lsearch -all -inline -not -exact {0 1 2} $last]
        lassign $first i j
        set a [lindex $wanted $i]
        set b [lindex $wanted $j]
        set na [lindex $opposite $i]
        set nb [lindex $opposite $j]
        set c [lindex $wanted $last]
        set nc [lindex $opposite $last]
        if {$a ne "NULL" && $b ne "NULL" && $nc ne "NULL"} {
            set pair [spare::use nand $x $y ${name}_pair [list A $a B $b] Y]
            return [spare::use nor $x $y $name [list A $pair B $nc] Y]
        }
        if {$na ne "NULL" && $nb ne "NULL" && $c ne "NULL"} {
            set pair [spare::use nor $x $y ${name}_pair [list A $na B $nb] Y]
            return [spare::use mux $x $y $name [list A1 $pair A2 $c] Y]
        }
        if {$a ne "NULL" && $b ne "NULL" && $c ne "NULL"} {
            set pair [spare::use mux $x $y ${name}_pair [list A1 $a A2 $b] Y]
            return [spare::use mux $x $y $name [list A1 $pair A2 $c] Y]
        }
        if {$na ne "NULL" && $nb ne "NULL" && $nc ne "NULL"} {
            set pair [spare::use mux $x $y ${name}_pair [list A1 $na A2 $na B1 $nb B2 $nb] Y]
            return [spare::use nor $x $y $name [list A $pair B $nc] Y]
        }
    }
    set pair [spare::andp [lrange $terms 0 1] ${name}_pair $x $y]
    set c [spare::signal [lindex $terms 2 0] [lindex $terms 2 1] $x $y]
    return [spare::use mux $x $y $name [list A1 $pair A2 $c] Y]
}
