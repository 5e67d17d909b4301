# -----------------------------------------------------------------------------
# floorplan.tcl : die sizing, rows, taps and pins
# -----------------------------------------------------------------------------

namespace eval flow {}

# Width and height of a site, in um
proc flow::site_size {name} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    foreach library [$db getLibs] {
        set site [$library findSite $name]
        if {$site ne "NULL"} {
            return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
        }
    }
    error "flow: no site $name"
}

# Area of one master, in um2
proc flow::master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "flow: no cell $name"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sites in a row such that cell_area, with taps every tap_distance um and
# one at each row end, fills the core to the given utilization
proc flow::core_sites {cell_area utilization rows site tap_cell tap_distance} {
    lassign [flow::site_size $site] site_width row_height
    set height [expr {$rows * $row_height}]
    set tap_area [flow::master_area $tap_cell]
    set width [expr {$cell_area / $utilization / $height}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set taps [expr {$rows * (2 + floor($width / $tap_distance))}]
        set width [expr {($cell_area + $taps * $tap_area) / $utilization / $height}]
    }
    return [expr {int(ceil($width / $site_width))}]
}

# Ports of the block whose names match any of the patterns
proc flow::port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Confine the ports that match the patterns to one edge (top, bottom, left, right)
proc flow::edge_pins {edge patterns} {
    set names [flow::port_names $patterns]
    if {![llength $names]} {
        error "flow: no port matches $patterns"
    }
    set_io_pin_constraint -region $edge:* -pin_names $names
    return [llength $names]
}

# Ports that no edge rule names
proc flow::free_ports {patterns} {
    set named [flow::port_names $patterns]
    set free {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name ni $named && [$bterm getSigType] ni {POWER GROUND}} {
            lappend free $name
        }
    }
    return $free
}
