# -----------------------------------------------------------------------------
# hold_cells.tcl : census of the hold buffers of a routed level
# -----------------------------------------------------------------------------

proc fail {message} {
    puts "HOLD CELLS FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set level        [setting HOLD_LEVEL]
set report_file  [setting HOLD_REPORT]
set figures_file [setting HOLD_FIGURES]
if {$level ni {tkmu tkmu_tile}} {
    fail "HOLD_LEVEL is $level, not tkmu or tkmu_tile"
}

source flow/$level/setup.tcl
source [file join $flow_lib trunk.tcl]
foreach name {final.odb final.spef} {
    if {![file exists [flow::build_path $name]]} {
        fail "[flow::build_path $name] is missing"
    }
}

# =============================================================================
# Layout and timing of both modes
# =============================================================================

set macro_libs {}
if {$level eq "tkmu"} {
    set macro_libs [macro_corner_libs]
}
flow::read_both_corners $macro_libs
flow::load_stage final
flow::set_wires $signal_layers $clock_layers

# One SPEF serves both corners. It is read ahead of the constraints, which
# take their port reference from the clock arrival at hand, and again for
# the shift scenes, as the final stage does.
set spef [flow::build_path final.spef]
read_spef $spef
flow::read_modes [list [list func $func_sdc] [list shift $shift_sdc]] $macro_libs
read_spef $spef

set scenes      {ss ff shift_ss shift_ff}
set scene_names {ss "func SS" ff "func FF" shift_ss "shift SS" shift_ff "shift FF"}
set block       [ord::get_db_block]

# =============================================================================
# Netlist queries
# =============================================================================

proc is_port {term} {
    return [string match *dbBTerm* $term]
}

proc term_name {term} {
    if {[is_port $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc master_name {term} {
    if {[is_port $term]} {
        return port
    }
    return [[[$term getInst] getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend terms $iterm
        }
    }
    return $terms
}

proc is_hold_term {term} {
    return [expr {![is_port $term] && [dict exists $::hold_cells [[$term getInst] getName]]}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} $master]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|DLL|DHL)} $master]
}

proc sta_object {term} {
    if {[is_port $term]} {
        return [get_ports [$term getName]]
    }
    return [get_pins [term_name $term]]
}

# First part of an instance or port name, without index, suffix or
# number (g_sector[3].u_lane.x gives g_sector, u_tile_7/res_word[2]
# u_tile, r3_pt[5]$_DFF_P_ r3_pt, lockup_12 lockup)
proc group_name {name} {
    set name [string map {\\ {}} $name]
    regexp {^[^./$\[]*} $name group
    regsub {_\d+$} $group {} group
    return $group
}

# =============================================================================
# Hold cells and their chains
# =============================================================================

set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict set hold_cells [$inst getName] $inst
    }
}
if {![dict size $hold_cells]} {
    fail "no hold* instance in [flow::build_path final.odb]"
}

set faults {}
dict for {name inst} $hold_cells {
    set master [[$inst getMaster] getName]
    set inputs [signal_terms $inst Input]
    set outputs [signal_terms $inst Output]
    if {![regexp {^(BUF|HB)} $master] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend faults "$name ($master) is not a buffer"
        continue
    }
    dict set hold_input $name [lindex $inputs 0]
    dict set hold_output $name [lindex $outputs 0]
}

# The driver of a chain is the first pin ahead of it that is not a hold
# cell; its loads are the pins behind it that are not hold cells.
set chain_driver [dict create]
proc chain_driver {name {depth 0}} {
    global chain_driver hold_input
    if {[dict exists $chain_driver $name]} {
        return [dict get $chain_driver $name]
    }
    if {$depth > 1000} {
        error "hold cells in a loop at $name"
    }
    set driver ""
    set net [[dict get $hold_input $name] getNet]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne "" && [is_hold_term $driver]} {
            set driver [chain_driver [[$driver getInst] getName] [expr {$depth + 1}]]
        }
    }
    dict set chain_driver $name $driver
    return $driver
}

