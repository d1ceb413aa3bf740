# Routing layers and the global router's capacity, for global routing and for the ECO's incremental routing.
# Signals on M2 to M7, the clock tree on M5 and M6. M8 and M9 carry only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Over a macro, M5 to M7 have no cell pins to reach, and the stacks down to the macro's supply bars are
# obstructions that the router counts by themselves, so less capacity is held back there. Every net from a
# west channel crosses the inner macro on M6.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        foreach layer {M5 M6 M7} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment $::env(MACRO_ROUTING_ADJUSTMENT)
        }
    }
}
