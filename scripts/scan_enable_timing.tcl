# -----------------------------------------------------------------------------
# scan_enable_timing.tcl : scan_en slack across the hierarchy in shift
# -----------------------------------------------------------------------------

set tile_count 16

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN ENABLE TIMING FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner       [setting SCAN_CORNER]
set top_netlist  [setting SCAN_TOP_NETLIST]
set top_spef     [setting SCAN_TOP_SPEF]
set tile_netlist [setting SCAN_TILE_NETLIST]
set tile_spef    [setting SCAN_TILE_SPEF]
set sdc          [setting SCAN_SDC]
set libraries    [setting SCAN_LIBS]
set figures_file [setting SCAN_FIGURES]

foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc {*}$libraries] {
    if {![file exists $file]} {
        puts "SCAN ENABLE TIMING FAIL: $file is missing"
        exit 1
    }
}

# =============================================================================
# Netlists, parasitics and constraints
# =============================================================================

foreach library $libraries {
    read_liberty $library
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design tkmu

read_spef $top_spef
for {set index 0} {$index < $tile_count} {incr index} {
    read_spef -path u_tile_$index $tile_spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The port budgets count from the top's register nearest the mean clock
# arrival of the top's own registers, as at the top's sign-off, where each
# tile is a block (flat_timing.tcl).
proc midway_arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}
set top_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
        set arrival [midway_arrival $pin]
        if {$arrival ne ""} {
            lappend top_pins [list $arrival [get_full_name $pin]]
        }
    }
}
if {![llength $top_pins]} {
    puts "SCAN ENABLE TIMING FAIL: no clock arrival at any top register"
    exit 1
}
set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $top_pins {lindex $entry 0}]] / [llength $top_pins]}]
set reference [lindex [lsort -real -index 0 [lmap entry $top_pins {
    list [expr {abs([lindex $entry 0] - $top_mean)}] [lindex $entry 1]
}]] 0 1]
set file [open $sdc]
set text [read $file]
close $file
if {[regsub -all {\[at_mean_arrival (\S+)\]} $text "\[list -clock \\1 -reference_pin \[get_pins {$reference}\]\]" text] == 0} {
    puts "SCAN ENABLE TIMING FAIL: $sdc takes no port reference from at_mean_arrival"
    exit 1
}
set reference_sdc [file join [file dirname $figures_file] scan_enable_${corner}_reference.sdc]
set file [open $reference_sdc w]
puts -nonewline $file $text
close $file
read_sdc $reference_sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Ends of the enable
# =============================================================================

# Scan flops take the enable at SE, clock gates at their test enable
proc enable_pins {flop_pattern gate_pattern tile} {
    set flops {}
    set gates {}
    foreach pin [get_pins -hierarchical */SE] {
        set inside [string match u_tile_* [get_full_name $pin]]
        if {$inside != $tile} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match $flop_pattern $master]} {
            lappend flops $pin
        } elseif {[string match $gate_pattern $master]} {
            lappend gates $pin
        }
    }
    return [list $flops $gates]
}

lassign [enable_pins SDFH* ICG* 0] top_flops top_gates
lassign [enable_pins SDFH* ICG* 1] tile_flops tile_gates

# Worst slack and its end, in ps
proc worst {pins kind} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $kind \
        -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        puts "SCAN ENABLE TIMING FAIL: no $kind path from scan_en"
        exit 1
    }
    set path [lindex $paths 0]
    return [list [format %.1f [expr {[get_property $path slack] + 0.0}]] \
        [get_full_name [get_property $path endpoint]]]
}

set lines {}
foreach {group pins} [list top_flops $top_flops top_gates $top_gates tile_flops $tile_flops tile_gates $tile_gates] {
    if {![llength $pins]} {
        puts "SCAN ENABLE TIMING FAIL: no ends in $group"
        exit 1
    }
    lassign [worst $pins max] setup setup_end
    lassign [worst $pins min] hold hold_end
    lappend lines [format "%-12s %-4s ends %6d  setup %9s  %s" $group $corner [llength $pins] $setup $setup_end]
    lappend lines [format "%-12s %-4s ends %6d  hold  %9s  %s" $group $corner [llength $pins] $hold $hold_end]
}

set file [open $figures_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "SCAN ENABLE TIMING DONE"
