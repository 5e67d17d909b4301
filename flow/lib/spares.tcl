# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

namespace eval flow {}

# Rows of the group plan: {kind master count groups}
proc flow::spare_plan {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            close $file
            error "flow: $path: expected four fields in '$line'"
        }
        lappend rows $fields
    }
    close $file
    return $rows
}

# Input pins of a master, by name
proc flow::input_pins {master} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Group sites that bring every register within reach um of a group. The
# register places go to spare_sites.py, which returns the sites.
proc flow::spare_sites {registers reach} {
    set register_file [flow::build_path spare_registers.txt]
    set site_file [flow::build_path spare_sites.txt]
    set file [open $register_file w]
    foreach inst $registers {
        lassign [flow::centre $inst] x y
        puts $file [format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $file
    puts [exec python3 [file join $flow::library spare_sites.py] --registers $register_file \
        --reach $reach --out $site_file]
    set sites {}
    set file [open $site_file]
    foreach line [split [string trim [read $file]] \n] {
        lappend sites $line
    }
    close $file
    return $sites
}

# One group at {x y} um, named spare_BAND_NNN_KINDk. Every input but a
# flop's clock and scan pins goes to a tie cell of the group, which
# drives at most the plan's count of pins. The flops join the clock net
# given and the scan enable, and the chains take them when they are
# stitched. Returns the group's instances.
proc flow::spare_group {plan prefix index x y clock_net enable_net} {
    set block [ord::get_db_block]
    lassign [flow::site_size [flow::setting KIT_SITE]] site_width row_height
    set cells {}
    set tie_master ""
    set tie_fanout 0
    foreach row $plan {
        lassign $row kind master count groups
        if {$kind eq "tie"} {
            set tie_master $master
            set tie_fanout $count
            continue
        }
        if {$groups eq "fourth" && $index % 4 != 0} {
            continue
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${prefix}_$kind$copy $kind $master]
        }
    }

    # Cells side by side on two rows about the site
    set width 0.0
    foreach cell $cells {
        set master [[ord::get_db] findMaster [lindex $cell 2]]
        set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}]
    }
    set row_x [expr {$x - $width / 4}]
    set row_y [expr {round($y / $row_height) * $row_height}]
    set placed 0.0
    set insts {}
    set tied {}
    foreach cell $cells {
        lassign $cell name kind master
        set cell_x [expr {round(($row_x + $placed) / $site_width) * $site_width}]
        set cell_y $row_y
        if {$placed > $width / 2} {
            set cell_x [expr {round(($row_x + $placed - $width / 2) / $site_width) * $site_width}]
            set cell_y [expr {$row_y + $row_height}]
        }
        make_instance $name $master
        place_inst -name $name -location [list $cell_x $cell_y] -status PLACED
        set inst [$block findInst $name]
        lappend insts $inst
        set placed [expr {$placed + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        foreach pin [flow::input_pins $master] {
            if {$kind eq "flop" && $pin eq "CLK"} {
                [$inst findITerm $pin] connect $clock_net
            } elseif {$kind eq "flop" && $pin eq "SE"} {
                [$inst findITerm $pin] connect $enable_net
            } elseif {$kind ne "flop" || $pin ne "SI"} {
                lappend tied [$inst findITerm $pin]
            }
        }
    }

    # Tie cells, each on the next tie_fanout pins. A net must not share its
# cell's name, or a SPEF reader takes the net's nodes for that cell's pins.
    set tie_count [expr {int(ceil(double([llength $tied]) / $tie_fanout))}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set name ${prefix}_tie$tie
        make_instance $name $tie_master
        set tie_x [expr {round(($x + $tie * 0.5) / $site_width) * $site_width}]
        place_inst -name $name -location [list $tie_x [expr {$row_y - $row_height}]] -status PLACED
        set inst [$block findInst $name]
        set net [odb::dbNet_create $block ${name}_net]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        foreach iterm [lrange $tied [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend insts $inst
    }
    return $insts
}

# Register nearest to {x y} um
proc flow::nearest_register {registers x y} {
    set best ""
    set best_distance 0.0
    foreach inst $registers {
        lassign [flow::centre $inst] rx ry
        set distance [expr {abs([ord::dbu_to_microns $rx] - $x) + abs([ord::dbu_to_microns $ry] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Spare groups over the registers given, in the bands that band_of names
# for each site ({x y} in um to a band name). A group's flops take the
# clock of the nearest of clock_registers, so the tree puts them on a leaf
# beside it, and keep that register's name. Every cell but the flops is
# held against repair. Returns the number of groups.
proc flow::insert_spares {plan_file registers clock_registers reach band_of enable_net} {
    set plan [flow::spare_plan $plan_file]
    set sites {}
    foreach site [flow::spare_sites $registers $reach] {
        lassign $site x y
        lappend sites [list [{*}$band_of $x $y] $x $y]
    }
    set sites [lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $sites]]]
    set index 0
    set area 0.0
    foreach site $sites {
        lassign $site band x y
        set prefix [format "spare_%s_%03d" $band $index]
        set register [flow::nearest_register $clock_registers $x $y]
        set clock_net [[$register findITerm CLK] getNet]
        foreach inst [flow::spare_group $plan $prefix $index $x $y $clock_net $enable_net] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                odb::dbStringProperty_create $inst spare_clock_register [$register getName]
            }
            set master [$inst getMaster]
            set area [expr {$area + [flow::master_area [$master getName]]}]
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr index
    }
    puts [format "spares: %d groups, %.1f um2" $index $area]
    return $index
}

# Spare flops of the level
proc flow::spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The spare flops are held while repair sizes cells, which otherwise grows
# them for their scan hops, and free while the tree, the leaf balance and
# hold repair put cells ahead of their clock and scan pins, which a held
# flop refuses.
proc flow::hold_spare_flops {hold} {
    foreach inst [flow::spare_flops] {
        $inst setDoNotTouch $hold
    }
}

# Clock pins of the spare flops, taken off the clock ahead of a tree that
# would give them leaves of their own
proc flow::spare_clocks_off {} {
    foreach inst [flow::spare_flops] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
}

# Each spare flop joins the leaf of the register whose clock it took at
# insertion. Returns the number of flops.
proc flow::spare_clocks_to_leaves {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [flow::spare_flops] {
        set property [odb::dbStringProperty_find $inst spare_clock_register]
        if {$property eq "NULL"} {
            error "flow: spare flop [$inst getName] names no register"
        }
        set register [$block findInst [$property getValue]]
        if {$register eq "NULL"} {
            error "flow: spare flop [$inst getName] names [$property getValue], which is gone"
        }
        set net [[$register findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "flow: [$property getValue] has no clock"
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        incr count
    }
    return $count
}
