# Detailed routing and the routed views, for the detailed-route stage and the ECO.

# route_in_detail STAGE: the router on every net that its guides give, with its markers and antenna check in
# reports/STAGE_*.
proc route_in_detail {stage} {
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -output_drc $::build/reports/${stage}_drc.rpt -output_maze $::build/reports/${stage}_maze.log \
        -drc_report_iter_step 5 -verbose 1
    utl::info FLW 41 "$stage: [drt::detailed_route_num_drvs] router violations."
    set antenna_nets [check_antennas -report_file $::build/reports/${stage}_antennas.rpt]
    utl::info FLW 42 "$stage: $antenna_nets nets with antenna violations."
}

# write_routed_views STAGE:
# The database is written before extraction, which drops the router's patches. Extraction annotates one
# corner only, so the SPEF is written and read back for each corner, and the stage's timing is reported.
proc write_routed_views {stage} {
    write_db $::build/$stage.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$stage.spef
    }
    report_stage $stage
}
