# -----------------------------------------------------------------------------
# clock.tcl : top clock trunk, taps and the tree below them
# -----------------------------------------------------------------------------

set block_db    [ord::get_db_block]
set clock_net   [[$block_db findBTerm clk] getNet]

# Every clock cell costs about 55 ps at SS, against some 10 ps for 100 um
# of M6, so the trunk is built with few levels of LVT cells and long wires.
set trunk_cell  BUFx24_ASAP7_75t_L
set tap_cell    BUFx16f_ASAP7_75t_L
set tree_cells  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# =============================================================================
# Sinks of the clock port
# =============================================================================

set tiles [lsort -command by_index [instances_of tkmu_tile]]
set tile_box [[lindex $tiles 0] getBBox]
set tile_y0 [microns [$tile_box yMin]]

# Output registers are the start points of the out_* and sts_* ports
set output_registers {}
set output_clock_pins {}
foreach pin [get_fanin -to [get_ports {out_* sts_*}] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
        lappend output_registers [get_full_name [get_cells -of_objects $pin]]
        lappend output_clock_pins $pin
    }
}

set sram_clock_pins {}
set output_sinks    {}
set register_sinks  {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "tkmu_tile"} {
        continue
    }
    if {[$inst isBlock]} {
        lappend sram_clock_pins $iterm
    } elseif {[string map {\\ {}} [$inst getName]] in $output_registers} {
        lappend output_sinks $iterm
    } else {
        lappend register_sinks $iterm
    }
}
puts [format "clock: %d register and gate sinks, %d output registers, %d SRAM clock pins" \
    [llength $register_sinks] [llength $output_sinks] [llength $sram_clock_pins]]
if {[llength $output_sinks] != [llength $output_registers]} {
    error "clock: [llength $output_registers] output registers, of which [llength $output_sinks] sit on the clock port"
}

# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers that they talk to. Their clock pins stay off the
# net until the register tree is built, and then join its nearest leaves.
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# =============================================================================
# Trunk along the south band
# =============================================================================

# The trunk runs just above the SRAMs and under the tiles' halo, where the
# clock port enters the west end.
set trunk_y [expr {$tile_y0 - 2.7}]

set tile_pin_x {}
foreach tile $tiles {
    lappend tile_pin_x [lindex [flow::pin_place [$tile findITerm clk]] 0]
}
set centre_x [expr {([lindex $tile_pin_x 0] + [lindex $tile_pin_x end]) / 2}]

# Root at the port, with a repeater only where a span exceeds max_span.
# The 320 um from the port to the centre node gave 328 ps of slew there at
# SS on the mixed layers of tkmu-signoff-10, and on M6 and M7 alone 315 ps
# (tkmu-signoff-17) against the cells' 320 ps. With the spare groups the
# sign-off read 333 ps on the same wire, so the span is cut in two.
set max_span 200.0
set root [flow::clock_buffer clock_root $trunk_cell 1.0 $trunk_y]
[$root findITerm A] connect $clock_net
set feed [flow::buffer_output $root clock_trunk_0]
set trunk_cells [list $root]
set repeaters [expr {int(ceil(($centre_x - 1.0) / $max_span)) - 1}]
for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set x [expr {1.0 + $repeater * ($centre_x - 1.0) / ($repeaters + 1)}]
    set inst [flow::clock_buffer clock_repeater_$repeater $trunk_cell $x $trunk_y]
    [$inst findITerm A] connect $feed
    set feed [flow::buffer_output $inst clock_trunk_$repeater]
    lappend trunk_cells $inst
}

# =============================================================================
# Balanced branches to the tiles
# =============================================================================

