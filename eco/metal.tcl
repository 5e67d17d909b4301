# -----------------------------------------------------------------------------
# metal.tcl : metal-only change on the routed layout of either level
# -----------------------------------------------------------------------------

set level_flow [file normalize $::env(ECO_FLOW)]
source [file join $level_flow setup.tcl]
source [file join $flow_lib trunk.tcl]
set design $block

set macro_libs {}
if {[info procs macro_corner_libs] ne ""} {
    set macro_libs [macro_corner_libs]
}
set step    [flow::setting ECO_STEP]
set rules   [flow::setting FLOW_RCX_RULES]
set reports [flow::build_path reports]
file mkdir $reports

set modes  [list [list func $func_sdc] [list shift $shift_sdc]]
set scenes {ss ff shift_ss shift_ff}

# A miss is read as in the ECO stage, as setup below 0 or hold below 3 ps.
set eco_hold_margin 3

# =============================================================================
# Parasitics of the start
# =============================================================================

# Extraction drops the router's patches from the loaded database, so this
# session writes the SPEF and saves nothing.
if {$step eq "extract"} {
    flow::read_both_corners $macro_libs
    flow::load_stage route
    flow::set_wires $signal_layers $clock_layers
    extract_parasitics -ext_model_file $rules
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
    flow::read_corner_libraries [list $corner] $macro_libs
    flow::load_stage $stage
    set checks [flow::scene_check [set ${mode}_sdc] [flow::setting ECO_SPEF]]
    flow::write_figures [file join $reports eco_${stage}_${mode}_$corner.checks] $checks
    exit
}

# =============================================================================
# Timing before the change
# =============================================================================

set started [clock seconds]
set script  [file normalize [info script]]

# Worst setup, hold and input hold of each scene, each in a session of its
# own, in ps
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
                set value -
                if {[dict exists $checks $name]} {
                    set value [dict get $checks $name]
                }
                dict set slacks ${scene}_$name $value
            }
        }
    }
    return $slacks
}

# Scenes under their floor after the change, as {missed kept}. A scene
# that was under it before and lost no more than 0.1 ps is kept, since no
# metal-only change can mend it.
proc misses {scenes before after} {
    set missed {}
    set kept {}
    foreach scene $scenes {
        foreach {kind floor} [list setup 0 hold $::eco_hold_margin] {
            set old [dict get $before ${scene}_${kind}_ps]
            set new [dict get $after ${scene}_${kind}_ps]
            if {$new >= $floor} {
                continue
            }
            if {$old < $floor && $new >= $old - 0.1} {
                lappend kept "$scene $kind"
            } else {
                lappend missed "$scene $kind"
            }
        }
    }
    return [list $missed $kept]
}

set before [read_scenes route [flow::build_path eco_route.spef]]
set edits  [flow::setting ECO_EDITS]

flow::read_both_corners $macro_libs
flow::load_stage route
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# =============================================================================
# Start state
# =============================================================================

set block [ord::get_db_block]

# Master, place and orientation of every cell, fill included, and the pins
# of every signal net
proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_state {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set start_cells [cell_state $block]
set start_nets  [net_state $block]

# =============================================================================
# Spares for the edits
# =============================================================================

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_or_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A tie net is driven by a tie cell of a spare group.
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare pin is free while it is an input on a tie net or an output with
# no net. A spare flop keeps its clock and scan pins, and its output stays
# in the chain, so a load joins that net by move_pin. The hold on a tie
# net is lifted only while the pin leaves it.
proc take_spare {name connections} {
    set inst [find_inst $name]
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: spare $name has no pin $pin"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm isOutputSignal] || ![is_tie_net $net])} {
            error "eco: spare $name is taken: $pin is on [$net getName]"
        }
    }
    $inst setDoNotTouch 0
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $held
        }
        $iterm connect [find_or_make_net $net_name]
        puts "eco: $name/$pin on $net_name"
    }
}

