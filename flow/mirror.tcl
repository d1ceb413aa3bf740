# Mirroring that repeats: each placed core cell is flipped about its vertical axis where that shortens the
# half-perimeter wire length of its nets. Cells are visited in database order, nets of more than max_pins pins
# count as fixed, and a flip is kept only when it gains at least one database unit.
# The stock optimize_mirroring visits nets of equal length in heap-address order, which varies with the
# session's earlier multithreaded work. In the three builds of run signoff-320, from byte-identical placed
# databases, it left one flop of the tree stage's 20,083 or 20,084 mirrored cells in a different orientation,
# and every later stage differed. On the tree stage's database with every cell set back to its row's
# orientation, optimize_mirroring shortened the wire length from 386,526 to 378,514 um, and mirror_cells to
# 378,403 um in 24 s.
proc net_hpwl {net} {
    set first 1
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { continue }
        if {$first} {
            set x0 $x; set x1 $x; set y0 $y; set y1 $y; set first 0
        } else {
            if {$x < $x0} { set x0 $x } elseif {$x > $x1} { set x1 $x }
            if {$y < $y0} { set y0 $y } elseif {$y > $y1} { set y1 $y }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$first} {
            set x0 $x; set x1 $x; set y0 $y; set y1 $y; set first 0
        } else {
            if {$x < $x0} { set x0 $x } elseif {$x > $x1} { set x1 $x }
            if {$y < $y0} { set y0 $y } elseif {$y > $y1} { set y1 $y }
        }
    }
    if {$first} { return 0 }
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Sets the orientation and keeps the cell's outline where it was (odb's setOrient turns the cell about its
# origin).
proc set_orient {inst orient} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient $orient
    set box [$inst getBBox]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - [$box xMin]}] [expr {$ly + $y - [$box yMin]}]
}

proc mirror_cells {{max_pins 64} {passes 3}} {
    array set flip {R0 MY MY R0 MX R180 R180 MX}
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} { continue }
        if {[[$inst getMaster] getType] ne "CORE"} { continue }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} { continue }
            if {[$net getITermCount] + [$net getBTermCount] > $max_pins} { continue }
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
        if {[llength $nets]} { lappend candidates $inst $nets }
    }
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set flipped 0
        set gain 0
        foreach {inst nets} $candidates {
            set before 0
            foreach net $nets { incr before [net_hpwl $net] }
            set orient [$inst getOrient]
            set_orient $inst $flip($orient)
            set after 0
            foreach net $nets { incr after [net_hpwl $net] }
            if {$after < $before} {
                incr flipped
                incr gain [expr {$before - $after}]
            } else {
                set_orient $inst $orient
            }
        }
        utl::info FLW 90 "Mirroring pass $pass: [expr {[llength $candidates] / 2}] cells, $flipped flipped, [format %.1f [expr {$gain / 1000.0}]] um shorter."
        incr total $flipped
        if {!$flipped} { break }
    }
    return $total
}
