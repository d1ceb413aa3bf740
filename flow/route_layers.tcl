# Routing layers and the global router's capacity, for global routing and for the ECO's incremental routing.
# Signals on M2 to M7, the clock nets on CLOCK_ROUTING_LAYERS. M8 and M9 carry only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# route_or_stop ARGS: global_route with ARGS. The router fails on overflow left after its last layer assignment,
# and that is the judgement here. Its congestion report ($::congestion_report) can list gcells of the
# two-dimensional stage even when the final layers have none. With GR_ALLOW_CONGESTION = 1 a pass goes on to
# detailed routing with the overflow that is left, which the log states; such a pass is a trial, and its
# overflow a miss.
set ::allow_congestion [expr {[info exists ::env(GR_ALLOW_CONGESTION)] && $::env(GR_ALLOW_CONGESTION)}]
proc route_or_stop {args} {
    if {$::allow_congestion} {
        global_route -congestion_report_file $::congestion_report -verbose -allow_congestion \
            -congestion_iterations $::env(GR_CONGESTION_ITERATIONS) {*}$args
        if {[file exists $::congestion_report] && [file size $::congestion_report] > 0} {
            utl::warn FLW 32 "Global routing left overflow, see $::congestion_report; going on as GR_ALLOW_CONGESTION is set."
        }
    } elseif {[catch {global_route -congestion_report_file $::congestion_report -verbose {*}$args} message]} {
        write_db $::build/global_route_failed.odb
        utl::error FLW 30 "Global routing stopped: $message"
    }
}
