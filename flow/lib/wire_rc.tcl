# -----------------------------------------------------------------------------
# wire_rc.tcl : kit wire values scaled to the sign-off extraction
# -----------------------------------------------------------------------------

# Sourced after the kit's setRC.tcl: each of its set_layer_rc and
# set_wire_rc lines is given again with the factors of rc_factors.tsv.

set factor_file [file join [file dirname [info script]] rc_factors.tsv]
set factors [dict create]
set table [open $factor_file]
foreach line [split [read $table] \n] {
    if {[regexp {^(M\d+|signal|clock)\s+([\d.]+)\s+([\d.]+)\s} $line -> name resistance capacitance]} {
        dict set factors $name [list $resistance $capacitance]
    }
}
close $table

set kit [open [flow::setting KIT_RC]]
set scaled {}
foreach line [split [read $kit] \n] {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
            -> name resistance capacitance]} {
        set command [list set_layer_rc -layer $name]
    } elseif {[regexp {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
            -> name resistance capacitance]} {
        set command [list set_wire_rc -$name]
    } else {
        continue
    }
    if {![dict exists $factors $name]} {
        continue
    }
    lassign [dict get $factors $name] resistance_factor capacitance_factor
    {*}$command -resistance [expr {$resistance * $resistance_factor}] -capacitance [expr {$capacitance * $capacitance_factor}]
    lappend scaled $name
}
close $kit

# A factor that finds no line of the kit would be lost without a word
foreach name [dict keys $factors] {
    if {$name ni $scaled} {
        error "wire_rc: $name of $factor_file has no set_layer_rc or set_wire_rc line in [flow::setting KIT_RC]"
    }
}
puts "wire_rc: [llength $scaled] kit wire values scaled by $factor_file"
