# -----------------------------------------------------------------------------
# grid.tcl : standard cell power grid
# -----------------------------------------------------------------------------

namespace eval flow {}

# Supply pins of every instance, also of cells added later
proc flow::connect_supplies {} {
    set power [flow::setting KIT_POWER]
    set ground [flow::setting KIT_GROUND]
    add_global_connection -net $power -pin_pattern "^${power}\$" -power
    add_global_connection -net $ground -pin_pattern "^${ground}\$" -ground
    global_connect
}

# Follow-pin rails on rail_layer (one layer, or a list of layers joined
# in turn), then straps given as a list of {layer width spacing pitch
# offset}, each joined to the layer below it. The block's supply pins are
# the straps on pin_layer.
proc flow::core_grid {rail_layer rail_width straps pin_layer} {
    flow::connect_supplies
    set_voltage_domain -name CORE -power [flow::setting KIT_POWER] -ground [flow::setting KIT_GROUND]
    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    set below ""
    foreach layer $rail_layer {
        add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
        if {$below ne ""} {
            add_pdn_connect -grid core -layers [list $below $layer]
        }
        set below $layer
    }
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        add_pdn_connect -grid core -layers [list $below $layer]
        set below $layer
    }
    pdngen
}
