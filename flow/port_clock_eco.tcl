source flow/stage_report.tcl
# PORT CLOCK ECO
# Sign-off holds each clk_core port register within 5% of the period of the port registers' mean arrival. The
# func ECO trims them before its repair, but the three whole routes after it move the clock wires again: in run
# repair-1ghz-b one fetch port register stood 54.8 ps from the mean at SS at sign-off, against 50. Here the
# routed extraction is checked again, and a port register further than PORT_CLOCK_ECO_SHARE of that bound from
# the mean (at SS, the later corner) moves to a leaf net of its own clock domain within PORT_CLOCK_ECO_RADIUS
# um, as in the func ECO, and the block is routed again. The reach is wider than the func ECO's, since the leaves
# of the ungated tree in the north-west corner all stood 56 to 62 ps late and the nearest leaf nearer the mean
# was 44.5 um away. With no register that far the block is passed on unchanged.
set database $build/5_3_clock.odb
set ::clock_tree_built 1
source flow/open.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_clock.spef
}
read_sdc $::env(SDC_FILE)
report_stage 5_3_port_before

set block [ord::get_db_block]
set bound [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set tolerance [expr {$::env(PORT_CLOCK_ECO_SHARE) * $bound}]
utl::info FLW 105 [format "Port clock ECO: port registers further than %.1f ps from their mean move (bound %.2f ps)." \
    $tolerance $bound]

source flow/route_layers.tcl
global_route -start_incremental

source flow/port_clocks.tcl
set touched_names [trim_port_clocks $tolerance $::env(PORT_CLOCK_ECO_RADIUS)]
if {![llength $touched_names]} {
    utl::info FLW 106 "Port clock ECO: the routed block is passed on unchanged."
    write_db $build/5_3_port.odb
    file copy -force $build/5_3_clock.spef $build/5_3_port.spef
    report_stage 5_3_port
    exit
}

# TOUCHED NETS
# Only clock pins were moved, so no cell moves and the touched nets are those that the trim names.
utl::info FLW 107 "Port clock ECO: [llength $touched_names] clock nets touched."
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $build/reports/5_3_port_congestion.rpt
route_or_stop -end_incremental

# ROUTE
# As in the other ECOs, every signal wire is taken off and the block is routed again along its guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/routed_views.tcl
route_in_detail 5_3_port
global_connect
write_routed_views 5_3_port
