# Global route estimate on a placed database
read_db $::env(STAGE_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(STAGE_REPORT)
