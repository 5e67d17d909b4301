# -----------------------------------------------------------------------------
# synth.tcl : block synthesis to a flat scan-ready netlist
# -----------------------------------------------------------------------------

# Settings from SYNTH_* in the environment, then NAME=VALUE words
set names {TOP SOURCES PARAMETERS SDC SDC_DIR LIBERTY LEF RC BLACKBOXES DONT_USE OUTPUT THREADS EFFORT}
foreach name $names {
    set setting($name) ""
    if {[info exists ::env(SYNTH_$name)]} {
        set setting($name) $::env(SYNTH_$name)
    }
}
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> name value] || $name ni $names} {
        error "synth.tcl: unknown setting '$word'"
    }
    set setting($name) $value
}
foreach name {TOP SOURCES SDC LIBERTY OUTPUT} {
    if {$setting($name) eq ""} {
        error "synth.tcl: SYNTH_$name is not set"
    }
}
if {$setting(THREADS) eq ""} {
    set setting(THREADS) 1
}
if {$setting(EFFORT) eq ""} {
    set setting(EFFORT) medium
}
set output $setting(OUTPUT)
file mkdir $output
set_thread_count $setting(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# The first Liberty file sets the units of every time and load below.
read_liberty {*}$setting(LIBERTY)
if {$setting(LEF) ne ""} {
    read_lef {*}$setting(LEF)
}
if {$setting(RC) ne ""} {
    flow_source $setting(RC)
}
if {$setting(DONT_USE) ne ""} {
    set_dont_use $setting(DONT_USE)
}
set_tie_cells -per_port

# =============================================================================
# Registers
# =============================================================================

# Every register of the source keeps its own flop under its own name and
# polarity, so that the sign-off check of the RTL and the equivalence
# checker can pair them, and so that the scan swap finds a plain flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Sources and constraints
# =============================================================================

set options {}
foreach parameter $setting(PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $setting(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $setting(TOP) {*}$options {*}$setting(SOURCES)

set sdc_options {}
foreach folder $setting(SDC_DIR) {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $setting(SDC)

# Clock gates instantiated in the source stay, even where an enable is constant.
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] instantiated clock gates kept"

# =============================================================================
# Build and write
# =============================================================================

synthesize -effort $setting(EFFORT) -stages [file join $output stages]

report_results
report_estimate > [file join $output synth.estimate.txt]
report_checks -path_count 5 > [file join $output synth.timing.txt]
write_netlist [file join $output synth.v]

# Cell counts by library and by cell
set count [dict create]
set total 0
foreach cell [get_cells *] {
    set library [get_name [get_property [get_property $cell liberty_cell] library]]
    dict incr count $library
    incr total
}
set report [open [file join $output synth.cells.txt] w]
puts $report "cells $total"
dict for {library number} $count {
    puts $report [format "%-45s %7d %6.2f%%" $library $number [expr {100.0 * $number / $total}]]
}
close $report
report_cell_usage -flat >> [file join $output synth.cells.txt]
