# -----------------------------------------------------------------------------
# eco.tcl : top timing repair and edits on the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]
source [file join $flow_lib steps.tcl]
source [file join [file dirname [info script]] latency.tcl]

flow::read_both_corners [macro_corner_libs]
flow::load_stage route
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook
if {[info exists ::env(ECO_TOOL_HOOK)] && $::env(ECO_TOOL_HOOK) ne ""} {
    source $::env(ECO_TOOL_HOOK)
}

set step    [flow::setting ECO_STEP]
set spef    [flow::build_path eco_route.spef]
set reports [flow::build_path reports]
file mkdir $reports

# =============================================================================
# Parasitics of the routed layout
# =============================================================================

# Extraction drops the router's patches from the loaded database, so this
# session writes the SPEF and saves nothing.
if {$step eq "extract"} {
    extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
    write_spef $spef
    exit
}

# =============================================================================
# Timing before the change
# =============================================================================

set started [clock seconds]
set scenes  {ss ff shift_ss shift_ff}
set modes   [list [list func $func_sdc] [list shift $shift_sdc]]

set eco_setup_margin 2
set eco_hold_margin  3

# Worst setup and hold slack of each scene, in ps. A latch that borrows
# reads -0.0, which is no miss and is printed as 0.00.
proc slacks {scenes} {
    set slacks [dict create]
    foreach scene $scenes {
        dict set slacks ${scene}_setup_ps [format %.2f [expr {[worst_slack -max -scene $scene] + 0.0}]]
        dict set slacks ${scene}_hold_ps [format %.2f [expr {[worst_slack -min -scene $scene] + 0.0}]]
    }
    return $slacks
}

# Scenes with negative slack, read unrounded: the report's -0.0 is a miss.
# Hold counts as missed below eco_hold_margin, which covers what the
# flow's extraction and the sign-off's still differ by (extraction-1).
proc misses {scenes kind} {
    set path [dict get {setup max hold min} $kind]
    set floor [expr {$kind eq "hold" ? $::eco_hold_margin : 0}]
    set count 0
    foreach scene $scenes {
        if {[worst_slack -$path -scene $scene] < $floor} {
            incr count
        }
    }
    return $count
}

# The kit has one set of extraction rules, so one SPEF read without a
# corner serves every scene. The constraints take their port reference
# from the clock arrival at hand, so it is read ahead of them and again
# for the shift scenes, which a read with -corner would leave bare.
read_spef $spef
flow::read_modes $modes [macro_corner_libs]
read_spef $spef
set before [slacks $scenes]

set edits ""
if {[info exists ::env(ECO_EDITS)]} {
    set edits $::env(ECO_EDITS)
}

# =============================================================================
# Port registers ahead of the mean clock arrival
# =============================================================================

# The sign-off holds every port register within 34.65 ps of the mean clock
# arrival of all registers and latches. The leaf balance works on the
# placed estimate, whose errors between leaves reach 20 ps, and left the
# input registers of sector 6 35.3 ps ahead of that mean (tkmu-signoff-12).
# On the routed layout, port registers more than port_early ahead of the
# mean at SS get one delay cell ahead of their clock pins, leaf by leaf.
set port_early 20.0
set port_pad_cell BUFx4_ASAP7_75t_L

proc midway_arrival {pin} {
    set arrival [flow::clock_arrival $pin ss]
    if {![llength $arrival]} {
        return {}
    }
    return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

set_mode func
set sink_total 0.0
set sink_count 0
foreach pin [all_registers -clock_pins] {
    set arrival [midway_arrival $pin]
    if {$arrival ne ""} {
        set sink_total [expr {$sink_total + $arrival}]
        incr sink_count
    }
}
set sink_mean [expr {$sink_total / $sink_count}]

set port_registers {}
foreach pin [get_fanout -from [get_ports {sec* mu_*}] -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {out_* sts_*}] -startpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set early_pins [dict create]
foreach cell [lsort -unique $port_registers] {
    set pin [get_pins -of_objects [get_cells $cell] -filter "lib_pin_name == CLK"]
    if {![llength $pin]} {
        continue
    }
    set arrival [midway_arrival $pin]
    if {$arrival ne "" && $arrival < $sink_mean - $port_early} {
        dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
puts [format "eco: clock sinks' mean %.1f ps at SS, %d leaves with port registers over %.0f ps ahead" \
    $sink_mean [dict size $early_pins] $port_early]
set port_pads 0

# =============================================================================
# Input hold against the sign-off's reference
# =============================================================================

# The port budgets count from the register whose clock lies nearest the
# mean. With both corners loaded that register is chosen for both, while
# the sign-off times one corner at a time and chooses the one nearest the
# FF mean at FF. On release 1.2's first build it read input hold at FF up
# to 8 ps worse than this session, and failed by 5.2 ps on 35 inputs. Every
# input path with less than port_hold_margin at FF here therefore gets
# about 7 ps more: the delay cell that drives its register grows one size,
# or a new one goes in where none does.
set port_hold_margin 8.0
set port_hold_cell   HB1xp67_ASAP7_75t_R
set port_holds {}
set_mode func
foreach path [find_timing_paths -path_delay min -scene ff -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $port_hold_margin] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string match sec* $start] || [string match mu_* $start]} {
        lappend port_holds [get_property $path endpoint]
    }
}
puts "eco: [llength $port_holds] input paths under $port_hold_margin ps of hold at FF"

