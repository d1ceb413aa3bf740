# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 60 "$name is not set."
    }
    return $::env($name)
}
set corner [setting RECORD_CORNER]
set mode [setting RECORD_MODE]
set database [setting RECORD_DB]
set spef [setting RECORD_SPEF]
set report_dir [setting RECORD_DIR]
set reports [setting RECORD_REPORTS]
foreach file [list $database $spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        utl::error FLW 61 "Cannot read $file."
    }
}
foreach report $reports {
    if {$report ni {setup hold ports exceptions hold_buffers}} {
        utl::error FLW 62 "Unknown report $report: setup, hold, ports, exceptions or hold_buffers."
    }
}
file mkdir $report_dir

# LIBRARIES
# One corner a session, as in flow/clock_report.tcl, so that no figure mixes corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
switch -- $corner {
    SS { set libs $::env(SLOW_LIBS) }
    TT { set libs [string map {_SS_ _TT_} $::env(SLOW_LIBS)] }
    FF { set libs $::env(FAST_LIBS) }
    default { utl::error FLW 63 "Unknown corner $corner: SS, TT or FF." }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
# The SPEF goes in ahead of the SDC, because the port budgets are set against the mean clock arrival at the time
# the SDC is read. Read after it, the input and output delays are referenced to the tree without wire loads.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    utl::error FLW 64 "Cannot parse report_parasitic_annotation:\n$annotation"
}
# A driver without loads (an unused input port, a spare output) has no parasitics to annotate.
set listed_names [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match Found* $name]} {
        dict set listed_names $name 0
    }
}
set unannotated {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers [lmap pin [$net getITerms] { if {[$pin getIoType] ne "OUTPUT"} continue; $pin getName }]
    set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend drivers [$port getName]
        } else {
            incr loads
        }
    }
    foreach driver $drivers {
        set driver [string map {\\ {}} $driver]
        if {[dict exists $listed_names $driver]} {
            dict set listed_names $driver 1
            if {$loads > 0} {
                lappend unannotated $driver
            }
        }
    }
}
set unknown [dict keys [dict filter $listed_names value 0]]
if {[llength $unknown] > 0} {
    set open_outputs [dict create]
    foreach instance [$block getInsts] {
        foreach pin [$instance getITerms] {
            if {[$pin getNet] eq "NULL" && [$pin getIoType] eq "OUTPUT"} {
                dict set open_outputs [string map {\\ {}} [$pin getName]] 1
            }
        }
    }
    set unknown [lmap name $unknown { if {[dict exists $open_outputs $name]} continue; set name }]
}
if {[llength $unknown] > 0} {
    utl::error FLW 65 "Unannotated drivers that drive no net of the block: [join [lrange $unknown 0 4] {, }]."
}
if {[llength $unannotated] > 0} {
    utl::error FLW 66 "[llength $unannotated] loaded nets have no parasitics in $spef, for example\
        [join [lrange $unannotated 0 4] {, }]."
}