# The centre node drives the middle of each half of the strip, and each
# of these the middle of four columns of two tiles. Wires to the inner and
# outer columns differ by 66 um, about 10 ps. A column node drives the clock
# pins of its two tiles and the register taps of its column in both bands.
set splits {2 4}
set column_nodes {}
proc branch {first last feed level} {
    global tile_pin_x trunk_y trunk_cell trunk_cells tiles column_nodes splits
    set x [expr {([lindex $tile_pin_x $first] + [lindex $tile_pin_x $last]) / 2}]
    set inst [flow::clock_buffer clock_node_${level}_$first $trunk_cell $x $trunk_y]
    [$inst findITerm A] connect $feed
    set net [flow::buffer_output $inst clock_branch_${level}_$first]
    lappend trunk_cells $inst
    if {$level == [llength $splits]} {
        for {set tile $first} {$tile <= $last} {incr tile} {
            [[lindex $tiles $tile] findITerm clk] connect $net
        }
        lappend column_nodes [list $first $last $net]
        return
    }
    set ways [lindex $splits $level]
    set span [expr {($last - $first + 1) / $ways}]
    for {set part 0} {$part < $ways} {incr part} {
        set from [expr {$first + $part * $span}]
        branch $from [expr {$from + $span - 1}] $net [expr {$level + 1}]
    }
}

foreach tile $tiles {
    [$tile findITerm clk] disconnect
}
branch 0 [expr {[llength $tiles] - 1}] $feed 0