# =============================================================================
# Input port nets
# =============================================================================

# On every input net longer than port_wire_limit the first buffer goes
# back to its pin (views-3, views-4). The routed stage moved them before
# its repair, and this catches buffers that repair added since.
set port_wire_limit 25.0
set port_moves [input_buffer_moves $port_wire_limit]
puts "eco: [llength $port_moves] input port nets over $port_wire_limit um"

# =============================================================================
# Report
# =============================================================================

proc write_report {file result scenes before after changes} {
    set lines [list [format "%-18s %s" block tkmu] [format "%-18s %s" result $result] ""]
    lappend lines [format "%-10s %13s %13s %13s %13s" scene setup_before setup_after hold_before hold_after]
    foreach scene $scenes {
        lappend lines [format "%-10s %13s %13s %13s %13s" $scene \
            [dict get $before ${scene}_setup_ps] [dict get $after ${scene}_setup_ps] \
            [dict get $before ${scene}_hold_ps] [dict get $after ${scene}_hold_ps]]
    }
    lappend lines ""
    set lists {cells_added cells_resized cells_removed cells_moved nets_rerouted}
    foreach name $lists {
        dict lappend changes $name
        lappend lines [format "%-18s %d" $name [llength [dict get $changes $name]]]
    }
    foreach name {router_violations antenna_violations seconds} {
        if {![dict exists $changes $name]} {
            dict set changes $name 0
        }
        lappend lines [format "%-18s %s" $name [dict get $changes $name]]
    }
    foreach name $lists {
        if {[llength [dict get $changes $name]]} {
            lappend lines "" $name
            foreach entry [dict get $changes $name] {
                lappend lines "    $entry"
            }
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    foreach line $lines {
        puts "eco: $line"
    }
}

set report [file join $reports eco.rpt]

# Nothing misses and nothing is asked: the routed layout passes unchanged
if {[misses $scenes setup] + [misses $scenes hold] == 0 && $edits eq "" && [dict size $early_pins] == 0
    && [llength $port_holds] == 0
    && [llength $port_moves] == 0} {
    foreach suffix {odb def} {
        file copy -force [flow::build_path route.$suffix] [flow::build_path eco.$suffix]
        file mtime [flow::build_path eco.$suffix] [clock seconds]
    }
    write_report $report "unchanged, no setup or hold miss" $scenes $before $before \
        [dict create seconds [expr {[clock seconds] - $started}]]
    exit
}

# =============================================================================
# Start state
# =============================================================================

set block [ord::get_db_block]

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# Master, place, orientation and nets of each cell but fill, and the pins
# of each signal net
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [signal_nets $inst]]
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins [lmap bterm [$net getBTerms] {$bterm getName}]
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            dict set nets [$net getName] [lsort $pins]
        }
    }
    return [list $cells $nets]
}

lassign [layout_state $block] start_cells start_nets

# Fill comes out for the change and goes back where it still fits, under
# its own name, so that the rest of the rows stays as it was.
set fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [box_of $inst] [$inst getOrient] \
            [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }
}

# =============================================================================
# Edits and repair
# =============================================================================

global_route -start_incremental

if {$edits ne ""} {
    puts "eco: edits from $edits"
    source $edits
}

dict for {net pins} $early_pins {
    incr port_pads
    insert_buffer -buffer_cell $port_pad_cell -load_pins $pins \
        -buffer_name clock_port_pad_$port_pads -net_name clock_port_delay_$port_pads
    puts "eco: delay cell clock_port_pad_$port_pads ahead of [llength $pins] port registers on $net"
}