# CONSTRAINTS
# The SDC is sourced with its exception commands recorded, so that each can be matched with its line and the
# comment above it. read_sdc would hand the commands to the interpreter without their line numbers. The timer
# parses the command text of every frame on the stack, so the wrapper's frames must hold plain lists.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups}
set exceptions {}
foreach command $exception_commands {
    rename ::$command ::record_$command
    proc ::$command {args} [format {
        set caller [info frame -1]
        if {[dict get $caller type] eq "source"} {
            set line [dict get $caller line]
        } else {
            set line 0
        }
        lappend ::exceptions [list %1$s $line $args]
        set call [linsert $args 0 ::record_%1$s]
        uplevel 1 $call
    } $command]
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach command $exception_commands {
    rename ::$command {}
    rename ::record_$command ::$command
}
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode scan_en is left free,
# as in the shift ECO. D and SI paths are then timed alike and the gated registers keep their clocks.
set freed_lines {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach exception $exceptions {
        lassign $exception command line arguments
        if {$command eq "set_case_analysis" && [get_name [lindex $arguments 1]] eq "scan_en"} {
            lappend freed_lines $line
        }
    }
}
source $::env(RC_FILE)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc endpoint_names {path_ends} {
    set names [dict create]
    foreach path_end $path_ends {
        dict set names [get_full_name [$path_end pin]] 1
    }
    return $names
}

# TIMED ENDPOINTS
set timed [dict merge \
    [endpoint_names [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]] \
    [endpoint_names [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]]]
if {[dict size $timed] == 0} {
    utl::error FLW 67 "No timed endpoint in $mode mode at $corner."
}

# WORST PATHS
# Cell delay counts every arc through an instance, the launch flop's clock-to-output included. Wire delay counts
# every arc from a driver to a load pin. Logic depth counts the instances on the data path after the launch flop,
# buffers and hold cells among them. For a path from a port, launch is the budget's reference arrival plus the
# external delay.
proc path_report {side file} {
    global corner mode
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set candidates [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    set candidates [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $candidates]
    set seen [dict create]
    set rows {}
    foreach path_end $candidates {
        set endpoint [get_full_name [$path_end pin]]
        if {[dict exists $seen $endpoint] || [llength $rows] == 10} {
            continue
        }
        dict set seen $endpoint 1
        set points [get_property $path_end points]
        set start_pin [get_property [lindex $points 0] pin]
        set previous [get_property [lindex $points 0] arrival]
        set cell 0.0
        set wire 0.0
        set depth 0
        set from_register [expr {![$start_pin is_top_level_port]}]
        foreach point [lrange $points 1 end] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set step [expr {$arrival - $previous}]
            set previous $arrival
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $step}]
                incr depth
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set arrival [ps [$path_end data_arrival_time]]
        set launch [expr {$arrival - $cell - $wire}]
        set launch_output ""
        if {$from_register && [get_property $start_pin direction] eq "output"} {
            set launch_output [get_full_name $start_pin]
        } elseif {$from_register} {
            incr depth -1
        }
        set capture [ps [$path_end target_clk_delay]]
        if {[$path_end is_path_delay]} {
            set kind [expr {$side eq "max" ? "max delay" : "min delay"}]
        } elseif {[$path_end is_output_delay]} {
            set kind "output"
        } else {
            set kind [$path_end check_role]
        }
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
        }
        lappend rows [list [get_full_name [get_property $path_end startpoint]] $endpoint $kind {*}$clocks \
            $depth $cell $wire $launch $capture [expr {$capture - $launch}] \
            $arrival [ps [$path_end data_required_time]] [ps [$path_end slack]] $launch_output]
    }

    # LAUNCH CLOCK
    # A path from a register starts at its output, so the launch column would carry the clock-to-output. That
    # goes to the cell delay, and the launch is the arrival at the register's clock pin. The pins are looked up
    # once the paths are read, since a new query can leave the path objects stale.
    set rows [lmap row $rows {
        lassign $row start end kind start_clock end_clock depth cell wire launch capture skew arrival required \
            slack launch_output
        if {$launch_output ne ""} {
            set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects [get_pins $launch_output]] \
                -filter "is_register_clock == 1"] 0]
            if {$clock_pin eq ""} {
                utl::error FLW 78 "No clock pin on the register of $launch_output."
            }
            set latency [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            set cell [expr {$cell + $launch - $latency}]
            set launch $latency
            set skew [expr {$capture - $launch}]
        }
        list $start $end $kind $start_clock $end_clock $depth $cell $wire $launch $capture $skew $arrival $required \
            $slack
    }]
    if {[llength $rows] == 0} {
        utl::error FLW 68 "No $check path found in $mode mode at $corner."
    }

    set channel [open $file w]
    puts $channel "Worst $check paths, $mode mode, $corner, one path per endpoint, times in ps"
    puts $channel ""
    puts $channel [format "%3s %-8s %-8s %-8s %5s %8s %8s %8s %8s %8s %8s %8s %8s" \
        "" check launch capture depth cell wire "clk lnch" "clk capt" skew arrival required slack]
    set index 0
    foreach row $rows {
        lassign $row start end kind start_clock end_clock depth cell wire launch capture skew arrival required slack
        puts $channel [format "%3d %-8s %-8s %-8s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            [incr index] $kind $start_clock $end_clock $depth $cell $wire $launch $capture $skew $arrival $required \
            $slack]
        puts $channel "      from $start"
        puts $channel "      to   $end"
    }
    close $channel
    return [lindex $rows 0]
}

if {"setup" in $reports} {
    set worst [path_report max $report_dir/paths_setup_${mode}_$corner.rpt]
    puts "Worst setup, $mode at $corner: [format %.1f [lindex $worst end]] ps at [lindex $worst 1]"
}
if {"hold" in $reports} {
    set worst [path_report min $report_dir/paths_hold_${mode}_$corner.rpt]
    puts "Worst hold, $mode at $corner: [format %.1f [lindex $worst end]] ps at [lindex $worst 1]"
}

