source flow/stage_report.tcl
# SLEW ECO
# The shift ECO routes the whole block again, and a net can come out of that route with far more resistance
# than its estimate had. In run signoff-320d a 64-load net behind a BUFx24 came out with 127 ps of wire delay and
# 383 ps of slew at FF on its far loads (limit 320 ps), where the repair before the route had seen none; the
# threshold swap cannot mend a wire. Here each net with a load pin within SLEW_ECO_MARGIN percent of the limit
# on the extraction has its loads split by position among new buffers of at most SLEW_ECO_FANOUT loads each.
# Only the new buffers and the cells that make room for them move, and the touched nets get new guides.
set database $build/5_3_eco_shift.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/legalize.tcl
source flow/legalize_fallback.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_shift.spef
}
read_sdc $::env(SDC_FILE)
report_stage 5_3_slew_before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SLEW_ECO_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 91 "No master $::env(SLEW_ECO_BUFFER)."
}

# NETS NEAR THE LIMIT
# The violator list at the tightened limit is written to a file, as in flow/vt_swap.tcl.
set limit [expr {$::env(SLEW_LIMIT_PS) * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
set slew_file $build/reports/5_3_slew_near.txt
sta::redirect_file_begin $slew_file
report_check_types -max_slew -violators
sta::redirect_file_end
set in [open $slew_file]
set slew_report [read $in]
close $in
set nets [dict create]
set parsed 0
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
        incr parsed
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
}
if {[regexp {VIOLATED} $slew_report] && $parsed == 0} {
    utl::error FLW 92 "Cannot parse the slew violators in $slew_file."
}
set_max_transition $::env(SLEW_LIMIT_PS) [current_design]

# NOTHING NEAR THE LIMIT
# With no net within the margin the routed block stands as the shift ECO left it, and is passed on as it is, in
# place of a whole detailed route that would change nothing the ECO needs (about 35 minutes at 7 threads).
if {[dict size $nets] == 0} {
    utl::info FLW 96 "Slew ECO: no net within $::env(SLEW_ECO_MARGIN)% of the slew limit; the shift ECO's routed\
 block is passed on unchanged."
    write_db $build/5_3_slew.odb
    file copy -force $build/5_3_eco_shift.spef $build/5_3_slew.spef
    report_stage 5_3_slew
    exit
}

# WHAT THE ROUTED BLOCK HOLDS
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
array set was_placed {}
foreach inst [$block getInsts] {
    set was_placed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
array set had_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set had_pins([$net getName]) [net_pins $net]
    }
}

source flow/route_layers.tcl
global_route -start_incremental

# SPLIT
# Loads are sorted by x and cut into equal groups; each group gets a buffer at its centre, driven by the old net.
# Clock nets, nets driven by a port and nets of one load are left, and listed.
set buffers 0
set left {}
foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getBTermCount] > 0} {
        lappend left $name
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y $iterm]
        }
    }
    set count [llength $loads]
    if {$count < 2} {
        lappend left $name
        continue
    }
    set groups [expr {max(2, ($count + $::env(SLEW_ECO_FANOUT) - 1) / $::env(SLEW_ECO_FANOUT))}]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set start 0} {$start < $count} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        set x [expr {$sum_x / [llength $group] - [$buffer_master getWidth] / 2}]
        set y [expr {$sum_y / [llength $group] - [$buffer_master getHeight] / 2}]
        set buffer [odb::dbInst_create $block $buffer_master "slew_eco_$buffers"]
        set out [odb::dbNet_create $block "slew_eco_net_$buffers"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $out
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffers
    }
    utl::info FLW 93 "Slew ECO: $name, $count loads in $groups groups."
}
if {[llength $left]} {
    utl::warn FLW 94 "Slew ECO left [llength $left] nets that it cannot split: [join [lrange $left 0 9] {, }]"
}
global_connect

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists was_placed($name)] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
legalize_or_reach $locked
check_placement -verbose

# TOUCHED NETS
# A net is touched when it is new, when its pins changed, or when one of its cells moved. Their wires are taken
# off before the global route takes their new pins.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists had_pins($name)] || $had_pins($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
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
utl::info FLW 95 "Slew ECO: $buffers buffers on [expr {[dict size $nets] - [llength $left]}] nets,\
 [dict size $touched] nets touched."
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $build/reports/5_3_slew_congestion.rpt
route_or_stop -end_incremental

# ROUTE
# Routed again with the other wires kept, the router stopped on pins without an access point (DRT-1231) away
# from the split nets, and after two such stops, with the wires around each taken off, it ended with 1,904
# violations (run signoff-320e, first trial). So every signal wire is taken off and the block is routed again
# along its guides, as in the shift ECO.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/routed_views.tcl
route_in_detail 5_3_slew
global_connect
write_routed_views 5_3_slew
