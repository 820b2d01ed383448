source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25

# global route, which stops on any overflow
pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

sta::redirect_file_begin $reports/5_1_grt.rpt
report_corner_slacks
sta::redirect_file_end
report_corner_slacks

write_db $::env(STAGE_OUTPUT)