# PORT GROUPS
# The worst slack of the paths from each group's inputs and to its outputs, setup at this corner in a session
# that records setup and hold in one that records hold. A group without a timed path fails the report.
proc port_group_slack {delay patterns} {
    set worst ""
    foreach direction {input output} option {-from -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] == 0} {
            continue
        }
        foreach path_end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1] {
            set slack [ps [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
if {"ports" in $reports} {
    set groups {
        fetch_in {fetch_in_*}
        fetch_out {fetch_out_*}
        retire {retire0_* retire1_*}
        retire_ready {retire_ready}
        update {update_valid update_record*}
        apb {apb_*}
        scan_in {scan_in*}
        scan_out {scan_out*}
    }
    set sides {}
    if {"setup" in $reports} { lappend sides max setup }
    if {"hold" in $reports} { lappend sides min hold }
    if {[llength $sides] == 0} {
        utl::error FLW 83 "The port report needs setup or hold in the same session."
    }
    set channel [open $report_dir/ports_${mode}_$corner.rpt w]
    puts $channel "Worst slack (ps) of the paths from and to each port group, $mode mode, $corner"
    puts $channel [join [concat [list [format %-14s group]] [lmap check [dict values $sides] { format %10s $check }]]]
    dict for {name patterns} $groups {
        set row {}
        foreach {delay check} $sides {
            set slack [port_group_slack $delay $patterns]
            if {$slack eq ""} {
                close $channel
                utl::error FLW 84 "No timed $check path from or to the $name ports ($patterns)."
            }
            lappend row [format %.1f $slack]
        }
        puts $channel [join [concat [list [format %-14s $name]] [lmap value $row { format %10s $value }]]]
    }
    close $channel
    puts "Port groups: $report_dir/ports_${mode}_$corner.rpt"
}

# EXCEPTIONS
# Coverage is counted on the timer's own paths, one per endpoint, through the exception's -from, -through and -to.
# A max or min delay counts on its own side and a multicycle on the side that it moves. The timer drops a false
# path, so one that cuts only hold counts on the setup side and the other way round, and one that cuts both is
# unset while it is counted and then set again. Case analysis and disabled arcs count the timed endpoints in the
# fanout of their pins, arcs disabled or not.
# A run of exceptions of one command shares the comment above the first of them.
proc comment_above {lines line command} {
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        set continued [expr {$index > 0 && [string index [lindex $lines $index-1] end] eq "\\"}]
        if {$continued || [string match "$command *" $text]} {
            incr index -1
        } else {
            break
        }
    }
    set comment {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
        set comment [linsert $comment 0 [string trimleft [string trim [lindex $lines $index]] "# "]]
        incr index -1
    }
    return [join $comment " "]
}

proc path_filter {arguments} {
    set filter {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend filter $word [lindex $arguments [incr index]]
        } elseif {$word in {-setup -hold}} {
            lappend sides $word
        } elseif {$word in {-comment -reference_pin}} {
            incr index
        }
    }
    return [list $filter $sides]
}

proc covered_paths {side filter {constrained_only 0}} {
    set path_ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 10000000 \
        -endpoint_path_count 1 -unconstrained]
    if {$constrained_only} {
        set path_ends [lmap path_end $path_ends { if {![$path_end is_path_delay]} continue; set path_end }]
    }
    return [endpoint_names $path_ends]
}

proc fanout_endpoints {pins} {
    set found [dict create]
    foreach pin [get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
        dict set found [get_full_name $pin] 1
    }
    return $found
}

