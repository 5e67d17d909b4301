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

# Mean arrival, midway between early and late, of the register clock pins
# on each leaf net, keyed by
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
            dict lappend registers [get_nets -of_objects $pin] [list $pin [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]]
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

# Delay cells ahead of every leaf, tile clock pin and SRAM clock buffer
# that is early against the target, on the timing at hand at SS. The
# target is the arrival that share of the register leaves reach, unless
# one is given. A tile is aimed with its earliest register, as a leaf of
# the top's is: aimed with the middle of its tree, which spreads over
# 54 ps at SS, its early half sat ahead of every top leaf and set the skew
# across the hierarchy. The count is rounded up from round_up of a cell's
# delay. A
# cell that drives a group of registers or a tile itself is the larger
# one, to keep their clock slew. Each cell stands beside its loads, not at
# the far end of a long clock wire. The lockup latches that a tile's chains
# launch share the cells of the tile's pin, so that none is left at the
# far end of a column net (tkmu-signoff-16). Returns the target, the cells
# added and the nets that they split.
proc balance_leaves {share pad_cell group_pad_cell pad_delay round_up prefix skip {target {}}} {
    set leaves [leaf_latencies ss $skip]
    set ordered [lsort -real [dict values $leaves]]
    set last [expr {[llength $ordered] - 1}]
    puts [format "balance: %d leaves at SS, 10%% by %.1f ps, 50%% by %.1f ps, 90%% by %.1f ps, latest %.1f ps" \
        [llength $ordered] [lindex $ordered [expr {int(0.1 * $last)}]] [lindex $ordered [expr {int(0.5 * $last)}]] \
        [lindex $ordered [expr {int(0.9 * $last)}]] [lindex $ordered end]]
    if {$target eq ""} {
        set target [lindex $ordered [expr {int($share * $last)}]]
    }
    set tiles [instances_of tkmu_tile]
    set latches [dict create]
    foreach tile $tiles {
        set net [[$tile findITerm clk] getNet]
        foreach iterm [$net getITerms] {
            if {![string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [flow::pin_place $iterm] x y
            set nearest {}
            set distance 1e9
            foreach other $tiles {
                if {[[$other findITerm clk] getNet] ne $net} {
                    continue
                }
                lassign [flow::pin_place [$other findITerm clk]] tile_x tile_y
                if {abs($tile_x - $x) + abs($tile_y - $y) < $distance} {
                    set distance [expr {abs($tile_x - $x) + abs($tile_y - $y)}]
                    set nearest [$other getName]
                }
            }
            dict lappend latches $nearest [get_pins [[$iterm getInst] getName]/CLK]
        }
    }
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        lassign [flow::block_insertion [flow::setting TKMU_TILE_LIB_SS] clk [get_property $pin slew_max]] earliest latest
        set arrival [flow::clock_arrival $pin ss]
        set key [concat [list $pin] [expr {[dict exists $latches [$tile getName]] ? [dict get $latches [$tile getName]] : {}}]]
        dict set leaves $key [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 + $earliest}]
    }
    foreach inst [get_cells -quiet clock_sram_*] {
        set output [get_pins -of_objects $inst -filter "lib_pin_name == Y"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set total 0.0
        foreach pin $loads {
            set arrival [flow::clock_arrival $pin ss]
            set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
        dict set leaves [get_pins -of_objects $inst -filter "lib_pin_name == A"] [expr {$total / [llength $loads]}]
    }
    set pads 0
    set touched {}
    dict for {pins latency} $leaves {
        set first [sta::sta_to_db_pin [lindex $pins 0]]
        set count [expr {int(floor(($target - $latency) / $pad_delay + $round_up))}]
        set heavy [expr {[llength $pins] > 1 || [[[$first getInst] getMaster] isBlock]}]
        set cell [expr {$heavy ? $group_pad_cell : $pad_cell}]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [flow::pin_place [sta::sta_to_db_pin $pin]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set place [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        if {$count > 0} {
            lappend touched [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        }
        set held [expr {$count > 0 && [[$first getInst] isDoNotTouch]}]
        if {$held} {
            unset_dont_touch [[$first getInst] getName]
        }
        for {set pad 0} {$pad < $count} {incr pad} {
            incr pads
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name ${prefix}_$pads -net_name ${prefix}_net_$pads
            set cell_inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
            $cell_inst setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
            $cell_inst setPlacementStatus PLACED
            set_dont_touch [$cell_inst getName]
        }
        if {$held} {
            set_dont_touch [[$first getInst] getName]
        }
    }
    return [list $target $pads $touched]
}

# Input buffers to move to their pins: the first buffer of every input net
# whose routed wire is longer than limit microns. The timing model gives
# each input the whole load of its port net as pin capacitance, so on a
# long port net the outside driver reads slower than on the resistive
# wire, and the model's input hold better than the layout's (6.6 ps on
# 105 um of wire, views-3). Returns {buffer x y port length} entries.
proc input_buffer_moves {limit} {
    set moves {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] <= $limit * 1000} {
            continue
        }
        set loads [$net getITerms]
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] != 1 || ![string match BUF* [$master getName]]} {
            puts "ports: [$bterm getName] has a [expr {[$wire getLength] / 1000.0}] um port net, but not one buffer on it"
            continue
        }
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lappend moves [list [[[lindex $loads 0] getInst] getName] $x $y [$bterm getName] [$wire getLength]]
    }
    return $moves
}

# Delay cells taken out again ahead of leaves that the balance pushed more
# than allowance past its target. A cell put in front of a leaf at the far
# end of a long clock wire can add three times its own delay. Returns the
# cells removed and the nets that now drive their loads.
proc trim_leaves {target allowance pattern skip} {
    set removed 0
    set touched {}
    dict for {pins latency} [leaf_latencies ss $skip] {
        if {$latency <= $target + $allowance} {
            continue
        }
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match $pattern [$driver getName]]} {
            continue
        }
        set feed [[$driver findITerm A] getNet]
        # A load may be the next delay cell of a pair, which is held
        foreach iterm [$net getITerms] {
            if {$iterm ne [$driver findITerm Y]} {
                set load [$iterm getInst]
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $feed
                $load setDoNotTouch $held
            }
        }
        unset_dont_touch [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend touched [$feed getName]
        incr removed
    }
    return [list $removed $touched]
}
