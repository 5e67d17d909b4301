# -----------------------------------------------------------------------------
# reports.tcl : stage reports and figures
# -----------------------------------------------------------------------------

namespace eval flow {}

# Counts and areas of the standard cells, in um2. Taps are counted apart
# and fill is left out.
proc flow::cell_figures {vt_pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 flops 0 clock_gates 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            dict incr figures taps
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
            continue
        }
        if {$type eq "CORE_SPACER" || [$inst isBlock]} {
            continue
        }
        set name [$master getName]
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {[regexp {^(S?DFF|SDF)} $name]} {
            dict incr figures flops
        }
        if {[regexp {^ICG} $name]} {
            dict incr figures clock_gates
        }
        if {[regexp $vt_pattern $name -> vt]} {
            dict incr figures cells_$vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set figures core_area $core_area
    dict set figures utilization_pct [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area]) / $core_area}]
    return $figures
}

# Setup and hold figures of the loaded corner, in ps
proc flow::timing_figures {} {
    return [dict create \
        wns_ps [expr {min(0.0, [worst_slack -max])}] \
        worst_setup_ps [worst_slack -max] \
        tns_ps [total_negative_slack -max] \
        worst_hold_ps [worst_slack -min]]
}

# Reports of one stage under build/BLOCK/reports, and its figures as
# name value lines in STAGE.figures
proc flow::report_stage {stage vt_pattern} {
    set folder [flow::build_path reports]
    file mkdir $folder
    set base [file join $folder $stage]

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $base.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $base.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits.rpt
    report_design_area > $base.area.rpt

    set figures [dict merge [flow::cell_figures $vt_pattern] [flow::timing_figures]]
    set out [open $base.figures w]
    dict for {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        puts $out [format "%-18s %s" $name $value]
        puts [format "%s %-18s %s" $stage $name $value]
    }
    close $out
    return $figures
}

# Setup, hold and clock figures of each loaded corner, in ps, added to
# STAGE.figures. Latency is the clock arrival at the register clock pins
# from the clock port, derates included, and mean is the figure that the
# port budgets count from. Skew is taken between registers alone, since
# report_clock_skew also counts the clock gates' enable checks.
proc flow::report_corners {stage clock corners} {
    set base [file join [flow::build_path reports] $stage]
    set out [open $base.figures a]
    set report [open $base.clock.rpt w]
    foreach corner $corners {
        set figures [dict create \
            wns_ps [expr {min(0.0, [worst_slack -max -corner $corner])}] \
            tns_ps [total_negative_slack -max -corner $corner] \
            worst_hold_ps [worst_slack -min -corner $corner]]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            with_output_to_variable text {report_clock_latency -clock $clock -corner $corner -digits 1}
            puts $report "$corner\n$text"
            if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
                dict set figures latency_min_ps $early
                dict set figures latency_max_ps $late
                dict set figures skew_ps [expr {$late - $early}]
            }
            dict set figures latency_mean_ps [mean_clock_arrival $clock $corner]
            with_output_to_variable text {report_clock_skew -clock $clock -corner $corner -digits 1}
            puts $report $text
        }
        dict for {name value} $figures {
            puts $out [format "%-18s %.2f" ${name}_$corner $value]
            puts [format "%s %-18s %.2f" $stage ${name}_$corner $value]
        }
    }
    close $report
    close $out
}

# Clock tree from the clock port down, one line for each depth of cells:
# the cells at that depth, the fanout and sinks of the nets at that depth,
# and their wire. Wire is the routed length where a net has wires, else
# the half perimeter of its pins. Registers and other sinks end a branch.
proc flow::report_clock_tree {stage port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "flow: no port $port"
    }
    array set wire {}
    array set sinks {}
    array set fanouts {}
    array set cells {}
    set nets [list [list [$bterm getNet] 0]]
    set deepest 0
    set routed 1
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        if {[$net getWire] ne "NULL"} {
            set length [expr {double([[$net getWire] getLength]) / $dbu}]
        } else {
            set routed 0
            set box [$net getTermBBox]
            set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        }
        set wire($depth) [expr {[info exists wire($depth)] ? $wire($depth) + $length : $length}]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {![regexp {^(BUF|INV|ICG|HB)} $master] || $out eq "NULL" || [$out getNet] eq "NULL"} {
                incr sinks($depth)
                continue
            }
            set level [expr {$depth + 1}]
            lappend cells($level) [regsub {_ASAP7_75t_} $master _]
            lappend nets [list [$out getNet] $level]
            set deepest [expr {max($deepest, $level)}]
        }
        lappend fanouts($depth) $fanout
    }

    set lines [list "Clock tree of $port, stage $stage" \
        "wire: [expr {$routed ? {routed length} : {half perimeter of the pins, before routing}}]" "" \
        [format "%-6s %-6s %-9s %7s %9s  %s" depth cells fanout sinks wire_um masters]]
    set total 0
    for {set depth 0} {$depth <= $deepest} {incr depth} {
        set masters {}
        set count 0
        if {[info exists cells($depth)]} {
            set count [llength $cells($depth)]
            foreach master [lsort -unique $cells($depth)] {
                lappend masters "$master [llength [lsearch -all -exact $cells($depth) $master]]"
            }
        }
        incr total $count
        lappend lines [format "%-6d %-6d %-9s %7d %9.1f  %s" $depth $count \
            "[tcl::mathfunc::min {*}$fanouts($depth)]-[tcl::mathfunc::max {*}$fanouts($depth)]" \
            [expr {[info exists sinks($depth)] ? $sinks($depth) : 0}] $wire($depth) [join $masters {, }]]
    }
    lappend lines "" "cells $total, sinks at most $deepest cells from the port"
    set out [open [file join [flow::build_path reports] $stage.tree.rpt] w]
    puts $out [join $lines \n]
    close $out
    foreach line $lines {
        puts "$stage tree: $line"
    }
}