if {"exceptions" in $reports} {
    set channel [open $::env(SDC_FILE) r]
    set sdc_lines [split [read $channel] \n]
    close $channel
    set rows {}
    set excepted [dict create]
    set missing {}
    foreach exception $exceptions {
        lassign $exception command line arguments
        if {$line == 0} {
            utl::error FLW 69 "$command was not called from a line of $::env(SDC_FILE)."
        }
        set reason [comment_above $sdc_lines $line $command]
        if {[llength [split $reason]] < 3} {
            lappend missing "line $line ($command)"
        }
        lassign [path_filter $arguments] filter sides
        switch -- $command {
            set_max_delay { set covered [covered_paths max $filter 1] }
            set_min_delay { set covered [covered_paths min $filter 1] }
            set_multicycle_path {
                set covered [covered_paths [expr {"-hold" in $sides ? "min" : "max"}] $filter]
            }
            set_false_path {
                if {$sides eq "-hold"} {
                    set covered [covered_paths max $filter]
                } elseif {$sides eq "-setup"} {
                    set covered [covered_paths min $filter]
                } else {
                    unset_path_exceptions {*}$filter
                    set covered [dict merge [covered_paths max $filter] [covered_paths min $filter]]
                    set_false_path {*}$arguments
                }
            }
            set_case_analysis {
                set covered [fanout_endpoints [lindex $arguments 1]]
            }
            set_disable_timing {
                set objects [lindex [lmap word $arguments { if {[string match -* $word]} continue; set word }] 0]
                set pins [concat [get_pins -quiet $objects] [get_pins -quiet -of_objects [get_cells -quiet $objects]]]
                if {[llength $pins] == 0} {
                    utl::error FLW 70 "set_disable_timing on line $line names no instance or pin."
                }
                set covered [fanout_endpoints $pins]
            }
            default {
                utl::error FLW 71 "No coverage count for $command on line $line."
            }
        }
        if {[dict size $covered] == 0} {
            utl::error FLW 72 "$command on line $line covers no endpoint in $mode mode."
        }
        if {$command in {set_case_analysis set_disable_timing}} {
            set still_timed [llength [lmap name [dict keys $covered] { if {![dict exists $timed $name]} continue }]]
            set count [format "%d endpoints in the fanout, %d of them timed" [dict size $covered] $still_timed]
        } else {
            set excepted [dict merge $excepted $covered]
            set count [format "%d timed endpoints" [dict size $covered]]
        }
        lappend rows [list $line [string trim [lindex $sdc_lines $line-1]] $command [dict size $covered] $count $reason]
    }
    if {[llength $rows] == 0} {
        utl::error FLW 73 "The SDC sets no exception in $mode mode."
    }
    if {[llength $missing] > 0} {
        utl::error FLW 74 "Exceptions without a written reason in $::env(SDC_FILE): [join $missing {, }]."
    }

    set channel [open $report_dir/exceptions_$mode.rpt w]
    puts $channel "Timing exceptions of [file tail $::env(SDC_FILE)] in $mode mode, counted at $corner"
    puts $channel ""
    set path_total 0
    foreach row $rows {
        lassign $row line text command size count reason
        if {$line in $freed_lines} {
            append count ", with the constant left off in this record"
        }
        puts $channel "line $line, $count"
        puts $channel "    $text"
        puts $channel "    reason: $reason"
        puts $channel ""
        if {$command ni {set_case_analysis set_disable_timing}} {
            incr path_total $size
        }
    }
    puts $channel [format "%d timed endpoints, %d of them under a path exception (%.1f%%)." [dict size $timed] \
        [dict size $excepted] [expr {100.0 * [dict size $excepted] / [dict size $timed]}]]
    puts $channel "The path exceptions' counts add up to $path_total, since several exceptions can cover one endpoint."
    close $channel
    puts "Exceptions, $mode: [llength $rows], [dict size $excepted] of [dict size $timed] timed endpoints excepted"
}

# HOLD BUFFERS
# A hold cell is followed forward through buffers to the pins that it feeds. Where it feeds logic, the register
# and macro pins in that logic's fanout are taken. Each buffer then gets the first class that one of its endpoints
# has, in the order scan input, SRAM input, crossing, functional. An endpoint is a crossing when no path through
# the buffer is launched by the clock that captures it.
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc launch_clocks {pin} {
    set clocks [dict create]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set tag [[$paths next] tag]
                if {[regexp {^\S+ \S+ \S+ (\S+) } $tag -> clock] && [get_clocks -quiet $clock] ne ""} {
                    dict set clocks $clock 1
                }
            }
            $paths finish
        }
    }
    return [dict keys $clocks]
}

proc capture_clocks {instance} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    return [lsort -unique $clocks]
}

proc endpoint_class {pin launch} {
    if {[$pin is_top_level_port]} {
        return functional
    }
    set instance [$pin instance]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {[string match SDFH* [$master getName]] && [get_property $pin lib_pin_name] eq "SI"} {
        return "scan input"
    }
    set capture [capture_clocks $instance]
    if {[llength $capture] > 0 && [llength $launch] > 0} {
        set crossing 1
        foreach clock $launch {
            if {$clock in $capture} {
                set crossing 0
            }
        }
        if {$crossing} {
            return crossing
        }
    }
    return functional
}

