# -----------------------------------------------------------------------------
# eco.tcl : top timing repair and edits on the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]
source [file join $flow_lib steps.tcl]
source [file join [file dirname [info script]] latency.tcl]

set step    [flow::setting ECO_STEP]
set reports [flow::build_path reports]
file mkdir $reports

set modes  [list [list func $func_sdc] [list shift $shift_sdc]]
set scenes {ss ff shift_ss shift_ff}

# The sign-off's extraction reads hold at FF up to 6.6 ps below the flow's
# where launch and capture hang on different trunk branches, so the top
# repairs hold to 8 ps where the tile takes 3.
set eco_setup_margin 2
set eco_hold_margin  8

# =============================================================================
# Parasitics of the routed layout
# =============================================================================

# Extraction drops the router's patches from the loaded database, so this
# session writes the SPEF and saves nothing.
if {$step eq "extract"} {
    flow::read_both_corners [macro_corner_libs]
    flow::load_stage route
    flow::set_wires $signal_layers $clock_layers
    extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
    write_spef [flow::build_path eco_route.spef]
    exit
}

# =============================================================================
# Timing of one scene
# =============================================================================

# One mode at one corner, read as the sign-off reads it
if {$step eq "check"} {
    set corner [flow::setting FLOW_CORNER]
    set mode   [flow::setting FLOW_MODE]
    set stage  [flow::setting ECO_INPUT]
    flow::read_corner_libraries [list $corner] [macro_corner_libs]
    flow::load_stage $stage
    set checks [flow::scene_check [set ${mode}_sdc] [flow::setting ECO_SPEF]]
    flow::write_figures [file join $reports eco_${stage}_${mode}_$corner.checks] $checks
    exit
}

# =============================================================================
# Report
# =============================================================================

