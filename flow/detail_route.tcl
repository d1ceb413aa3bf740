source flow/stage_report.tcl
set database $build/5_1_global_route.odb
set ::clock_tree_built 1
source flow/open.tcl

if {![grt::have_routes]} {
    utl::error FLW 40 "$database holds no global routes."
}

source flow/routed_views.tcl

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
route_in_detail 5_2_detail_route
write_routed_views 5_2_detail_route
