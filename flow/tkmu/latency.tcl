# -----------------------------------------------------------------------------
# latency.tcl : clock arrival by group and skew across the hierarchy
# -----------------------------------------------------------------------------

# Tap net above a clock pin: the first net up the tree that a tap buffer
# (clock_tap_*) drives
proc tap_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        if {[regexp {^clock_tap_} [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return none
}

# Clock arrival, midway between early and late as the sign-off takes it, of
# every top register and SRAM clock pin, by band and tap, and of each tile
# clock pin plus the earliest and latest tree of the tile at the pin's
# slew. Writes reports/STAGE.clock and returns the figures as a dict.
proc report_clock_tree_latencies {stage} {
    set block_db [ord::get_db_block]
    set tiles [instances_of tkmu_tile]
    set tile_y0 [microns [[[lindex $tiles 0] getBBox] yMin]]
    set output_registers {}
    foreach pin [get_fanin -to [get_ports {out_* sts_*}] -startpoints_only] {
        if {[get_property $pin direction] eq "input"} {
            lappend output_registers [get_full_name [get_cells -of_objects $pin]]
        }
    }

    set figures [dict create]
    set lines {}
    foreach scene {ss ff} {
        set groups [dict create]
        foreach inst [$block_db getInsts] {
            set master [[$inst getMaster] getName]
            if {$master eq "tkmu_tile"} {
                set pin [get_pins [$inst getName]/clk]
                set arrival [flow::clock_arrival $pin $scene]
                if {[llength $arrival]} {
                    set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                    lassign [flow::block_insertion [flow::setting TKMU_TILE_LIB_[string toupper $scene]] clk \
                        [get_property $pin slew_max]] tile_tree_min tile_tree_max
                    dict lappend groups tile_pins $middle
                    dict lappend groups tile_registers [expr {$middle + $tile_tree_min}] [expr {$middle + $tile_tree_max}]
                }
                continue
            }
            if {$master eq "fakeregfile_128x64"} {
                foreach pin {rclk wclk} {
                    set arrival [flow::clock_arrival [$inst getName]/$pin $scene]
                    if {[llength $arrival]} {
                        dict lappend groups sram_pins [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                    }
                }
                continue
            }
            if {![string match SDFH* $master]} {
                continue
            }
            set arrival [flow::clock_arrival [$inst getName]/CLK $scene]
            if {![llength $arrival]} {
                continue
            }
            lassign [flow::centre $inst] x y
            if {[string map {\\ {}} [$inst getName]] in $output_registers} {
                set group output_registers
            } elseif {[microns $y] < $tile_y0} {
                set group south_registers
            } else {
                set group north_registers
            }
            set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
            dict lappend groups $group $middle
            dict lappend groups top_registers $middle
            dict lappend groups [tap_of [$inst findITerm CLK]] $middle
        }

        lappend lines [format "%-6s %-18s %6s %8s %8s %8s" corner group count min mean max]
        dict for {group values} $groups {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%-6s %-18s %6d %8.1f %8.1f %8.1f" $scene $group [llength $values] $low $mean $high]
            dict set figures ${scene}_${group}_mean_ps [format %.1f $mean]
        }

        # The output registers are clocked early on purpose, so the skew
        # across the hierarchy is given with and without them.
        set balanced [concat [dict get $groups south_registers] [dict get $groups north_registers] \
            [dict get $groups tile_registers] [dict get $groups sram_pins]]
        set everything [concat $balanced [dict get $groups output_registers]]
        foreach {name values} [list hierarchy_skew $balanced skew_with_outputs $everything] {
            set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            dict set figures ${scene}_${name}_ps [format %.1f $skew]
        }
        lappend lines [format "%-6s skew across the hierarchy %.1f ps, %.1f ps with the output registers" \
            $scene [dict get $figures ${scene}_hierarchy_skew_ps] [dict get $figures ${scene}_skew_with_outputs_ps]]
    }

    set folder [flow::build_path reports]
    file mkdir $folder
    set out [open [file join $folder $stage.clock] w]
    puts $out [join $lines \n]
    close $out
    foreach line $lines {
        puts "$stage clock: $line"
    }
    return $figures
}

# Mean late arrival of the register clock pins on each leaf net, keyed by
# the pins that a delay cell would drive: the clock input of the net's
# driver where the net drives registers alone, else the register clock
# pins themselves. Nets whose registers are all in skip are left out. The
# timer's netlist is read, since the database lags behind the tree builder
# within a session.
proc leaf_latencies {scene skip} {
    set registers [dict create]
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set arrival [flow::clock_arrival $pin $scene]
        if {[llength $arrival]} {
            dict lappend registers [get_nets -of_objects $pin] [list $pin [lindex $arrival 1]]
        }
    }
    set leaves [dict create]
    dict for {net entries} $registers {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {!([string match BUF* $master] || [string match ICG* $master])} {
            continue
        }
        set pins [lmap entry $entries {lindex $entry 0}]
        set skipped 0
        foreach pin $pins {
            if {[get_full_name [get_cells -of_objects $pin]] in $skip} {
                incr skipped
            }
        }
        if {$skipped == [llength $pins]} {
            continue
        }
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        set total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
        if {$loads > [llength $pins]} {
            set key $pins
        } else {
            set key [get_pins -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"]
        }
        dict set leaves $key [expr {$total / [llength $pins]}]
    }
    return $leaves
}
