source flow/stage_report.tcl
set database $build/5_1_global_route.odb
set ::clock_tree_built 1
source flow/open.tcl

if {![grt::have_routes]} {
    utl::error FLW 40 "$database holds no global routes."
}

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1
utl::info FLW 41 "Router violations after detailed routing: [drt::detailed_route_num_drvs]."

# ANTENNAS
set antenna_nets [check_antennas -report_file $build/reports/5_2_antennas.rpt]
utl::info FLW 42 "Nets with antenna violations after detailed routing: $antenna_nets."

# The database is written before extraction, which drops the router's patches.
write_db $build/5_2_detail_route.odb

# Extraction annotates one corner only, so the SPEF is written and read back for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_2_detail_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_detail_route.spef
}
report_stage 5_2_detail_route
