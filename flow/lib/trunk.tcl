# -----------------------------------------------------------------------------
# trunk.tcl : designed clock trunks, corners and clock latencies
# -----------------------------------------------------------------------------

namespace eval flow {}

# Liberty of both corners in one session, for the stages that repair hold.
# Each macro_libs entry is {ss_file ff_file}; a macro with a typical view
# only gives the same file twice.
proc flow::read_both_corners {macro_libs} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach library [flow::setting KIT_LIBS_[string toupper $corner]] {
            read_liberty -corner $corner $library
        }
    }
    foreach pair $macro_libs {
        lassign $pair slow fast
        read_liberty -corner ss $slow
        read_liberty -corner ff $fast
    }
}

# A clock buffer placed at {x y} in um, on the site grid and a row. The
# detailed placer moves it only if another cell holds the place.
proc flow::clock_buffer {name master x y} {
    lassign [flow::site_size [flow::setting KIT_SITE]] site_width row_height
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    make_instance $name $master
    place_inst -name $name -location [list $x $y] -status PLACED
    return [[ord::get_db_block] findInst $name]
}

# New net driven by the output of a buffer
proc flow::buffer_output {inst net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Move instance pins (dbITerm) from their nets onto another
proc flow::move_pins {iterms net} {
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Centre of an instance pin, in um
proc flow::pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Earliest and latest clock tree delay inside a hardened block at a given
# slew on its clock pin, read from the rising min_clock_tree_path and
# max_clock_tree_path tables of that pin, in the Liberty file's units
proc flow::block_insertion {liberty clock_pin slew} {
    if {[string match *.gz $liberty]} {
        set file [open "|gzip -dc $liberty"]
    } else {
        set file [open $liberty]
    }
    set text [read $file]
    close $file
    set at [string first "pin(\"$clock_pin\")" $text]
    if {$at < 0} {
        error "flow: $liberty has no pin $clock_pin"
    }
    set pin_text [string range $text $at end]
    set range {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;"
        append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
        if {![regexp $pattern $pin_text -> template values]} {
            error "flow: $liberty gives no ${kind}_clock_tree_path on $clock_pin"
        }
        set pattern "lu_table_template\\($template\\)"
        append pattern {\s*\{[^\}]*index_1\s*\("([^"]+)"}
        if {![regexp $pattern $text -> index]} {
            error "flow: $liberty has no template $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        for {set point 1} {$point < [llength $slews]} {incr point} {
            if {$slew <= [lindex $slews $point] || $point == [llength $slews] - 1} {
                break
            }
        }
        set low [lindex $slews $point-1]
        set high [lindex $slews $point]
        set share [expr {($slew - $low) / ($high - $low)}]
        lappend range [expr {[lindex $delays $point-1] + $share * ([lindex $delays $point] - [lindex $delays $point-1])}]
    }
    return $range
}

# Early and late rising clock arrival at a clock pin in one scene, in ps
proc flow::clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Constraints of every mode behind a built tree, after flow::read_both_corners.
# modes is a list of {name sdc}; the first mode keeps the scenes ss and ff of
# the corners, and each other mode gets scenes NAME_ss and NAME_ff. The
# first mode is left as the mode of later commands.
proc flow::read_modes {modes macro_libs} {
    set ::clock_tree_built 1
    set libraries {ss {} ff {}}
    foreach corner {ss ff} {
        dict lappend libraries $corner {*}[flow::setting KIT_LIBS_[string toupper $corner]]
    }
    foreach pair $macro_libs {
        dict lappend libraries ss [lindex $pair 0]
        dict lappend libraries ff [lindex $pair 1]
    }
    foreach mode $modes {
        lassign $mode name sdc
        read_sdc -mode $name $sdc
        if {$mode ne [lindex $modes 0]} {
            foreach corner {ss ff} {
                define_scene ${name}_$corner -mode $name -liberty [lsort -unique [dict get $libraries $corner]]
            }
        }
        set_mode $name
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0 0]
}

# Worst setup and hold slack of each scene, in ps, as a dict
proc flow::scene_slacks {scenes} {
    set slacks [dict create]
    foreach scene $scenes {
        dict set slacks ${scene}_setup_ps [format %.1f [worst_slack -max -scene $scene]]
        dict set slacks ${scene}_hold_ps [format %.1f [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# =============================================================================
# Sessions that read the constraints at one corner
# =============================================================================

# The constraints take their port reference register from the clock arrival
# of every corner that is timed when they are read. The sign-off reads one
# mode at one corner a session, so a flow session that is to agree with it
# reads the constraints with one corner timed. A later corner may join as
# scenes of its own, which keep the first corner's reference. The kit's
# Liberty files of both corners hold the same cells, and the netlist links
# to the tables of the corner that is read first.

# Liberty of the corners in the order given. Each macro_libs entry is
# {ss_file ff_file}; a macro with a typical view only gives the same file
# twice. Returns the files of each corner as a dict.
proc flow::read_corner_libraries {corners macro_libs} {
    set libraries [dict create]
    set read {}
    foreach corner $corners {
        set files [flow::setting KIT_LIBS_[string toupper $corner]]
        foreach pair $macro_libs {
            lappend files [lindex $pair [lsearch {ss ff} $corner]]
        }
        foreach file $files {
            if {$file ni $read} {
                read_liberty $file
                lappend read $file
            }
        }
        dict set libraries $corner $files
    }
    return $libraries
}

# Constraints of every mode behind a built tree, read with the first corner
# alone, then scenes of the other corners on the same constraints. modes is
# a list of {name sdc}. The first mode's scenes take the corner's name and
# the others NAME_CORNER, as in flow::read_modes. A later mode's constraints
# are read before its scenes exist, so they take their reference from the
# first mode's clock arrival.
proc flow::read_corner_modes {modes libraries} {
    set ::clock_tree_built 1
    set corners [dict keys $libraries]
    set first_mode [lindex $modes 0 0]
    set_mode $first_mode
    define_scene [lindex $corners 0] -mode $first_mode -liberty [dict get $libraries [lindex $corners 0]]
    foreach mode $modes {
        lassign $mode name sdc
        read_sdc -mode $name $sdc
        if {$name ne $first_mode} {
            define_scene ${name}_[lindex $corners 0] -mode $name -liberty [dict get $libraries [lindex $corners 0]]
        }
        set_mode $name
        set_propagated_clock [all_clocks]
    }
    foreach corner [lrange $corners 1 end] {
        foreach mode $modes {
            set name [lindex $mode 0]
            set scene [expr {$name eq $first_mode ? $corner : "${name}_$corner"}]
            define_scene $scene -mode $name -liberty [dict get $libraries $corner]
        }
    }
    set_mode $first_mode
}

# Worst setup, hold and input hold of a session that holds one corner and
# one mode, in ps, with its port reference pin, as a dict. The parasitics
# are read ahead of the constraints and again after them, as the sign-off
# reads them.
proc flow::scene_check {sdc spef} {
    read_spef $spef
    flow::read_built_sdc $sdc
    read_spef $spef
    set checks [dict create \
        setup_ps [format %.2f [expr {[worst_slack -max] + 0.0}]] \
        hold_ps [format %.2f [expr {[worst_slack -min] + 0.0}]]]
    set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks]]
    if {[llength $paths]} {
        dict set checks input_hold_ps [format %.2f [get_property [lindex $paths 0] slack]]
        dict set checks input_hold_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    set reference [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
    if {[llength $reference] == 4} {
        dict set checks reference [get_full_name [lindex $reference 3]]
    }
    return $checks
}

# Cells that earlier hold repairs put in or slowed down: hold buffers by
# name, and every cell of one of the given delay cell masters
proc flow::hold_cells {delay_cells} {
    set cells [get_cells -quiet hold*]
    foreach pattern $delay_cells {
        lappend cells {*}[get_cells -quiet -filter "ref_name == [file tail $pattern]" *]
    }
    return $cells
}

# Runs a stage's script again in a new session of the layout tool, on this
# session's thread count, with the settings given as NAME VALUE pairs. Its
# output goes to LOG, and a session that fails stops this one.
proc flow::run_session {script settings log} {
    set command [list env]
    foreach {name value} $settings {
        lappend command $name=$value
    }
    lappend command [info nameofexecutable] -exit -no_init -threads [ord::thread_count] $script
    puts "flow: session [file tail $log]"
    if {[catch {exec {*}$command >& $log}]} {
        set file [open $log]
        set lines [lrange [split [read $file] \n] end-30 end]
        close $file
        puts [join $lines \n]
        error "flow: session [file tail $log] failed"
    }
}

# Figures as name value lines, and back
proc flow::write_figures {file figures} {
    set out [open $file w]
    dict for {name value} $figures {
        puts $out [format "%-18s %s" $name $value]
    }
    close $out
}

proc flow::read_figures {file} {
    set figures [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+)\s+(\S.*)$} $line -> name value]} {
            dict set figures $name $value
        }
    }
    close $in
    return $figures
}
