# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by place
# -----------------------------------------------------------------------------

namespace eval flow {}

# Flops whose master matches the pattern
proc flow::flops {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Net on a port, made if the port has none
proc flow::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an instance pin, made if the pin has none
proc flow::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Area in um2 that swapping every flop for its scan twin adds
proc flow::scan_growth {pattern twin} {
    set growth 0.0
    foreach inst [flow::flops $pattern] {
        set name [[$inst getMaster] getName]
        regsub $pattern $name $twin twin_name
        set growth [expr {$growth + [flow::master_area $twin_name] - [flow::master_area $name]}]
    }
    return $growth
}

# Replace every flop whose master matches the pattern by its scan twin
# (the regsub of the master name), with the same name, nets and place,
# and tie the twin's scan enable pin to the enable port. The scan input
# stays open until the chains are stitched.
#
# The kit's scan flops have pins that the plain flops lack, so the master
# can't be swapped in place: each flop is made anew.
proc flow::swap_scan_flops {pattern twin enable_pin enable_port} {
    set block [ord::get_db_block]
    set enable [flow::port_net $enable_port]
    set flops [flow::flops $pattern]
    foreach inst $flops {
        set name [$inst getName]
        regsub $pattern [[$inst getMaster] getName] $twin twin_name
        set master [[ord::get_db] findMaster $twin_name]
        if {$master eq "NULL"} {
            error "flow: no scan twin $twin_name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm $enable_pin] connect $enable
    }
    global_connect
    return [llength $flops]
}

# Centre of an instance, in database units
proc flow::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a net that a port has left, with the tie cell and any buffers
# that drove nothing else
proc flow::drop_dead_net {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        flow::drop_dead_net $input
    }
}

# Stitch the placed scan flops into chains of equal length. The flops are
# cut by x into two strips a chain: each chain runs north through its
# first strip and back south through the second, so it starts and ends
# near the south edge. Chain k enters at scan_in[k] and leaves at
# scan_out[k]. Returns the chain lengths.
proc flow::stitch_scan_chains {pattern in_pin out_pin in_port out_port} {
    set block [ord::get_db_block]
    set count 0
    while {[$block findBTerm "$in_port\[$count\]"] ne "NULL"} {
        incr count
    }
    if {$count == 0} {
        error "flow: no $in_port ports"
    }

    set placed {}
    foreach inst [flow::flops $pattern] {
        lassign [flow::centre $inst] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set strips [expr {2 * $count}]
    set total [llength $placed]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set order {}
        foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
            set first [expr {$strip * $total / $strips}]
            set last [expr {($strip + 1) * $total / $strips - 1}]
            set part [lsort -integer -index 0 [lrange $placed $first $last]]
            set part [lsort -integer -index 1 $part]
            if {$strip % 2} {
                set part [lreverse $part]
            }
            lappend order {*}$part
        }

        set previous [flow::port_net "$in_port\[$chain\]"]
        foreach entry $order {
            set inst [lindex $entry 2]
            set iterm [$inst findITerm $in_pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $previous
            set previous [flow::pin_net $inst $out_pin]
        }

        set out [$block findBTerm "$out_port\[$chain\]"]
        set old [$out getNet]
        if {$old ne "NULL"} {
            $out disconnect
            flow::drop_dead_net $old
        }
        $out connect $previous
        lappend lengths [llength $order]
    }
    return $lengths
}