proc write_report {file result rounds scenes before after changes} {
    set lines [list [format "%-18s %s" block tkmu] [format "%-18s %s" result $result] ""]
    lappend lines {*}$rounds ""
    lappend lines [format "%-10s %13s %13s %13s %13s %13s %13s" scene setup_before setup_after \
        hold_before hold_after input_before input_after]
    foreach scene $scenes {
        lappend lines [format "%-10s %13s %13s %13s %13s %13s %13s" $scene \
            [dict get $before ${scene}_setup_ps] [dict get $after ${scene}_setup_ps] \
            [dict get $before ${scene}_hold_ps] [dict get $after ${scene}_hold_ps] \
            [dict get $before ${scene}_input_hold_ps] [dict get $after ${scene}_input_hold_ps]]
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

# =============================================================================
# Rounds of one corner
# =============================================================================

# With both corners loaded, the constraints take one port reference
# register for SS and FF, the one nearest the mean at both, while the
# sign-off takes the one nearest the mean of the corner that it times. The
# stage therefore changes the layout in rounds, each a session that reads
# the constraints at one corner: edits and repair at SS, hold repair at FF,
# and setup and hold repair at SS again with the cells of hold repair kept
# as they are. A round that finds nothing to do leaves the layout as it
# was. Each scene is read alone before and after.
if {$step eq "repair"} {
    set started [clock seconds]
    set script  [info script]

    proc read_scenes {stage spef} {
        global script reports
        set slacks [dict create]
        foreach mode {func shift} {
            foreach corner {ss ff} {
                set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
                flow::run_session $script [list ECO_STEP check ECO_INPUT $stage ECO_SPEF $spef \
                    FLOW_CORNER $corner FLOW_MODE $mode] [flow::build_path eco_check_${stage}_$scene.log]
                set checks [flow::read_figures [file join $reports eco_${stage}_${mode}_$corner.checks]]
                foreach name {setup_ps hold_ps input_hold_ps} {
                    dict set slacks ${scene}_$name [dict get $checks $name]
                }
            }
        }
        return $slacks
    }

    set input  route
    set spef   [flow::build_path eco_route.spef]
    set before [read_scenes $input $spef]

    set edits ""
    if {[info exists ::env(ECO_EDITS)]} {
        set edits $::env(ECO_EDITS)
    }
    set rounds  {}
    set changes [dict create]
    set round   0
    foreach corner {ss ff ss} {
        incr round
        flow::run_session $script [list ECO_STEP round ECO_ROUND $round FLOW_CORNER $corner \
            ECO_INPUT $input ECO_SPEF $spef ECO_EDITS [expr {$round == 1 ? $edits : ""}]] \
            [flow::build_path eco_round$round.log]
        set file [open [file join $reports eco_round$round.changes]]
        set result [read $file]
        close $file
        lappend rounds [format "round %d at %s: %s" $round [string toupper $corner] [dict get $result result]]
        if {[dict get $result result] eq "unchanged"} {
            continue
        }
        foreach name {cells_added cells_resized cells_removed cells_moved nets_rerouted} {
            if {[dict exists $result $name]} {
                dict lappend changes $name {*}[dict get $result $name]
            }
        }
        foreach name {router_violations antenna_violations} {
            dict set changes $name [dict get $result $name]
        }
        set input eco_round$round
        set spef  [flow::build_path eco_round$round.spef]
    }

    # Nothing missed and nothing was asked: the routed layout passes unchanged
    if {$input eq "route"} {
        foreach suffix {odb def} {
            file copy -force [flow::build_path route.$suffix] [flow::build_path eco.$suffix]
            file mtime [flow::build_path eco.$suffix] [clock seconds]
        }
        write_report [file join $reports eco.rpt] "unchanged, no setup or hold miss" $rounds $scenes \
            $before $before [dict create seconds [expr {[clock seconds] - $started}]]
        exit
    }

    foreach suffix {odb def spef} {
        file copy -force [flow::build_path $input.$suffix] [flow::build_path eco.$suffix]
    }
    set after [read_scenes eco [flow::build_path eco.spef]]
    set result "changed"
    foreach scene $scenes {
        if {[dict get $after ${scene}_setup_ps] < 0 || [dict get $after ${scene}_hold_ps] < $eco_hold_margin} {
            set result "changed, misses remain"
        }
    }
    dict set changes seconds [expr {[clock seconds] - $started}]
    write_report [file join $reports eco.rpt] $result $rounds $scenes $before $after $changes
    exit
}

# =============================================================================
# Timing before the change
# =============================================================================

set started [clock seconds]
set round   [flow::setting ECO_ROUND]
set corner  [flow::setting FLOW_CORNER]
set output  eco_round$round
set scenes  [list $corner shift_$corner]

set corners   [expr {$corner eq "ff" ? {ff ss} : {ss}}]
set libraries [flow::read_corner_libraries $corners [macro_corner_libs]]
flow::load_stage [flow::setting ECO_INPUT]
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook
if {[info exists ::env(ECO_TOOL_HOOK)] && $::env(ECO_TOOL_HOOK) ne ""} {
    source $::env(ECO_TOOL_HOOK)
}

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
# Hold counts as missed below eco_hold_margin.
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
# for the later scenes, which a read with -corner would leave bare. At FF
# the SS scenes join after the constraints, so that hold repair keeps
# setup at SS in view, with the FF reference.
set spef [flow::setting ECO_SPEF]
read_spef $spef
flow::read_corner_modes $modes $libraries
read_spef $spef
set before [slacks $scenes]

set edits ""
if {[info exists ::env(ECO_EDITS)]} {
    set edits $::env(ECO_EDITS)
}

# The round's result for the stage's report, as a dict
proc write_round {changes} {
    set out [open [file join $::reports eco_round$::round.changes] w]
    puts $out $changes
    close $out
}

# =============================================================================
# Port registers ahead of the mean clock arrival
# =============================================================================

# The sign-off holds every port register within 34.65 ps of the mean clock
# arrival of all registers and latches. The leaf balance works on the
# placed estimate, whose errors between leaves reach 20 ps, and left the
# input registers of sector 6 35.3 ps ahead of that mean (tkmu-signoff-12).
# On the routed layout, port registers more than port_early ahead of the
# mean at SS get one delay cell ahead of their clock pins, leaf by leaf, in
# the first round, which times SS.
set port_early 20.0
set port_pad_cell BUFx4_ASAP7_75t_L
set early_pins [dict create]
set port_pads 0

proc midway_arrival {pin} {
    set arrival [flow::clock_arrival $pin ss]
    if {![llength $arrival]} {
        return {}
    }
    return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

if {$round == 1} {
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
}

# =============================================================================
# Input port nets
# =============================================================================

# On every input net longer than port_wire_limit the first buffer goes
# back to its pin (views-3, views-4). The routed stage moved them before
# its repair, and the first round catches buffers that repair added since.
set port_wire_limit 25.0
set port_moves {}
if {$round == 1} {
    set port_moves [input_buffer_moves $port_wire_limit]
    puts "eco: [llength $port_moves] input port nets over $port_wire_limit um"
}

# =============================================================================
# Input hold at FF
# =============================================================================

# The sign-off's extraction clocks the registers and tiles of the west half
# of the strip up to 10 ps later at FF than the flow's, while the port
# reference lies at the mean. On the layout of input-hold-1 it read input
# hold at FF up to 11.6 ps worse than this stage, on the sector inputs of
# columns 0 to 3 and on scan_in[0] into u_tile_0. In the FF round the
# clock pins at the ends of input paths with less than the hold margin
# plus input_hold_extra therefore take input_hold_extra more than the
# constraints' 8 ps of hold uncertainty, so that hold repair gives their
# paths that much more.
set input_hold_extra 4.0
if {$corner eq "ff"} {
    set input_clock_pins {}
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$eco_hold_margin + $input_hold_extra}]] {
            set cell [get_cells -of_objects [get_property $path endpoint]]
            lappend input_clock_pins {*}[get_pins -of_objects $cell -filter is_clock]
        }
    }
    set input_clock_pins [lsort -unique $input_clock_pins]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {8.0 + $input_hold_extra}] $input_clock_pins
    }
    set_mode func
    puts "eco: [llength $input_clock_pins] clock pins behind inputs with $input_hold_extra ps more hold at FF"
}

