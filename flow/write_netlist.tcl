# Stage database to Verilog
read_db $::env(STAGE_ODB)

# Leave out taps, fill and other cells without logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict set physical [$master getName] 1
    }
}
puts "write netlist: leaving out [join [dict keys $physical] {, }]"
write_verilog -remove_cells [dict keys $physical] $::env(STAGE_NETLIST)