if {"hold_buffers" in $reports} {
    sta::worst_slack_cmd min
    set classes {"scan input" "SRAM input" crossing functional}
    set counts [dict create]
    foreach class $classes {
        dict set counts $class 0
    }
    # STAGES
    # Each cell counts for the first stage whose database holds it; a cell in none came later (the swap).
    set first_stage [dict create]
    set stages {}
    if {[info exists ::env(RECORD_STAGE_LISTS)]} {
        foreach item $::env(RECORD_STAGE_LISTS) {
            lassign [split $item :] stage list
            if {![file readable $list]} {
                utl::error FLW 77 "No hold cell list for stage $stage: $list."
            }
            lappend stages $stage
            set channel [open $list]
            foreach name [split [string trim [read $channel]] \n] {
                if {$name ne "" && ![dict exists $first_stage $name]} {
                    dict set first_stage $name $stage
                }
            }
            close $channel
        }
    }
    lappend stages later
    set stage_counts [dict create]
    set masters [dict create]
    set mixed 0
    set through_logic 0
    set names {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {![string match HB*xp67* [$master getName]] && ![string match hold* [$instance getName]]} {
            continue
        }
        lappend names [$instance getName]
        dict incr masters [$master getName]
        set output [lindex [lmap term [$instance getITerms] { if {[$term getIoType] ne "OUTPUT"} continue; set term }] 0]
        set launch [launch_clocks [get_pins [$instance getName]/[[$output getMTerm] getName]]]

        # Forward through buffers
        set endpoints {}
        set logic_pins {}
        set nets [list [$output getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    lappend endpoints [get_ports [$port getName]]
                }
            }
            foreach term [$net getITerms] {
                if {[$term getIoType] ne "INPUT"} {
                    continue
                }
                set sink [$term getInst]
                set sink_master [$sink getMaster]
                set pin [get_pins [$sink getName]/[[$term getMTerm] getName]]
                if {[is_buffer $sink_master]} {
                    foreach next [$sink getITerms] {
                        if {[$next getIoType] eq "OUTPUT"} {
                            lappend nets [$next getNet]
                        }
                    }
                } elseif {[$sink_master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$sink_master getName]]} {
                    lappend endpoints $pin
                } else {
                    lappend logic_pins $pin
                }
            }
        }
        if {[llength $logic_pins] > 0} {
            incr through_logic
            foreach pin [get_fanout -from $logic_pins -flat -endpoints_only -trace_arcs all] {
                lappend endpoints $pin
            }
        }
        if {[llength $endpoints] == 0} {
            utl::error FLW 75 "Hold cell [$instance getName] feeds no register, macro or port."
        }
        set found [lsort -unique [lmap pin $endpoints { endpoint_class $pin $launch }]]
        if {[llength $found] > 1} {
            incr mixed
        }
        set stage [expr {[dict exists $first_stage [$instance getName]] ? \
            [dict get $first_stage [$instance getName]] : "later"}]
        foreach class $classes {
            if {$class in $found} {
                dict incr counts $class
                dict incr stage_counts "$stage,$class"
                break
            }
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 76 "No hold cell in $database."
    }

    set channel [open $report_dir/hold_buffers.rpt w]
    puts $channel "Hold cells by the endpoints that they feed, $mode mode, $corner"
    puts $channel ""
    puts $channel [format "%-12s %7s" class cells]
    foreach class $classes {
        puts $channel [format "%-12s %7d" $class [dict get $counts $class]]
    }
    puts $channel [format "%-12s %7d" total [llength $names]]
    puts $channel ""
    if {[llength $stages] > 1} {
        puts $channel "By the stage that added them:"
        puts $channel [format "%-18s %11s %11s %9s %11s" stage "scan input" "SRAM input" crossing functional]
        foreach stage $stages {
            set row [lmap class $classes {
                expr {[dict exists $stage_counts "$stage,$class"] ? [dict get $stage_counts "$stage,$class"] : 0}
            }]
            puts $channel [format "%-18s %11d %11d %9d %11d" $stage {*}$row]
        }
        puts $channel ""
    }
    puts $channel [format "%-22s %7s" cell count]
    dict for {name count} $masters {
        puts $channel [format "%-22s %7d" $name $count]
    }
    puts $channel ""
    puts $channel "$mixed cells feed endpoints of more than one class and are counted once, in the first of them."
    puts $channel "$through_logic cells feed logic ahead of their registers."
    set numbered [lsearch -all -inline -regexp $names {^hold[0-9]+$}]
    if {[llength $numbered] == [llength $names]} {
        set numbers [lsort -integer [lmap name $numbered { string range $name 4 end }]]
        puts $channel "Every name is holdN, N from [lindex $numbers 0] to [lindex $numbers end], so the names tell no\
            stage."
    } else {
        puts $channel "[expr {[llength $names] - [llength $numbered]}] names differ from holdN:\
            [join [lrange [lsearch -all -inline -not -regexp $names {^hold[0-9]+$}] 0 9] {, }]"
    }
    close $channel
    puts "Hold cells: [join [lmap class $classes { format "%s %d" $class [dict get $counts $class] }] {, }]"
}
