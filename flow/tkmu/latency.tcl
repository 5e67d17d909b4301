# -----------------------------------------------------------------------------
# latency.tcl : clock arrival by group and skew across the hierarchy
# -----------------------------------------------------------------------------

# Tap net above a clock pin: the first net up the tree that a tap buffer
# (clock_north_*, clock_south_*, clock_output) drives
proc tap_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        if {[regexp {^clock_(north|south)_\d+$|^clock_output$} [$net getName]]} {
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

# Late arrival of every top register clock pin, by tap and band, and of
# each tile clock pin plus the tile's own tree. Writes reports/STAGE.clock
# and returns the figures as a dict.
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
        set tile_tree_max [flow::block_insertion [flow::setting TKMU_TILE_LIB_[string toupper $scene]] clk]
        set groups [dict create]
        foreach inst [$block_db getInsts] {
            set master [[$inst getMaster] getName]
            if {$master eq "tkmu_tile"} {
                set arrival [flow::clock_arrival [$inst getName]/clk $scene]
                if {[llength $arrival]} {
                    dict lappend groups tile_pins [lindex $arrival 1]
                    dict lappend groups tile_registers [expr {[lindex $arrival 1] + $tile_tree_max}]
                }
                continue
            }
            if {$master eq "fakeregfile_128x64"} {
                foreach pin {rclk wclk} {
                    set arrival [flow::clock_arrival [$inst getName]/$pin $scene]
                    if {[llength $arrival]} {
                        dict lappend groups sram_pins [lindex $arrival 1]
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
            dict lappend groups $group [lindex $arrival 1]
            dict lappend groups top_registers [lindex $arrival 1]
            dict lappend groups [tap_of [$inst findITerm CLK]] [lindex $arrival 1]
        }

        lappend lines [format "%-6s %-18s %6s %8s %8s %8s" corner group count min mean max]
        set everything {}
        dict for {group values} $groups {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%-6s %-18s %6d %8.1f %8.1f %8.1f" $scene $group [llength $values] $low $mean $high]
            if {$group in {top_registers tile_registers sram_pins}} {
                lappend everything $low $high
            }
            dict set figures ${scene}_${group}_mean_ps [format %.1f $mean]
        }
        set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
        dict set figures ${scene}_tile_tree_ps [format %.1f $tile_tree_max]
        dict set figures ${scene}_hierarchy_skew_ps [format %.1f $skew]
        lappend lines [format "%-6s tile tree %.1f ps, skew across the hierarchy %.1f ps" $scene $tile_tree_max $skew]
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
