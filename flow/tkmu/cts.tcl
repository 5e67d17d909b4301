# -----------------------------------------------------------------------------
# cts.tcl : top clock trunk and tree, repair at SS and FF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib steps.tcl]
source [file join $flow_lib trunk.tcl]
source [file join [file dirname [info script]] latency.tcl]

flow::read_both_corners [macro_corner_libs]
flow::load_stage place
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers

# Clock wires are estimated on M5 (19 ohm/um), not at the kit's mean of
# 51 ohm/um, which overstates the tree's delay.
set_wire_rc -clock -layer M5
flow::bar_cells
flow::tool_hook

# The spare flops would get leaves of their own, so they stay off the
# clock until the tree is built and then join their registers' leaves.
flow::spare_clocks_off
source [file join [file dirname [info script]] clock.tcl]
puts "cts: [flow::spare_clocks_to_leaves] spare flops on their registers' leaves"

# =============================================================================
# Wide leaves
# =============================================================================

# Where a band has few registers, their leaf takes the spare flops of a
# long stretch of it. One north-band leaf of tkmu-route-24 drove 15
# registers and 18 spare flops over 86.5 um from its middle, and the
# sign-off read 66.6 ps of clock slew at TT on its west end against the
# 60 ps limit. A leaf is therefore cut where its sinks, taken along the
# strip, run further than leaf_span, and each further part gets a copy of
# the leaf's driver at its centre, fed from the same net. A part of spare
# flops alone stays with its neighbour, since a spare flop must share its
# leaf with functional registers (section 9.6 of the specification).
set leaf_span 50.0
set split_leaves 0
set split_buffers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        lappend sinks [list [lindex [flow::pin_place $iterm] 0] $iterm]
    }
    if {!$leaf || [llength $sinks] < 2} {
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    if {[lindex $sinks end 0] - [lindex $sinks 0 0] <= $leaf_span} {
        continue
    }
    set parts {}
    set part {}
    set kinds {}
    foreach entry $sinks {
        lassign $entry x iterm
        if {[llength $part] && $x - $part_x > $leaf_span} {
            lappend parts $part
            set part {}
        }
        if {![llength $part]} {
            set part_x $x
        }
        lappend part $iterm
    }
    lappend parts $part
    set joined {}
    foreach part $parts {
        set functional 0
        foreach iterm $part {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                set functional 1
                break
            }
        }
        if {!$functional && [llength $joined]} {
            lset joined end [concat [lindex $joined end] $part]
        } elseif {[llength $joined] && ![lindex $kinds end]} {
            lset joined end [concat [lindex $joined end] $part]
            lset kinds end $functional
        } else {
            lappend joined $part
            lappend kinds $functional
        }
    }
    set parts $joined
    if {[llength $parts] < 2} {
        continue
    }
    set feed [[$buffer findITerm A] getNet]
    set master [[$buffer getMaster] getName]
    lassign [pins_centre [lindex $parts 0]] x y
    lassign [flow::site_size [flow::setting KIT_SITE]] site_width row_height
    $buffer setLocation [ord::microns_to_dbu [expr {round($x / $site_width) * $site_width}]] \
        [ord::microns_to_dbu [expr {round($y / $row_height) * $row_height}]]
    foreach part [lrange $parts 1 end] {
        incr split_buffers
        lassign [pins_centre $part] x y
        set inst [flow::clock_buffer clock_split_$split_buffers $master $x $y]
        [$inst findITerm A] connect $feed
        flow::move_pins $part [flow::buffer_output $inst clock_split_${split_buffers}_net]
    }
    incr split_leaves
    puts [format "cts: leaf %s of %d sinks over %.1f um cut in %d" [$net getName] [llength $sinks] \
        [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] [llength $parts]]
}
puts "cts: $split_leaves wide leaves cut, $split_buffers buffers added"
detailed_placement

# The chains were stitched by place before the tree existed. Each is now
# ordered by tap and leaf, so that a shift hop rarely leaves its leaf.
source [file join [file dirname [info script]] scan_chains.tcl]
set leaf_hops [order_chains_by_leaf [expr {16 * $tile_chains}] $top_chains $scan_pattern]
puts "cts: top chains ordered by leaf, $leaf_hops hops between leaves"

source [file join [file dirname [info script]] lockup.tcl]

# The latches' own nets, and those that lost a load to them, are repaired
# before the tree's timing is judged.
estimate_parasitics -placement
flow::hold_spare_flops 1
repair_design
flow::hold_spare_flops 0
detailed_placement

# =============================================================================
# Constraints against the built tree
# =============================================================================

# Port budgets now count from the registers' mean clock arrival, whose
# reference pin is chosen when the constraints are read, so the wires are
# estimated first. The shift mode is timed too, so that hold on the scan
# paths is repaired.
estimate_parasitics -placement
flow::read_modes [list [list func $func_sdc] [list shift $shift_sdc]] [macro_corner_libs]
estimate_parasitics -placement
report_clock_tree_latencies cts_built

# =============================================================================
# Repair
# =============================================================================

# Hold waits for the routed and extracted layout (route.tcl), since the
# placed estimate of the tree is 120 ps off between leaves.
#
# From here on no repair moves a cell. The layout tool's setup repair also
# moves cells along late paths and off sagging supply rails. In the release
# 1.3 build this stage moved 123 registers by over 3 um (up to 28 um) off
# the leaves that the tree had balanced, and two spare flops that were held
# against repair by 13 and 15 um; one register left its spare group's reach
# (spare-reach-1). The hook's step repairs setup without moves; the plain
# repair stands in without it.
flow::hold_spare_flops 1
if {![flow::tool_step tree_setup_repair]} {
    repair_timing -setup
}
flow::hold_spare_flops 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree_latencies cts
dict for {name value} [flow::scene_slacks {ss ff shift_ss shift_ff}] {
    puts [format "cts %-18s %s" $name $value]
}

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en reaches every scan flop and clock gate, so it must arrive through
# a buffer tree and not as one net from the port.
set enable_buffers 0
set enable_fanout 0
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set port_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "cts: scan_en tree of $enable_buffers buffers, $port_loads loads on the port, at most $enable_fanout on one net"
if {$enable_buffers == 0 || $port_loads > 64} {
    error "cts: scan_en has no buffer tree"
}
flow::report_stage cts $vt_pattern

flow::save_stage cts
