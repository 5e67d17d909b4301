# -----------------------------------------------------------------------------
# spare_power.tcl : area, leakage and clock power of one level's spares
# -----------------------------------------------------------------------------

# Reads a final layout and its SPEF at TT with the functional constraints.
# The spares' data inputs are tied, so with the timer's default activity
# their power is leakage and the clock pins of the spare flops. The figures
# are printed in um2 and uW.

source [file join [file dirname [info script]] .. flow lib design.tcl]
source [file join [file dirname [info script]] .. flow lib floorplan.tcl]

set level [flow::setting SPARE_LEVEL]
flow::read_corner tt
if {$level eq "tkmu"} {
    read_liberty [flow::setting TKMU_SRAM_LIB]
    read_liberty [flow::setting TKMU_TILE_LIB_TT]
}
read_db [flow::build_path final.odb]
read_spef [flow::build_path final.spef]
flow::read_built_sdc [flow::setting SPARE_SDC]
read_spef [flow::build_path final.spef]

set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
    error "spare_power: no spare_* instance in [flow::build_path final.odb]"
}

set area 0.0
set counts [dict create]
foreach cell $spares {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set area [expr {$area + [flow::master_area $master]}]
    dict incr counts $master
}

# report_power gives internal, switching, leakage and total, in W
proc power_of {cells} {
    with_output_to_variable text [list report_power -instances $cells]
    set sums {0.0 0.0 0.0 0.0}
    set rows 0
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
            set sums [lmap sum $sums value [lrange $fields 0 3] {expr {$sum + $value}}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "spare_power: report_power gave $rows rows for [llength $cells] cells"
    }
    return $sums
}

lassign [power_of $spares] internal switching leakage total
set flops [get_cells -quiet spare_*_flop*]
lassign [power_of $flops] flop_internal flop_switching flop_leakage flop_total

puts [format "spare_power: %-8s cells %d" $level [llength $spares]]
puts [format "spare_power: %-8s area_um2 %.1f" $level $area]
puts [format "spare_power: %-8s leakage_uw %.3f" $level [expr {$leakage * 1e6}]]
puts [format "spare_power: %-8s internal_uw %.3f" $level [expr {$internal * 1e6}]]
puts [format "spare_power: %-8s switching_uw %.3f" $level [expr {$switching * 1e6}]]
puts [format "spare_power: %-8s flop_clock_uw %.3f" $level [expr {($flop_internal + $flop_switching) * 1e6}]]
puts [format "spare_power: %-8s total_uw %.3f" $level [expr {$total * 1e6}]]
dict for {master count} $counts {
    puts [format "spare_power: %-8s %-24s %d" $level $master $count]
}