# A pin of the layout moved onto another net
proc move_pin {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name has no connected pin $pin"
    }
    puts "eco: $name/$pin from [[$iterm getNet] getName] to $net_name"
    $iterm disconnect
    $iterm connect [find_or_make_net $net_name]
}

# A spare is free while its data inputs are on tie nets and its output
# has no net. A scan flop's clock, scan pins and output are on their nets,
# so only its data input counts.
proc is_free {inst} {
    set scan [expr {[$inst findITerm SI] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$scan && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        if {[$iterm isOutputSignal] || ![is_tie_net $net]} {
            return 0
        }
    }
    return 1
}

# Free spare of a kind (inv, nand, flop ...) nearest to an instance. Group
# numbers follow the placement of the build, so an edit list takes spares
# by kind and place.
proc nearest_spare {name kind} {
    lassign [flow::centre [find_inst $name]] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\w+_\\d+_${kind}\\d+\$" [$inst getName]] || ![is_free $inst]} {
            continue
        }
        lassign [flow::centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$inst getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind $kind"
    }
    puts [format "eco: %s, %.1f um from %s" $best [ord::dbu_to_microns $best_distance] $name]
    return $best
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name has no connected pin $pin"
    }
    return [[$iterm getNet] getName]
}

# =============================================================================
# Edits
# =============================================================================

global_route -start_incremental
puts "eco: edits from $edits"
source $edits

# =============================================================================
# Base layers unchanged
# =============================================================================

# A change that adds, removes, resizes or moves a cell or a fill cell is
# no metal-only change, and stops here.
set end_cells [cell_state $block]
set base_changes {}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend base_changes "added $name [lindex $state 0]"
    } elseif {[dict get $start_cells $name] ne $state} {
        lappend base_changes "changed $name [dict get $start_cells $name] -> $state"
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend base_changes "removed $name [lindex $state 0]"
    }
}
if {[llength $base_changes]} {
    foreach line $base_changes {
        puts "eco: base layer change: $line"
    }
    error "eco: the edits change [llength $base_changes] cells, which a metal-only change must leave as they are"
}

# =============================================================================
# Incremental route of the touched nets
# =============================================================================

set end_nets [net_state $block]
set touched {}
dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name pins} $start_nets {
    if {![dict exists $end_nets $name]} {
        puts "eco: net $name was removed"
    }
}
if {![llength $touched]} {
    error "eco: the edits change no connection"
}

proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

destroy_wires $block $touched
global_route -end_incremental

# The router can stop on pins of untouched nets that it finds without an
# access point. The wires of the nets that its message names are destroyed
# too, and the route runs again, up to three times.
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $reports eco.drc.rpt]
set rerouted $touched
for {set round 1} {1} {incr round} {
    file delete $drc_report
    if {![catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1} message]} {
        break
    }
    set stopped {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL" && [$net getName] ni $rerouted && [$net getSigType] ni {POWER GROUND}} {
            lappend stopped [$net getName]
        }
    }
    set stopped [lsort -unique $stopped]
    if {$round == 3 || ![llength $stopped]} {
        error "eco: detailed route stopped: $message"
    }
    puts "eco: detailed route stopped on [llength $stopped] more nets, destroyed and routed again: $stopped"
    global_route -start_incremental
    destroy_wires $block $stopped
    global_route -end_incremental
    lappend rerouted {*}$stopped
}

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$markers} {
    error "eco: the router left $markers violations, listed in $drc_report"
}
set antennas [check_antennas -report_file [file join $reports eco.antenna.rpt]]

# The router legalizes nothing, but a cell it moved would break the base.
if {[cell_state $block] ne $start_cells} {
    error "eco: cells changed during routing"
}

# Saved ahead of extraction, which drops the router's patches
flow::save_stage eco

# The router may also shift wires of nets that it was not given, to clear
# its own violations. Such nets are found by their wiring in the DEF.
proc net_wiring {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
    set wiring [dict create]
    foreach entry [split [string map [list ";\n" \x1f] $nets] \x1f] {
        if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
            dict set wiring $name $entry
        }
    }
    return $wiring
}

