# Placed design checks
set stage $::env(CHECK_STAGE)
set faults {}

proc fault {check message} {
    global faults
    lappend faults $check
    puts "$check: FAIL: $message"
}

proc lines_matching {text pattern} {
    lmap line [split $text "\n"] {
        if {![regexp -- $pattern $line]} continue
        string trim $line
    }
}

# Read the libraries and the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the constraints again on the placed netlist, keeping the warnings
set unmatched {}
if {![llength $::env(CHECK_SDC)]} {
    fault constraints "no constraint file given"
}
foreach sdc $::env(CHECK_SDC) {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { fault constraints "$sdc: $message" }
    foreach line [lines_matching $text $::env(CHECK_UNMATCHED)] { lappend unmatched "$sdc: $line" }
}

# Scan the synthesis and layout logs for constraints that matched nothing.
# Only a flow stage's log has metrics (.json) beside it, so side runs such as this one are left out.
set logs {}
foreach path $::env(CHECK_LOGS) {
    if {![file isdirectory $path]} {
        lappend logs $path
        continue
    }
    foreach log [lsort [glob -nocomplain -directory $path *.log]] {
        if {[file exists [file rootname $log].json]} { lappend logs $log }
    }
}
if {[llength $logs] < 2} {
    fault constraints "found [llength $logs] logs in $::env(CHECK_LOGS)"
}
foreach log $logs {
    if {![file readable $log]} {
        fault constraints "can't read $log"
        continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [lines_matching $text $::env(CHECK_UNMATCHED)] { lappend unmatched "[file tail $log]: $line" }
}
foreach line $unmatched { puts "  $line" }
if {[llength $unmatched]} {
    fault constraints "[llength $unmatched] constraint lines match nothing"
} else {
    puts "constraints: every object named in [llength $::env(CHECK_SDC)] constraint files and [llength $logs] logs was found"
}

# Check the constraints for gaps: unconstrained endpoints, unclocked registers, ports without delays, loops
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set listed 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) } $line]} {
        set listed 0
        puts $line
    } elseif {[string match "  *" $line] && [incr listed] <= 10} {
        puts $line
    }
}
set gaps [lines_matching $text {^Warning: There (is|are) }]
if {[llength $gaps]} {
    fault timing [join $gaps " "]
} else {
    puts "timing: check_setup found no unconstrained endpoint and no other gap"
}

# Check that the standard cells are legal
if {[catch {check_placement -verbose} message]} {
    fault placement $message
} else {
    puts "placement: legal"
}

# Check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set boxes {}
foreach macro $macros {
    set name [$macro getName]
    set status [$macro getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED}} {
        fault macros "$name is $status, not fixed"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fault macros "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fault macros "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {"macros" ni $faults} {
    puts "macros: [llength $macros] placed, fixed, inside the core and apart"
}

# Check that every supply pin is on a supply net of its kind
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_pins] <= 10} { puts "  [$inst getName]/[[$term getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_pins} {
    fault supplies "$open_pins supply pins are unconnected"
}

# Check that each supply's grid is one piece that reaches every cell
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fault supplies "[$net getName]: $message"
    }
}
if {$supplies < 2} {
    fault supplies "found $supplies supply nets"
}
if {"supplies" ni $faults} {
    puts "supplies: every supply pin connected, and the grid is whole"
}

if {[llength $faults]} {
    puts "placed checks FAILED: [join [lsort -unique $faults] {, }]"
    exit 1
}
puts "placed checks passed"
