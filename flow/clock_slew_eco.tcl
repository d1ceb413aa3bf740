source flow/stage_report.tcl
# CLOCK SLEW ECO
# The specification holds a register's clock pin to 60 ps of slew at TT, and the flow times SS and FF only. A leaf
# buffer that the tree placed away from its sinks leaves a long leaf net, and the whole routes of the ECOs can
# take such a net round a macro: in run repair-900b the leaf buffer of three bias-table flops stood east of SRAM
# bank 3 and its flops west of it, and the routed net ran 80 um on M5 and M6 round the bank, for 68.6 ps at TT
# (77.3 ps at SS) on the flops. Here the driver of each leaf net with a register clock pin over CLOCK_SLEW_ECO_PS
# at SS goes to the centre of its sinks, so that the net that crosses is the one into the buffer, whose pin no
# slew limit of the specification binds, and the block is routed again along its guides. CLOCK_SLEW_ECO_PS is an
# SS figure: in that run the worst register clock pins stood at 1.13 times their TT slew at SS, so 60 ps at SS
# is about 53 ps at TT. With no pin over it the slew ECO's routed block is passed on unchanged.
set database $build/5_3_slew.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/legalize.tcl
source flow/legalize_fallback.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_slew.spef
}
read_sdc $::env(SDC_FILE)
report_stage 5_3_clock_before

set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_ECO_PS)

# REGISTER CLOCK PINS OVER THE LIMIT
# The SRAMs' clock pins are left out: their Liberty sets the limit there.
proc clock_pins_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}
set over [clock_pins_over $limit]
utl::info FLW 97 "Clock slew ECO: [llength $over] register clock pins over $limit ps at SS."
foreach item $over {
    puts [format "  %-70s %6.1f ps" {*}$item]
}
if {![llength $over]} {
    utl::info FLW 98 "Clock slew ECO: the slew ECO's routed block is passed on unchanged."
    write_db $build/5_3_clock.odb
    file copy -force $build/5_3_slew.spef $build/5_3_clock.spef
    report_stage 5_3_clock
    exit
}

# DRIVERS
# Each leaf net is named once, with the instance that drives it.
set drivers [dict create]
foreach item $over {
    set net [get_nets -of_objects [get_pins [lindex $item 0]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        utl::error FLW 99 "Clock slew ECO: net [get_full_name $net] has no single driving pin."
    }
    dict set drivers [sta::sta_to_db_net $net] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# WHAT THE ROUTED BLOCK HOLDS
array set was_placed {}
foreach inst [$block getInsts] {
    set was_placed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
source flow/route_layers.tcl
global_route -start_incremental

# MOVE
# Each driver goes to the mean position of its net's sinks.
set moved {}
dict for {net inst} $drivers {
    set inst_name [$inst getName]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / $count - [$master getWidth] / 2}]
    set y [expr {$sum_y / $count - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    utl::info FLW 101 [format "Clock slew ECO: %s (%s) from (%.2f, %.2f) to the centre of its %d sinks (%.2f, %.2f) um." \
        $inst_name [$master getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $count \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend moved $inst
}

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
legalize_or_reach $locked
check_placement -verbose

# TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists was_placed($name)] &&
        $was_placed($name) eq [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
utl::info FLW 102 "Clock slew ECO: [llength $moved] drivers moved, [dict size $touched] nets touched."
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
set congestion_report $build/reports/5_3_clock_congestion.rpt
route_or_stop -end_incremental

# ROUTE
# As in the shift and slew ECOs, every signal wire is taken off and the block is routed again along its guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/routed_views.tcl
route_in_detail 5_3_clock
global_connect
write_routed_views 5_3_clock

# AFTER THE ROUTE
set over [clock_pins_over $limit]
if {[llength $over]} {
    utl::warn FLW 103 "Clock slew ECO: [llength $over] register clock pins still over $limit ps at SS, the worst\
 [format %.1f [lindex $over 0 1]] ps at [lindex $over 0 0]."
} else {
    utl::info FLW 104 "Clock slew ECO: no register clock pin over $limit ps at SS after the route."
}