set chain_loads [dict create]
proc chain_loads {name {depth 0}} {
    global chain_loads hold_output
    if {[dict exists $chain_loads $name]} {
        return [dict get $chain_loads $name]
    }
    if {$depth > 1000} {
        error "hold cells in a loop at $name"
    }
    set loads {}
    set net [[dict get $hold_output $name] getNet]
    if {$net ne "NULL"} {
        foreach sink [net_sinks $net] {
            if {[is_hold_term $sink]} {
                lappend loads {*}[chain_loads [[$sink getInst] getName] [expr {$depth + 1}]]
            } else {
                lappend loads $sink
            }
        }
    }
    dict set chain_loads $name $loads
    return $loads
}

# Each hold cell is shared evenly among the loads behind it
set loads [dict create]
dict for {name output} $hold_output {
    if {[catch {set driver [chain_driver $name]; set behind [chain_loads $name]} message]} {
        lappend faults $message
        continue
    }
    if {$driver eq ""} {
        lappend faults "$name has no driver"
        continue
    }
    if {![llength $behind]} {
        lappend faults "$name reaches no load"
        continue
    }
    foreach load $behind {
        set key [term_name $load]
        if {![dict exists $loads $key]} {
            dict set loads $key [dict create term $load driver $driver cells 0.0 depth 0]
        }
        dict set loads $key cells [expr {[dict get $loads $key cells] + 1.0 / [llength $behind]}]
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "HOLD CELLS FAIL: $fault"
    }
    fail "[llength $faults] hold cells could not be traced from a driver to a load"
}

# Hold cells between the driver and each load
dict for {key load} $loads {
    set depth 0
    set net [[dict get $load term] getNet]
    while {1} {
        set driver [net_driver $net]
        if {![is_hold_term $driver]} {
            break
        }
        incr depth
        set net [[dict get $hold_input [[$driver getInst] getName]] getNet]
    }
    dict set loads $key depth $depth
}

# =============================================================================
# Driver and load kinds
# =============================================================================

# The driver's source is found back through plain buffers and inverters,
# so that an input port's buffer stands for the port.
proc driver_source {term} {
    while {![is_port $term] && [is_buffer [master_name $term]]} {
        set inputs [signal_terms [$term getInst] Input]
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL" || [set ahead [net_driver $net]] eq ""} {
            break
        }
        set term $ahead
    }
    return $term
}

# Group that holds at least half of a count of groups (the first listed on
# a tie), or "mixed"
proc main_group {groups} {
    set total [tcl::mathop::+ 0 {*}[dict values $groups]]
    dict for {name count} $groups {
        if {2 * $count >= $total} {
            return $name
        }
    }
    return mixed
}

# Groups of the registers and macros, and names of the ports, at either
# end of the paths through a logic pin, in the function mode
proc path_groups {direction term} {
    if {$direction eq "in"} {
        set pins [get_fanin -to [sta_object $term] -startpoints_only]
    } else {
        set pins [get_fanout -from [sta_object $term] -endpoints_only]
    }
    set groups [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            dict incr groups [regsub {\[.*} [get_full_name $pin] {}]
        } else {
            dict incr groups [group_name [get_full_name $pin]]
        }
    }
    return $groups
}

