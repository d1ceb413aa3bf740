source flow/stage_report.tcl
set database $build/5_4_fill.odb
set ::clock_tree_built 1
source flow/open.tcl

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules. The SPEF is read once for each corner, since a single read leaves
# the fast corner on the slow one's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# REPORTS
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 6_final
