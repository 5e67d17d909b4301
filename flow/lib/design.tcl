# -----------------------------------------------------------------------------
# design.tcl : kit, netlist, constraints and saved stages
# -----------------------------------------------------------------------------

namespace eval flow {
    variable library [file dirname [file normalize [info script]]]
}

# A setting from the environment, which the make rules export
proc flow::setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

# Folder of the block's build products
proc flow::build_path {name} {
    return [file join [flow::setting FLOW_BUILD] $name]
}

# Technology and cell views, for a session that starts from a netlist
proc flow::read_views {} {
    read_lef [flow::setting KIT_TECH_LEF]
    foreach lef [flow::setting KIT_CELL_LEFS] {
        read_lef $lef
    }
}

# Liberty of one corner (ss or ff); a session loads exactly one
proc flow::read_corner {corner} {
    foreach library [flow::setting KIT_LIBS_[string toupper $corner]] {
        read_liberty $library
    }
}

# Liberty of several corners in one session, one scene each, for the
# repairs that must hold at the slow and the fast corner together
proc flow::read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [flow::setting KIT_LIBS_[string toupper $corner]] {
            read_liberty -corner $corner $library
        }
    }
}

# Constraints of a stage behind the built tree. Port delays then count
# from the mean clock arrival at the registers, and the clock is
# propagated.
proc flow::read_built_sdc {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Cells that no step may add
proc flow::bar_cells {} {
    set_dont_use [flow::setting KIT_DONT_USE]
}

# Wire estimates and the routing layers of the block. The kit's values are
# scaled by layer to the sign-off's extraction (rc_factors.tsv).
proc flow::set_wires {signal_layers clock_layers} {
    source [flow::setting KIT_RC]
    source [file join $flow::library wire_rc.tcl]
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The layout tool's own settings, where the make include names a hook file
proc flow::tool_hook {} {
    if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
        uplevel #0 [list source $::env(FLOW_TOOL_HOOK)]
    }
}

# Database of an earlier stage
proc flow::load_stage {stage} {
    read_db [flow::build_path $stage.odb]
}

# Database and DEF of a finished stage
proc flow::save_stage {stage} {
    write_def [flow::build_path $stage.def]
    write_db [flow::build_path $stage.odb]
}

# Total area of the placed instances of these masters, in um2
proc flow::instance_area {{pattern *}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match $pattern [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}