# The trunk spans up to 330 um between cells, so its nets take three times
# the spacing, at the default width. Half of the root wire's capacitance
# was coupling while neighbours could sit on the next track. Twice the
# width (0.064 um) is not in the kit's width table on M6 and M7, and the
# router then tapered every segment to the default rule, spacing included.
# A legal wide wire (0.16 um) read a third of the thin wire's resistance in
# the flow's extraction, but the sign-off's extraction reads it as thin,
# and the tree balanced on the flow's figure then missed hold by 26 ps at
# FF in the sign-off (tkmu-signoff-16). The rule is given here, ahead of
# the leaf balance, so that the estimate of the trunk and of its risers to
# the north band is made for the wires it will have.
create_ndr -name clock_trunk -spacing *3
foreach net [$block_db getNets] {
    if {[regexp {^clock_(trunk|branch)_} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Centre of a list of pins
proc pins_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [flow::pin_place $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# =============================================================================
# Clock gates at the centre of their registers
# =============================================================================

# A gate's registers spread over up to 185 um of the strip, and the placer
# leaves the gate beside its enable logic, often at one end. The leaves at
# the far end then sat behind 130 um of clock wire and came 40 ps late.
# Each gate moves to the centre of its registers, where the tap's strong
# buffer drives the wire to it instead of the gate's own buffers.
foreach iterm $register_sinks {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$sink getInst] ne $gate} {
            lappend loads $sink
        }
    }
    lassign [pins_centre $loads] x y
    lassign [flow::site_size [flow::setting KIT_SITE]] site_width row_height
    $gate setLocation [ord::microns_to_dbu [expr {round($x / $site_width) * $site_width}]] \
        [ord::microns_to_dbu [expr {round($y / $row_height) * $row_height}]]
}
detailed_placement

# =============================================================================
# Register taps
# =============================================================================

# A column spans two tiles up to the middle of the channels beside them,
# the outer columns also the ends of the strip. Each band of a column gets
# one tap buffer at the centre of its sinks.

# The sector and muon lanes take a tap of their own, so that their
# registers and the SRAMs that they write share one subtree. The clock
# gates of a column and band take their own tap (a BUFx24, which drives up
# to 20 gates), with no tree below it. A gate and the buffers under it
# then stand where the register tree has its lower levels, so that gated
# and free registers end nearly equally late.
set die_width [microns [[$block_db getDieArea] xMax]]
set tap_nets {}
set gate_tap_nets {}
set column_count [llength $column_nodes]
foreach node $column_nodes {
    lassign $node first last net
    set column [expr {$first / 2}]
    if {$column == 0} {
        set west 0.0
    } else {
        set west [expr {([microns [[[lindex $tiles [expr {$first - 1}]] getBBox] xMax]] + [microns [[[lindex $tiles $first] getBBox] xMin]]) / 2}]
    }
    if {$column == $column_count - 1} {
        set east $die_width
    } else {
        set east [expr {([microns [[[lindex $tiles $last] getBBox] xMax]] + [microns [[[lindex $tiles [expr {$last + 1}]] getBBox] xMin]]) / 2}]
    }
    foreach band {south north} {
        set groups {registers {} gates {} lanes {}}
        foreach iterm $register_sinks {
            lassign [flow::pin_place $iterm] x y
            if {$x < $west || $x >= $east} {
                continue
            }
            if {($band eq "south") != ($y < $tile_y0)} {
                continue
            }
            set inst_name [[$iterm getInst] getName]
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set kind gates
            } elseif {[regexp {^(g_sector\\?\[|u_muon_lane\.)} $inst_name]} {
                set kind lanes
            } else {
                set kind registers
            }
            dict lappend groups $kind $iterm
        }
        dict for {kind sinks} $groups {
            if {![llength $sinks]} {
                continue
            }
            lassign [pins_centre $sinks] x y
            set count [llength $sinks]
            set prefix [dict get {gates gates_ lanes lane_ registers {}} $kind]
            set name clock_${prefix}${band}_$column
            set tap_name clock_tap_${prefix}${band}_$column
            set inst [flow::clock_buffer $name [expr {$kind eq "gates" ? $trunk_cell : $tap_cell}] $x $y]
            [$inst findITerm A] connect $net
            set tap_net [flow::buffer_output $inst $tap_name]
            flow::move_pins $sinks $tap_net
            lappend trunk_cells $inst
            if {$kind ne "gates"} {
                lappend tap_nets $tap_net
            } else {
                lappend gate_tap_nets $tap_net
            }
            puts [format "clock: tap %-22s %5d sinks at %6.1f %6.1f" $name $count $x $y]
        }
    }
}

# =============================================================================
# Early tap of the output registers
# =============================================================================

# The output registers take their own tap from the centre node, two levels
# ahead of the column taps, so that the leaf balance below can place them
# against the mean of the other registers with delay cells alone. A tap on
# the column node nearest to them loaded that node, and the balance to the
# latest tile then put every register 20 ps later (tkmu-route-10 trial).
set sum_x 0.0
set sum_y 0.0
foreach iterm $output_sinks {
    lassign [flow::pin_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $output_sinks]
set centre_node [$block_db findInst clock_node_0_0]
set inst [flow::clock_buffer clock_output $tap_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
[$inst findITerm A] connect [[$centre_node findITerm Y] getNet]
set output_net [flow::buffer_output $inst clock_tap_output]
flow::move_pins $output_sinks $output_net
lappend trunk_cells $inst
lappend tap_nets $output_net

set left [llength [$clock_net getITerms]]
if {$left != 1} {
    error "clock: $left pins left on the clock port net, expected the root alone"
}

foreach inst $trunk_cells {
    set_dont_touch [$inst getName]
}
detailed_placement

# =============================================================================
# Trees below the taps
# =============================================================================

# The tree builder gave a gate of 50 registers up to five levels, which set
# the latest leaf and put 4,100 delay cells on the free registers. Each
# gate drives instead one level of buffers, each on at most gate_cluster
# registers taken in order along the strip and about gate_span wide,
# placed at their centre. A BUFx12f on 36 registers over 113 um left 67 ps
# of clock slew at TT against the 60 ps limit (tkmu-signoff-9), and one on
# 32 registers, which repair later sized up and joined with lockup latches
# (31 loads), 83 ps (tkmu-signoff-10). Groups of equal count along the
# strip could still span 67 um, whose leaf wire on the low layers gave
# 97 ps (tkmu-signoff-11), so a group now closes at gate_span. The gate
# cell is weak (250 ps into 40 fF at SS), so where a gate needs more than
# one such buffer, a BUFx24 beside the gate feeds them over a wire of the
# trunk's rule, since a gate's registers can spread over 185 um. Groups of
# 16 leave room for the lockup latches and repair cells that join a leaf.
set gate_cluster 16
set gate_span    20.0
set gate_buffer  BUFx16f_ASAP7_75t_L
set gate_driver  BUFx24_ASAP7_75t_L
set gated_buffers 0
set gate_count 0
foreach net $gate_tap_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        incr gate_count
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach sink [$gated_net getITerms] {
            if {[$sink getInst] ne $gate} {
                lappend sinks [list [lindex [flow::pin_place $sink] 0] $sink]
            }
        }
        set groups {}
        set group {}
        set group_x 0.0
        foreach entry [lsort -real -index 0 $sinks] {
            lassign $entry x sink
            if {[llength $group] && ([llength $group] >= $gate_cluster || $x - $group_x > $gate_span)} {
                lappend groups $group
                set group {}
            }
            if {![llength $group]} {
                set group_x $x
            }
            lappend group $sink
        }
        lappend groups $group
        if {[llength $groups] > 1} {
            lassign [flow::pin_place [$gate findITerm GCLK]] x y
            incr gated_buffers
            set name clock_gated_$gated_buffers
            set inst [flow::clock_buffer $name $gate_driver $x $y]
            [$inst findITerm A] connect $gated_net
            set gated_net [flow::buffer_output $inst ${name}_net]
            assign_ndr -ndr clock_trunk -net [$gated_net getName]
        }
        foreach group $groups {
            lassign [pins_centre $group] x y
            incr gated_buffers
            set name clock_gated_$gated_buffers
            set inst [flow::clock_buffer $name $gate_buffer $x $y]
            [$inst findITerm A] connect $gated_net
            flow::move_pins $group [flow::buffer_output $inst ${name}_net]
        }
    }
}
puts "clock: [llength $tap_nets] tap nets, $gate_count clock gates, $gated_buffers gated buffers"
detailed_placement

set tree_nets [lmap net $tap_nets {$net getName}]
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $tap_cell \
    -buf_list $tree_cells

# =============================================================================
# Leaf balance
# =============================================================================

# The tree builder balances each tap net on its own, and registers behind
# clock gates end three to four cells deeper than the others. Delay cells
# ahead of the early leaf drivers and tile pins bring every leaf to the
# latest leaf at SS, the tiles with their own mean insertion behind the
# pin. A delay cell in a chain adds 30 ps at SS. A cell that takes over a
# group of register pins also unloads the buffer above it, which speeds
# up its other leaves, so three passes are made against the same target.
#
# The output registers are aimed at the mean arrival of the top's
# registers, midway between early and late, which is where the sign-off
# counts port budgets from and holds port registers within 5% of the
# period (34.65 ps). Port budgets count from that mean for the minimum
# output delay too, so an early tap only moves the data back behind hold
# buffers. An aim at the mean of the leaves, which the many small gated
# leaves pull early, left them 41 ps ahead. While the router tapered the
# trunk to the default rule, an aim 35 ps behind the mean put them at the
# mean of the routed layout (+0.5 ps in release 1.4). With the trunk on its
# rule the same aim put them 29.2 ps behind it in the flow's final timing
# and 33.5 ps in the sign-off, against the port skew limit of 34.65 ps
# (clock-rule-1), so they are now aimed output_lag behind the mean.
set output_lag 5.0

set pad_cell  BUFx4_ASAP7_75t_L
set pad_delay 30.0

# A delay cell that drives a group of registers itself must keep the clock
# edge within the 60 ps slew limit at TT, so it is a larger buffer.
set group_pad_cell BUFx12f_ASAP7_75t_L

# The routed stage balances the leaves again on extracted wires, so here
# they are aimed short of the latest tile, and the routed balance adds
# what is still missing.
set placed_underaim 20.0
set pads 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set leaves [leaf_latencies ss $output_registers]
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        lassign [flow::block_insertion [flow::setting TKMU_TILE_LIB_SS] clk [get_property $pin slew_max]] earliest latest
        set arrival [flow::clock_arrival $pin ss]
        dict set leaves $pin [expr {([lindex $arrival 0] + [lindex $arrival 1] + $earliest + $latest) / 2}]
    }
    # The target is the latest tile. The placed estimate puts the gated
    # leaves up to 60 ps after it, where the routed layout has them about
    # 30 ps before it (tkmu-route-5), so leaves after the target are left
    # as they are and only listed.
    if {$pass == 1} {
        set tile_latest [tcl::mathfunc::max {*}[lmap tile $tiles {dict get $leaves [get_pins [$tile getName]/clk]}]]
        set ordered [lsort -real [dict values $leaves]]
        set percentile [lindex $ordered [expr {int(0.98 * ([llength $ordered] - 1))}]]
        set target [expr {$tile_latest - $placed_underaim}]
        puts [format "clock: latest tile %.1f ps, 98%% of leaves by %.1f ps, latest leaf %.1f ps" \
            $tile_latest $percentile [lindex $ordered end]]
        set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $leaves] 0 9]
        foreach {pins latency} $latest {
            puts [format "clock: late leaf %.1f ps at %s" $latency [get_full_name [lindex $pins 0]]]
        }
    }

    # The output registers are delayed as one group ahead of their tap
    set register_total 0.0
    set register_count 0
    set output_total 0.0
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set arrival [flow::clock_arrival $pin ss]
        if {![llength $arrival]} {
            continue
        }
        set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        set register_total [expr {$register_total + $middle}]
        incr register_count
        if {[get_full_name $cell] in $output_registers} {
            set output_total [expr {$output_total + $middle}]
        }
    }
    set output_aim [expr {$register_total / $register_count + $output_lag}]
    set output_pin [get_pins clock_output/A]
    dict set leaves $output_pin [expr {$output_total / [llength $output_clock_pins]}]
    puts [format "clock: output registers at %.1f ps, aimed at %.1f ps" [dict get $leaves $output_pin] $output_aim]

    set delayed 0
    dict for {pins latency} $leaves {
        set aim [expr {$pins eq $output_pin ? $output_aim : $target}]
        set count [expr {int(floor(($aim - $latency) / $pad_delay + 0.5))}]
        set held [expr {$pins eq $output_pin && $count > 0}]
        if {$held} {
            unset_dont_touch clock_output
        }
        set cell [expr {[llength $pins] > 1 ? $group_pad_cell : $pad_cell}]
        for {set pad 0} {$pad < $count} {incr pad} {
            incr pads
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name clock_pad_$pads -net_name clock_delay_$pads
        }
        if {$held} {
            set_dont_touch clock_output
        }
        if {$count > 0} {
            incr delayed
        }
    }
    puts [format "clock: leaf balance pass %d, target %.1f ps, %d leaves delayed" $pass $target $delayed]
}
puts "clock: $pads delay cells"

