# Route the changed nets
set block [ord::get_db_block]

# Take the wires off every net whose pins changed
set rerouted 0
foreach name [dict keys $spare::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "route: $rerouted nets to route"
set handle [open $::env(ECO_REPORTS)/changed_nets.txt w]
puts $handle [join [lsort [dict keys $spare::touched]] "\n"]
close $handle

# Route them on M2 to M7, as the base was, so that M1 keeps its shapes
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