set start_wiring [net_wiring [flow::build_path route.def]]
set shifted {}
dict for {name entry} [net_wiring [flow::build_path eco.def]] {
    if {$name ni $rerouted && [dict exists $start_wiring $name] && [dict get $start_wiring $name] ne $entry} {
        lappend shifted $name
    }
}
unset start_wiring

# =============================================================================
# Timing after the change
# =============================================================================

set spef [flow::build_path eco.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
set after  [read_scenes eco $spef]
lassign [misses $scenes $before $after] missed kept

# Ends that the changed nets reach, with the slack of the paths through
# them. This session times both corners at once, so its figures can stand
# a few ps apart from the scenes read alone.
read_spef $spef
flow::read_modes $modes $macro_libs
read_spef $spef
flow::report_stage eco $vt_pattern

set loads {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [is_tie_net $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::db_to_sta_pin $iterm]
        }
    }
}
set reached {}
if {[llength $loads]} {
    foreach pin [get_fanout -from $loads -endpoints_only] {
        set figures [get_full_name $pin]
        foreach {scene delay} {ss max ff min} {
            set paths [find_timing_paths -through $loads -to $pin -scene $scene -path_delay $delay]
            if {[llength $paths]} {
                lappend figures [format %.2f [get_property [lindex $paths 0] slack]]
            } else {
                lappend figures -
            }
        }
        lappend reached $figures
    }
}

# =============================================================================
# Report
# =============================================================================

set result "metal-only, changed"
if {[llength $kept]} {
    append result ", under the floor as before: [join $kept {, }]"
}
if {[llength $missed]} {
    set result "metal-only, misses [join $missed {, }]"
}
set lines [list [format "%-18s %s" block $design] [format "%-18s %s" result $result] ""]
lappend lines [format "%-10s %13s %13s %13s %13s %13s %13s" scene setup_before setup_after \
    hold_before hold_after input_before input_after]
foreach scene $scenes {
    lappend lines [format "%-10s %13s %13s %13s %13s %13s %13s" $scene \
        [dict get $before ${scene}_setup_ps] [dict get $after ${scene}_setup_ps] \
        [dict get $before ${scene}_hold_ps] [dict get $after ${scene}_hold_ps] \
        [dict get $before ${scene}_input_hold_ps] [dict get $after ${scene}_input_hold_ps]]
}
lappend lines ""
foreach name {cells_added cells_resized cells_removed cells_moved} {
    lappend lines [format "%-18s %d" $name 0]
}
lappend lines [format "%-18s %d" nets_rerouted [llength $rerouted]]
lappend lines [format "%-18s %d" nets_shifted [llength $shifted]]
lappend lines [format "%-18s %d" router_violations $markers]
lappend lines [format "%-18s %d" antenna_violations $antennas]
lappend lines [format "%-18s %d" seconds [expr {[clock seconds] - $started}]]
lappend lines "" nets_rerouted
foreach name [lsort $rerouted] {
    lappend lines "    $name"
}
if {[llength $shifted]} {
    lappend lines "" nets_shifted
    foreach name [lsort $shifted] {
        lappend lines "    $name"
    }
}
lappend lines "" [format "%-64s %9s %9s" ends_reached setup_ss hold_ff]
foreach figures [lsort -index 0 $reached] {
    lappend lines [format "    %-60s %9s %9s" {*}$figures]
}
set out [open [file join $reports eco.rpt] w]
puts $out [join $lines \n]
close $out
foreach line $lines {
    puts "eco: $line"
}

# A miss fails the stage, since a metal-only change has no repair. The
# layout is kept under another name for a look, out of the final stage's way.
if {[llength $missed]} {
    foreach suffix {odb def} {
        file rename -force [flow::build_path eco.$suffix] [flow::build_path eco_missed.$suffix]
    }
    error "eco: the change misses [join $missed {, }]"
}
