# -----------------------------------------------------------------------------
# clock.tcl : tile clock tree and repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]

flow::read_corners $corners
flow::load_stage place
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# Clock wires are estimated on M5 (19 ohm/um) rather than the kit's mean
# of 51 ohm/um, which overstates the insertion delay of a BUFx12 tree.
set_wire_rc -clock -layer M5

# =============================================================================
# Tree settings
# =============================================================================

# Every register of the tile sits behind one of its ten clock gates, and
# the two pipeline gates hold 1,499 of the 1,803 registers. The tree is
# built here rather than by the tree builder, which put one to three
# buffers between its root and the gates and two levels under each large
# gate. A large gate's registers now stand four cells from the pin (root,
# gate, gate driver, leaf), a small gate's three (feed, gate, leaf).
set root_cell    BUFx12f_ASAP7_75t_L
set feed_cell    BUFx16f_ASAP7_75t_L
set large_gate   ICGx8DC_ASAP7_75t_L
set small_gate   ICGx5_ASAP7_75t_L
set driver_cell  BUFx12f_ASAP7_75t_L
set leaf_cell    BUFx12f_ASAP7_75t_L

# A gate of more than large_limit registers feeds gate_drivers buffers,
# each over a quarter of the gate's leaves. A leaf drives at most
# leaf_size registers, about 23 fF with its wire.
set large_limit  200
set gate_drivers 4
set leaf_size    40

# The root and the large gates stand at the middle of the tile's height,
# so that no wire under a gate runs further than half the height.
set die          [[ord::get_db_block] getDieArea]
set centre_x     [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set centre_y     [expr {[ord::dbu_to_microns [$die yMax]] / 2}]

# =============================================================================
# Clustering
# =============================================================================

# Centre of a list of {x y item} entries
proc centre {entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set count [llength $entries]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Groups of at most limit entries, cut across the longer side of their
# box at the share that keeps the group sizes even
proc bisect {entries limit} {
    set count [llength $entries]
    if {$count <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 0 : 1}] $entries]
    set parts [expr {int(ceil($count / double($limit)))}]
    set cut [expr {int(ceil($parts / 2.0)) * $count / $parts}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $limit] [bisect [lrange $sorted $cut end] $limit]]
}

proc move_cell {inst x y} {
    lassign [flow::site_size [flow::setting KIT_SITE]] site_width row_height
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}

# =============================================================================
# Root and feed
# =============================================================================

set block_db  [ord::get_db_block]
set db        [ord::get_db]
set clock_net [[$block_db findBTerm clk] getNet]

set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        error "clock: [$inst getName] sits on the clock port, where only clock gates are expected"
    }
    lappend gates $inst
    $iterm disconnect
}

# The small gates take a feed of their own from the pin, which then loads
# 11 fF in place of 9 fF. Behind the root their registers ended 5 to 15 ps
# after those of the large gates.
set root [flow::clock_buffer clock_root $root_cell $centre_x [expr {$centre_y - 0.54}]]
[$root findITerm A] connect $clock_net
set root_net [flow::buffer_output $root clock_root_net]

set feed [flow::clock_buffer clock_feed $feed_cell [expr {$centre_x + 1.0}] [expr {$centre_y - 0.81}]]
[$feed findITerm A] connect $clock_net
set feed_net [flow::buffer_output $feed clock_feed_net]

# =============================================================================
# Leaves, gate drivers and gates
# =============================================================================

# A wire of M5 across half the tile has about 1 kohm, so long wires end
# on one buffer input where they can: a gate driver stands halfway to its
# leaves, and a small gate at the centre of its own leaves.
set serial 0
set large 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks [list {*}[flow::pin_place $iterm] $iterm]
        }
    }

    set leaves {}
    foreach group [bisect $sinks $leaf_size] {
        incr serial
        set inst [flow::clock_buffer clock_leaf_$serial $leaf_cell {*}[centre $group]]
        flow::move_pins [lmap entry $group {lindex $entry 2}] [flow::buffer_output $inst clock_leaf_${serial}_net]
        lappend leaves [list {*}[centre $group] [$inst findITerm A]]
    }

    if {[llength $sinks] > $large_limit} {
        $gate swapMaster [$db findMaster $large_gate]
        set gate_x [expr {$centre_x + ($large % 2 ? 2.0 : -2.0)}]
        move_cell $gate $gate_x $centre_y
        [$gate findITerm CLK] connect $root_net
        set share [expr {int(ceil([llength $leaves] / double($gate_drivers)))}]
        foreach group [bisect $leaves $share] {
            incr serial
            lassign [centre $group] x y
            set x [expr {($gate_x + $x) / 2}]
            set y [expr {($centre_y + $y) / 2}]
            set inst [flow::clock_buffer clock_driver_$serial $driver_cell $x $y]
            flow::move_pins [lmap entry $group {lindex $entry 2}] [flow::buffer_output $inst clock_driver_${serial}_net]
            [$inst findITerm A] connect $gated_net
        }
        incr large
    } else {
        $gate swapMaster [$db findMaster $small_gate]
        move_cell $gate {*}[centre $leaves]
        [$gate findITerm CLK] connect $feed_net
        flow::move_pins [lmap entry $leaves {lindex $entry 2}] $gated_net
    }
    puts [format "clock: %-44s %4d registers, %2d leaves" [$gate getName] [llength $sinks] [llength $leaves]]
}

foreach inst [$block_db getInsts] {
    if {[string match clock_* [$inst getName]] || $inst in $gates} {
        set_dont_touch [$inst getName]
    }
}
detailed_placement

# The tree builder takes the tree as built. Non-default rules are left
# off: the router wrote every wire of such a net at the default width.
clock_tree_synthesis -keep_tree -apply_ndr none

# The port budgets now count from the built tree.
flow::read_built_sdc $func_sdc
estimate_parasitics -placement

# =============================================================================
# Repair at SS and FF
# =============================================================================

# scan_en is left free so that the shift paths from QN to SI, and the
# enable's own paths to SE and TE, get their hold cells too. At sign-off
# the functional mode holds it at 0 and the shift mode times it.
unset_case_analysis [get_ports scan_en]

flow::hold_spare_flops 1
repair_design
repair_timing -setup -setup_margin $setup_margin
flow::hold_spare_flops 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
flow::report_stage cts $vt_pattern
flow::report_corners cts clk $corners
flow::report_clock_tree cts clk

flow::save_stage cts
