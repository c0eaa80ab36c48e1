# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Find the flops, which synthesis maps to DFFHQN only, and refuse any other register
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match DFFHQN* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $name]} {
        lappend others "[$inst getName] ($name)"
    }
}
if {[llength $others]} {
    error "scan swap: [llength $others] registers without a scan twin, such as [lrange $others 0 3]"
}

# Replace each by SDFHx1 under the same name, with its enable on scan_en
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops now SDFHx1"

# Report the cell area that the outline is sized from
set dbu [[$db getTech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "scan swap: cell area %.0f um2 without macros" $area]