source flow/stage_report.tcl
set database $build/5_3_port.odb
set ::clock_tree_built 1
source flow/open.tcl
# The SDC is read again on the extraction, so that the port budgets count from the extracted mean arrival, as
# in sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_port.spef
}
read_sdc $::env(SDC_FILE)
report_stage 5_3_vt_swap_before

# VT SWAP
# The whole route of each ECO moves wires again, so the last few misses of setup and slew are mended here by
# threshold voltage alone: a cell's LVT and SLVT twins share its footprint and pins, so no wire changes. Cells
# on failing setup paths and drivers of pins over the slew limit go one step faster (R to L, L to SL), for up
# to VT_SWAP_ROUNDS rounds. Paths within VT_SWAP_SETUP_MARGIN ps of failing count too, since the final
# database's extraction, after fill, read setup 3.7 to 4.5 ps worse than this stage (run repair-900b).
set block [ord::get_db_block]
set db [ord::get_db]
proc faster {inst {flops 0}} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(ICG|DLL|DHL|TAP|FILL|DECAP)} $name] ||
        (!$flops && [regexp {^(DFF|SDF)} $name]) || [on_clock_net $inst]} {
        return 0
    }
    set hold_cell [string match HB* $name]
    if {$hold_cell} {
        set hold_before [hold_worst]
    }
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        set twin_master [$::db findMaster $twin]
        if {$twin_master ne "NULL"} {
            $inst swapMaster $twin_master
            if {$hold_cell && [hold_worst] < min($hold_before, $::env(VT_SWAP_HOLD_FLOOR))} {
                $inst swapMaster $master
                return 0
            }
            lappend ::round_swaps [list $inst $master]
            return 1
        }
    }
    return 0
}
proc inst_of_pin {name} {
    set cut [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]]
    }
    return $inst
}
# A faster clock buffer moves the arrival at its registers: a swap of 33 cells, the ungated tree's buffers among
# them, took hold at SS from +22.2 to -10.7 ps on a scan link (run signoff-320b), so none is swapped. A hold
# cell that delays a port for its registers can also stand on the port's path to a clock gate's enable: it is
# swapped only while hold stays at VT_SWAP_HOLD_FLOOR ps or where it stood. A round that takes hold below that
# is undone and ends the swap.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc hold_worst {} {
    return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
set swapped 0
for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
    set cells {}
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(VT_SWAP_SETUP_MARGIN) -group_path_count 200 \
        -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [inst_of_pin [get_full_name $pin]]
            if {$inst ne "NULL"} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    # The violator list is written to a file: a string redirect caught only its title.
    set slew_file $::build/reports/5_3_vt_swap_slew.txt
    sta::redirect_file_begin $slew_file
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set in [open $slew_file]
    set slew_report [read $in]
    close $in
    foreach line [split $slew_report \n] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [inst_of_pin [get_full_name $driver]]
                if {$inst ne "NULL"} {
                    dict set drivers [$inst getName] $inst
                }
            }
        }
    }
    # Flops on setup paths keep their clock-to-output and hold; a flop that drives a slew miss is swapped.
    set hold_before [hold_worst]
    set ::round_swaps {}
    set count 0
    dict for {name inst} $cells {
        incr count [faster $inst]
    }
    dict for {name inst} $drivers {
        incr count [faster $inst 1]
    }
    utl::info FLW 70 "VT swap round $round: $count of [expr {[dict size $cells] + [dict size $drivers]}] cells one\
 step faster."
    set hold_after [hold_worst]
    if {$hold_after < min($hold_before, $::env(VT_SWAP_HOLD_FLOOR))} {
        foreach swap $::round_swaps {
            lassign $swap inst master
            $inst swapMaster $master
        }
        utl::warn FLW 72 [format "VT swap round %d took hold from %.1f to %.1f ps: its %d swaps undone." $round \
            $hold_before $hold_after $count]
        break
    }
    incr swapped $count
    if {$count == 0} {
        break
    }
}
utl::info FLW 71 "VT swap: $swapped swaps."
report_stage 5_3_vt_swap
# GRADE STEPS
# Steps of a speed grade after the Vt swap, where the grade's settings file names a script in VT_SWAP_POST_TCL.
if {[info exists ::env(VT_SWAP_POST_TCL)]} {
    source $::env(VT_SWAP_POST_TCL)
}

write_db $build/5_3_vt_swap.odb
file copy -force $build/5_3_port.spef $build/5_3_vt_swap.spef