foreach move $port_moves {
    lassign $move name x y port length
    [$block findInst $name] setLocation $x $y
    puts [format "eco: %s of %s (%.1f um) to its pin" $name $port [expr {$length / 1000.0}]]
}

# Hold repair may use the kit's delay cells, as in the routed stage
unset_dont_use [get_lib_cells $hold_delay_cells]
set port_hold_count 0
set port_hold_sized 0
foreach pin $port_holds {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {[regexp {^HB([1-3])xp67_ASAP7_75t_R$} [[$driver getMaster] getName] -> size]} {
        $driver swapMaster [[ord::get_db] findMaster HB[expr {$size + 1}]xp67_ASAP7_75t_R]
        incr port_hold_sized
        continue
    }
    incr port_hold_count
    insert_buffer -buffer_cell $port_hold_cell -load_pins [list $pin] \
        -buffer_name hold_port_$port_hold_count -net_name hold_port_net_$port_hold_count
}
puts "eco: $port_hold_sized delay cells one size up and $port_hold_count added on input paths"

# Sizing first, buffering only for what sizing leaves
if {[misses $scenes setup] && ![flow::tool_step eco_setup_repair]} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -setup_margin $eco_setup_margin
    if {[misses $scenes setup]} {
        repair_timing -setup -skip_gate_cloning -skip_pin_swap -setup_margin $eco_setup_margin
    }
}
if {[misses $scenes hold] && ![flow::tool_step eco_hold_repair]} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}

# =============================================================================
# Changes against the start
# =============================================================================

lassign [layout_state $block] end_cells end_nets
set changes [dict create]
set changed_cells {}
set touched {}

dict for {name state} $end_cells {
    lassign $state master location orient nets
    if {![dict exists $start_cells $name]} {
        dict lappend changes cells_added "$name $master"
        lappend changed_cells $name
        lappend touched {*}$nets
        continue
    }
    lassign [dict get $start_cells $name] old_master old_location old_orient
    if {$master ne $old_master} {
        dict lappend changes cells_resized "$name $old_master -> $master"
    }
    if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
        lappend changed_cells $name
        lappend touched {*}$nets
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        dict lappend changes cells_removed "$name [lindex $state 0]"
    }
}
dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
        lappend touched $name
    }
}

# =============================================================================
# Legalize the changed cells alone
# =============================================================================

set changed [dict create]
foreach name $changed_cells {
    dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach name $changed_cells {
    if {[dict exists $start_cells $name]} {
        set inst [$block findInst $name]
        lassign [dict get $start_cells $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict lappend changes cells_moved $name
        }
    }
}

# =============================================================================
# Fill
# =============================================================================

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Changed cells by row, so that each fill cell is checked against its own row
set taken [dict create]
foreach name $changed_cells {
    set box [box_of [$block findInst $name]]
    dict lappend taken [lindex $box 1] $box
}
set db [ord::get_db]
set fill_dropped 0
foreach entry $fill {
    lassign $entry name master_name box orient source
    set clear 1
    set row [lindex $box 1]
    if {[dict exists $taken $row]} {
        foreach other [dict get $taken $row] {
            if {[overlaps $box $other]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr fill_dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}[lrange $box 0 1]
    $inst setSourceType $source
    $inst setPlacementStatus PLACED
}
if {[llength $fill]} {
    filler_placement -prefix ECO_FILL_ [flow::setting KIT_FILL_CELLS]
}
flow::connect_supplies
check_placement -verbose
puts "eco: $fill_dropped fill cells gave way to the changed cells"

# =============================================================================
# Incremental route of the touched nets
# =============================================================================

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict lappend changes nets_rerouted $name
}
global_route -end_incremental

set drc_report [file join $reports eco.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$markers} {
    error "eco: the router left $markers violations, listed in $drc_report"
}
dict set changes router_violations $markers
dict set changes antenna_violations [check_antennas -report_file [file join $reports eco.antenna.rpt]]

# Saved ahead of extraction, which drops the router's patches
flow::save_stage eco

# =============================================================================
# Timing after the change
# =============================================================================

set spef [flow::build_path eco.spef]
extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
write_spef $spef
read_spef $spef
set after [slacks $scenes]
flow::report_stage eco $vt_pattern

set result "changed"
if {[misses $scenes setup] + [misses $scenes hold]} {
    set result "changed, misses remain"
}
dict set changes seconds [expr {[clock seconds] - $started}]
write_report $report $result $scenes $before $after $changes