# Timing repair would otherwise take delay cells out again where a late
# clock costs setup, which undoes the balance.
foreach cell [get_cells clock_pad_*] {
    set_dont_touch [get_full_name $cell]
}
detailed_placement

# =============================================================================
# SRAM clock pins
# =============================================================================

# Each SRAM takes a buffer of its own beside its clock pins, fed from
# the input of the nearest leaf driver of the lanes, so that it is clocked
# with the registers that write it. Joined to the leaf itself, the two
# SRAM pins loaded it to 66 fF and its registers saw 87 ps of clock slew
# at TT.
set sram_clock_cell BUFx12f_ASAP7_75t_L
set leaf_drivers {}
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    lassign [flow::pin_place $driver] x y
    if {$drives_register && $y < $tile_y0 && [string match clock_tap_lane_* [tap_of [[$driver getInst] findITerm A]]]} {
        lappend leaf_drivers [list $x $y [$driver getInst]]
    }
}
set sram_pins {}
foreach iterm $sram_clock_pins {
    dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {sram pins} $sram_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [flow::pin_place $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set best {}
    set nearest 1e9
    foreach entry $leaf_drivers {
        lassign $entry driver_x driver_y inst
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    set feed [[$best findITerm A] getNet]
    set name clock_sram_[name_index [$block_db findInst $sram]]
    set inst [flow::clock_buffer $name $sram_clock_cell $x $y]
    [$inst findITerm A] connect $feed
    flow::move_pins $pins [flow::buffer_output $inst ${name}_net]
    set_dont_touch $name
    puts [format "clock: %s beside %s, fed as %s, %.1f um away" $name $sram [$best getName] $nearest]
}
detailed_placement
