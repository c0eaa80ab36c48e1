# Stepping B change 1: response class ahead of request class at each input
# The change sits in the allocation loop, so it takes the control region's spares of twice the drive.
set change1_gates [llength $spare::gates]

for {set input 0} {$input < 8} {incr input} {
    set roots {}
    foreach vc {0 1} {
        foreach root [spare::roots ready_${input}_$vc] {
            lappend roots [list $vc {*}$root]
        }
    }
    lassign [spare::net_centre [lindex [lindex $roots 0] 1]] x y

    # Form the response-waiting signal in the polarity that the sources give
    set true2 [spare::source ready_${input}_2 true $x $y]
    set true3 [spare::source ready_${input}_3 true $x $y]
    set inverted2 [spare::source ready_${input}_2 inverted $x $y]
    set inverted3 [spare::source ready_${input}_3 inverted $x $y]
    set open NULL
    set waiting NULL
    if {$true2 ne "NULL" && $true3 ne "NULL"} {
        set open [spare::use fast_nor $x $y eco_b_response_open_$input [list A $true2 B $true3] Y]
    } elseif {$inverted2 ne "NULL" && $inverted3 ne "NULL"} {
        set waiting [spare::use fast_nand $x $y eco_b_response_waiting_$input [list A $inverted2 B $inverted3] Y]
    } else {
        if {$true2 eq "NULL"} {
            set true2 [spare::use fast_inverter $x $y eco_b_ready_${input}_2 [list A $inverted2] Y]
        }
        if {$true3 eq "NULL"} {
            set true3 [spare::use fast_inverter $x $y eco_b_ready_${input}_3 [list A $inverted3] Y]
        }
        set open [spare::use fast_nor $x $y eco_b_response_open_$input [list A $true2 B $true3] Y]
    }

    # Mask each request-class root, keeping its polarity. A VC whose loads hang on copies
    # of its net gets a mask for each copy.
    set copies {}
    foreach root $roots {
        lassign $root vc net polarity
        dict incr copies $vc
        set copy [dict get $copies $vc]
        set suffix [expr {$copy > 1 ? "_$copy" : ""}]
        lassign [spare::net_centre $net] rx ry
        if {$polarity eq "true"} {
            if {$open eq "NULL"} {
                set open [spare::use fast_inverter $x $y eco_b_response_open_$input [list A $waiting] Y]
            }
            set offered [spare::use fast_mux $rx $ry eco_b_offer_${input}_$vc$suffix [list A1 $net A2 $open] Y]
        } else {
            if {$waiting eq "NULL"} {
                set waiting [spare::use fast_inverter $x $y eco_b_response_waiting_$input [list A $open] Y]
            }
            set offered [spare::use fast_mux $rx $ry eco_b_offer_${input}_${vc}_n$suffix [list A1 $net A2 $net B1 $waiting B2 $waiting] Y]
        }
        set moved [spare::move_loads $net $offered]
        puts "change 1: input $input VC $vc: $moved loads of [$net getName] ($polarity) moved to [$offered getName]"
    }
}

# Count the gates of the change
set change1_count [expr {[llength $spare::gates] - $change1_gates}]
puts "change 1: $change1_count spare gates"
if {$change1_count > 30} { error "change 1 takes $change1_count gates, more than 30" }
