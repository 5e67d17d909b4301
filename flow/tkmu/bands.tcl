# -----------------------------------------------------------------------------
# bands.tcl : band of every top cell, from its unit and its nets
# -----------------------------------------------------------------------------

# Synthesis keeps unit names on registers only. A register takes the band
# of its unit; every other cell then takes the band that most of its
# neighbours already have, pass by pass, starting from the registers, the
# SRAMs, the ports and the tile pins (south or north edge). Nets with more
# than max_fanout pins (clock, reset, scan enable) are not followed.
proc assign_bands {south_units north_units split_y max_fanout} {
    set block [ord::get_db_block]
    set split [ord::microns_to_dbu $split_y]
    array set band {}

    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![$inst isBlock]} {
            continue
        }
        if {[$inst isBlock]} {
            if {[[$inst getMaster] getName] ne "tkmu_tile"} {
                set band($inst) south
            }
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        foreach {name patterns} [list south $south_units north $north_units] {
            foreach pattern $patterns {
                if {[string match $pattern $plain]} {
                    set band($inst) $name
                    break
                }
            }
        }
    }

    # Fixed pins on a net vote for the band they lie in
    array set pin_vote {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
            continue
        }
        set votes {}
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend votes [expr {$y < $split ? "south" : "north"}]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "tkmu_tile"} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend votes [expr {$y < $split ? "south" : "north"}]
                }
            }
        }
        if {[llength $votes]} {
            set pin_vote($net) $votes
        }
    }

    set open {}
    foreach inst [$block getInsts] {
        if {![info exists band($inst)] && ![$inst isFixed] && ![$inst isBlock]} {
            lappend open $inst
        }
    }

    for {set pass 0} {[llength $open] && $pass < 100} {incr pass} {
        set still {}
        set decided {}
        foreach inst $open {
            set south 0
            set north 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set terms [$net getITerms]
                if {[llength $terms] > $max_fanout} {
                    continue
                }
                if {[info exists pin_vote($net)]} {
                    foreach vote $pin_vote($net) {
                        incr $vote
                    }
                }
                foreach other $terms {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [info exists band($neighbour)]} {
                        incr $band($neighbour)
                    }
                }
            }
            if {$south + $north == 0} {
                lappend still $inst
            } else {
                lappend decided $inst [expr {$north > $south ? "north" : "south"}]
            }
        }
        if {![llength $decided]} {
            break
        }
        foreach {inst name} $decided {
            set band($inst) $name
        }
        set open $still
    }

    # Cells that nothing reaches stay with the south band
    foreach inst $open {
        set band($inst) south
    }
    return [array get band]
}

# Split the core at split_y into a south and a north region and put every
# movable cell into the region of its band. Returns the regions.
proc guide_bands {bands split_y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set split [ord::microns_to_dbu $split_y]
    set regions [dict create \
        south [odb::dbRegion_create $block south_band] \
        north [odb::dbRegion_create $block north_band]]
    odb::dbBox_create [dict get $regions south] [$die xMin] [$die yMin] [$die xMax] $split
    odb::dbBox_create [dict get $regions north] [$die xMin] $split [$die xMax] [$die yMax]

    foreach {inst name} $bands {
        if {![$inst isBlock]} {
            [dict get $regions $name] addInst $inst
        }
    }
    return [dict values $regions]
}