# Kind and group of a chain's driver. A logic output takes the main group
# of the startpoints of its fan-in cone.
proc driver_kind {term} {
    set source [driver_source $term]
    set master [master_name $source]
    if {[is_port $source]} {
        return [list port [regsub {\[.*} [$source getName] {}]]
    }
    set group [group_name [[$source getInst] getName]]
    if {[is_register $master]} {
        return [list register $group]
    }
    if {[[$source getInst] isBlock]} {
        return [list macro $group]
    }
    return [list logic [main_group [path_groups in $source]]]
}

# Kind and group of a pin at the end of a load. Logic takes the main group
# of the endpoints of its fan-out cone.
proc end_kind {term} {
    if {[is_port $term]} {
        return [list port [regsub {\[.*} [$term getName] {}]]
    }
    set group [group_name [[$term getInst] getName]]
    set master [master_name $term]
    set pin [[$term getMTerm] getName]
    if {[is_register $master]} {
        return [list [expr {$pin eq "SI" ? "register SI" : $pin eq "D" ? "register D" : "register $pin"}] $group]
    }
    if {[[$term getInst] isBlock]} {
        return [list "macro pin" $group]
    }
    return [list logic [main_group [path_groups out $term]]]
}

# Kind and group of a load. A buffer or inverter, hold cells included, is
# followed to the pins it drives, and the most frequent kind among them is
# taken, so that an output port's buffer stands for the port.
proc load_kind {term} {
    set ends [list $term]
    set kinds [dict create]
    for {set step 0} {$step < 8 && [llength $ends]} {incr step} {
        set next {}
        foreach end $ends {
            if {![is_port $end] && [is_buffer [master_name $end]]} {
                set net [[lindex [signal_terms [$end getInst] Output] 0] getNet]
                if {$net ne "NULL"} {
                    lappend next {*}[net_sinks $net]
                    continue
                }
            }
            dict incr kinds [end_kind $end]
        }
        set ends $next
    }
    if {![dict size $kinds]} {
        return [end_kind $term]
    }
    set best ""
    dict for {kind count} $kinds {
        if {$best eq "" || $count > [dict get $kinds $best]} {
            set best $kind
        }
    }
    return $best
}

# =============================================================================
# Classes
# =============================================================================

# Each level's classes, tried in order on {driver kind, driver group, load
# kind, load group}; the first that matches takes the load.
proc class_tkmu {driver_kind driver_group load_kind load_group} {
    if {$load_kind eq "register SI"} {
        if {$driver_kind eq "register" && $driver_group eq "u_fifo"} {
            return "FIFO scan"
        }
        return "other scan"
    }
    if {$driver_kind in {port logic} && [string match sec* $driver_group] && $load_group eq "g_sector"} {
        return "sector inputs"
    }
    if {$driver_kind in {port logic} && [string match mu_* $driver_group] && $load_group eq "u_muon_lane"} {
        return "muon inputs"
    }
    if {$driver_kind eq "register" && $driver_group eq "g_sector"} {
        return "sector lanes"
    }
    if {$load_kind eq "register D" && $load_group eq "g_chain" && $driver_kind in {register logic} \
            && $driver_group eq "g_chain"} {
        return "sort chain"
    }
    if {$load_group in {u_merge u_output u_result_bus} || $load_kind eq "port"} {
        return "merge and output"
    }
    return other
}
set class_order(tkmu) {"sector inputs" "sector lanes" "sort chain" "FIFO scan" "muon inputs" \
    "merge and output" "other scan" other}

proc class_tkmu_tile {driver_kind driver_group load_kind load_group} {
    if {$load_kind eq "register SI"} {
        return scan
    }
    if {$driver_kind in {port logic} && ([string match grp_* $driver_group] || $driver_group eq "adv")} {
        return "track inputs"
    }
    if {$driver_kind in {port logic} && [string match ld_* $driver_group]} {
        return "load inputs"
    }
    return other
}
set class_order(tkmu_tile) {"track inputs" "load inputs" scan other}

# Stage of the sort chain (g_chain index) that feeds a driver: its own, or
# the main index among the registers of its fan-in cone
proc chain_stage {term} {
    set source [driver_source $term]
    if {[is_port $source]} {
        return none
    }
    if {[is_register [master_name $source]]} {
        set names [list [[$source getInst] getName]]
    } else {
        set names [lmap pin [get_fanin -to [sta_object $source] -startpoints_only] {get_full_name $pin}]
    }
    set stages [dict create]
    foreach name $names {
        if {[regexp {^g_chain\\?\[(\d+)} $name -> stage]} {
            dict incr stages $stage
        }
    }
    return [main_group $stages]
}

# =============================================================================
# Scene that calls for each chain
# =============================================================================

# Early arrival or hold slack of each transition from a report line such as
# "(clk ^) r 89.499:388.206 f 93.221:384.194"; the early value is taken.
# A transition that no path reaches, or no check bounds, reads as INF.
proc early_values {text} {
    set rise INF
    set fall INF
    foreach line [split $text \n] {
        if {[regexp {r (\S+):\S+ f (\S+):\S+} $line -> rise_value fall_value]} {
            if {[string is double -strict $rise_value] && ($rise eq "INF" || $rise_value < $rise)} {
                set rise $rise_value
            }
            if {[string is double -strict $fall_value] && ($fall eq "INF" || $fall_value < $fall)} {
                set fall $fall_value
            }
        }
    }
    return [list $rise $fall]
}

proc report_values {command scene object} {
    with_output_to_variable text [list $command -scene $scene -digits 3 $object]
    return [early_values $text]
}

# Hold slack at the load less the chain's early delay, the worse of the
# two transitions, or INF where no hold check bounds the load
proc slack_without_chain {scene load driver} {
    set slack [report_values report_slack $scene $load]
    set at_load [report_values report_arrival $scene $load]
    set at_driver [report_values report_arrival $scene $driver]
    set worst INF
    foreach slack_value $slack load_value $at_load driver_value $at_driver {
        if {"INF" in [list $slack_value $load_value $driver_value]} {
            continue
        }
        set value [expr {$slack_value - ($load_value - $driver_value)}]
        if {$worst eq "INF" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

set driver_kinds [dict create]
set sort_stages [dict create]
set rows {}
dict for {key load} $loads {
    set driver [dict get $load driver]
    set driver_key [term_name $driver]
    if {![dict exists $driver_kinds $driver_key]} {
        dict set driver_kinds $driver_key [driver_kind $driver]
    }
    lassign [dict get $driver_kinds $driver_key] driver_kind driver_group
    lassign [load_kind [dict get $load term]] load_kind load_group
    set class [class_$level $driver_kind $driver_group $load_kind $load_group]
    if {$class ni $class_order($level)} {
        fail "class $class of $key is not among the classes of $level"
    }

    set calling padding
    set lowest 0.0
    set checked 0
    set load_object [sta_object [dict get $load term]]
    set driver_object [sta_object $driver]
    set values {}
    foreach scene $scenes {
        set value [slack_without_chain $scene $load_object $driver_object]
        lappend values $value
        if {$value ne "INF"} {
            set checked 1
        }
        if {$value ne "INF" && $value < $lowest} {
            set lowest $value
            set calling $scene
        }
    }
    if {!$checked} {
        set calling unchecked
    }
    if {$class eq "sort chain"} {
        regexp {^g_chain\\?\[(\d+)} $key -> load_stage
        set relation [expr {[chain_stage $driver] == $load_stage ? "within a stage" : "from another stage"}]
        dict set sort_stages $relation [expr {([dict exists $sort_stages $relation] ? \
            [dict get $sort_stages $relation] : 0.0) + [dict get $load cells]}]
    }
    lappend rows [list $key $driver_key [dict get $load cells] [dict get $load depth] $class $calling \
        "$driver_kind $driver_group" "$load_kind $load_group" $values]
}

# =============================================================================
# Counts
# =============================================================================

set columns [concat $scenes padding unchecked]
foreach class $class_order($level) {
    set class_cells($class) 0.0
    set class_loads($class) 0
    set class_depth($class) 0
    foreach column $columns {
        set class_scene($class,$column) 0.0
    }
}
set others [dict create]
foreach row $rows {
    lassign $row key driver_key cells depth class calling driver_label load_label
    set class_cells($class) [expr {$class_cells($class) + $cells}]
    incr class_loads($class)
    set class_depth($class) [expr {max($class_depth($class), $depth)}]
    set class_scene($class,$calling) [expr {$class_scene($class,$calling) + $cells}]
    if {$class eq "other" || $class eq "other scan"} {
        set label [format "%-12s %-30s %s" $class $driver_label $load_label]
        dict set others $label [expr {([dict exists $others $label] ? [dict get $others $label] : 0.0) + $cells}]
    }
}

set hold_count [dict size $hold_cells]
set counted 0.0
foreach class $class_order($level) {
    set counted [expr {$counted + $class_cells($class)}]
    set scene_sum 0.0
    foreach column $columns {
        set scene_sum [expr {$scene_sum + $class_scene($class,$column)}]
    }
    if {abs($scene_sum - $class_cells($class)) > 1e-6} {
        fail "the scenes of $class add up to $scene_sum cells, not $class_cells($class)"
    }
}
if {abs($counted - $hold_count) > 1e-6} {
    fail "the classes add up to $counted cells, not the $hold_count hold* instances"
}

set clock_pad_count 0
set latch_count 0
foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
        incr clock_pad_count
    }
    if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} {
        incr latch_count
    }
}
set cell_figures [flow::cell_figures $vt_pattern]

# =============================================================================
# Report and figures
# =============================================================================

proc slug {text} {
    return [string tolower [string map {" " _} $text]]
}

set lines {}
lappend lines "Hold cells of $level: [flow::build_path final.odb], [flow::build_path final.spef]" ""
lappend lines [format "%-18s %8s %7s %8s" level count "" ""]
set totals [list \
    hold_cells      $hold_count \
    clock_pad_cells $clock_pad_count \
    flops           [dict get $cell_figures flops] \
    latches         $latch_count \
    clock_gates     [dict get $cell_figures clock_gates] \
    placed_cells    [dict get $cell_figures cells]]
foreach {name value} $totals {
    lappend lines [format "%-18s %8d" $name $value]
}

lappend lines "" [format "%-18s %8s %6s %7s %9s %9s %9s %9s %8s %9s" \
    class cells loads longest "func SS" "func FF" "shift SS" "shift FF" padding unchecked]
foreach class $class_order($level) {
    set line [format "%-18s %8.0f %6d %7d" $class $class_cells($class) $class_loads($class) $class_depth($class)]
    foreach column $columns {
        append line [format " %9.0f" $class_scene($class,$column)]
    }
    lappend lines $line
}
set line [format "%-18s %8.0f %6d %7s" total $counted [llength $rows] ""]
foreach column $columns {
    set sum 0.0
    foreach class $class_order($level) {
        set sum [expr {$sum + $class_scene($class,$column)}]
    }
    set scene_total($column) $sum
    append line [format " %9.0f" $sum]
}
lappend lines $line

if {[dict size $sort_stages]} {
    lappend lines "" "Sort chain, by the stage that feeds the driver" ""
    dict for {relation cells} $sort_stages {
        lappend lines [format "%8.1f  %s" $cells $relation]
    }
}

lappend lines "" "Other and other scan, by driver and load" ""
lappend lines [format "%8s  %-12s %-30s %s" cells class driver load]
foreach {label cells} [lsort -stride 2 -index 1 -real -decreasing $others] {
    lappend lines [format "%8.1f  %s" $cells $label]
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out

set out [open $figures_file w]
foreach {name value} $totals {
    puts $out [format "%-34s %d" $name $value]
}
foreach class $class_order($level) {
    puts $out [format "%-34s %.2f" hold_[slug $class] $class_cells($class)]
}
foreach column $columns {
    puts $out [format "%-34s %.2f" hold_called_$column $scene_total($column)]
}
foreach class $class_order($level) {
    foreach column $columns {
        puts $out [format "%-34s %.2f" hold_[slug $class]_$column $class_scene($class,$column)]
    }
}
close $out

set out [open [file rootname $report_file].loads.tsv w]
puts $out [join {load driver cells hold_depth class scene driver_kind load_kind ss ff shift_ss shift_ff} \t]
foreach row [lsort -index 0 $rows] {
    puts $out [join [concat [lrange $row 0 1] [format %.4f [lindex $row 2]] [lrange $row 3 7] [lindex $row 8]] \t]
}
close $out

foreach line $lines {
    puts "hold_cells: $line"
}
puts "HOLD CELLS PASS: $hold_count hold cells of $level in [llength $class_order($level)] classes"