# Nothing misses at this corner and nothing is asked: the round leaves the
# layout as it is
if {[misses $scenes setup] + [misses $scenes hold] == 0 && $edits eq "" && [dict size $early_pins] == 0
    && [llength $port_moves] == 0} {
    write_round [dict create result unchanged before $before after $before]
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

# Hold repair may use the kit's delay cells, as in the routed stage. At SS
# the cells of hold repair are kept as they are, so that the round cannot
# take back hold at FF, which it does not see.
unset_dont_use [get_lib_cells $hold_delay_cells]
set held {}
if {$corner eq "ss"} {
    set held [flow::hold_cells $hold_delay_cells]
    set_dont_touch $held
}

# Sizing first, buffering only for what sizing leaves
flow::hold_spare_flops 1
if {[misses $scenes setup] && ![flow::tool_step eco_setup_repair]} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -setup_margin $eco_setup_margin
    if {[misses $scenes setup]} {
        repair_timing -setup -skip_gate_cloning -skip_pin_swap -setup_margin $eco_setup_margin
    }
}
flow::hold_spare_flops 0
if {[misses $scenes hold] && ![flow::tool_step eco_hold_repair]} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}
if {[llength $held]} {
    unset_dont_touch $held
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
flow::save_stage $output

# =============================================================================
# Timing after the change
# =============================================================================

set spef [flow::build_path $output.spef]
extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
write_spef $spef
read_spef $spef
set after [slacks $scenes]
flow::report_stage eco $vt_pattern

set result "changed"
if {[misses $scenes setup] + [misses $scenes hold]} {
    set result "changed, misses remain at [string toupper $corner]"
}
dict set changes result $result
dict set changes before $before
dict set changes after $after
dict set changes seconds [expr {[clock seconds] - $started}]
write_round $changes
