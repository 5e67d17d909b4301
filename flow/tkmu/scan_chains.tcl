# -----------------------------------------------------------------------------
# scan_chains.tcl : top scan chains and tile chain tails by place
# -----------------------------------------------------------------------------

# Join a list of placed scan flops {x y inst} into one chain from the net
# given to the port named, and return the chain's length.
proc chain_flops {entries from_net out_port} {
    set block [ord::get_db_block]
    set previous $from_net
    foreach entry $entries {
        set inst [lindex $entry 2]
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $previous
        set previous [flow::pin_net $inst QN]
    }
    set out [$block findBTerm $out_port]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        flow::drop_dead_net $old
    }
    $out connect $previous
    return [llength $entries]
}

# Stitch the top's own flops. Every chain ends on flops near the west edge,
# so that no functional path runs the strip to a scan output.
#
# Each tile chain (scan_in[c] into tile c / tile_chains, chain
# c mod tile_chains) leaves its tile and passes through tail_length top
# flops at the west end before scan_out[c]. The other top flops are cut into
# two strips a chain, of equal count, divided between the south and north
# bands by their counts. Strips are listed south to north, and each chain
# runs east through its first strip and back west through its second, so at
# most one chain crosses the tile row, at the east end.
proc stitch_top_chains {tile_chains top_chains tail_length band_split_y} {
    set tiles [lsort -command by_index [instances_of tkmu_tile]]
    set tile_chain_count [expr {[llength $tiles] * $tile_chains}]

    set placed {}
    foreach inst [flow::flops {^SDFH}] {
        lassign [flow::centre $inst] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]

    # Tails at the west end, in y order
    set tail_count [expr {$tile_chain_count * $tail_length}]
    set tails [lsort -integer -index 1 [lrange $placed 0 [expr {$tail_count - 1}]]]
    set rest  [lrange $placed $tail_count end]

    set lengths {}
    for {set chain 0} {$chain < $tile_chain_count} {incr chain} {
        set tile [lindex $tiles [expr {$chain / $tile_chains}]]
        set source [flow::pin_net $tile "scan_out\[[expr {$chain % $tile_chains}]\]"]
        set entries [lrange $tails [expr {$chain * $tail_length}] [expr {($chain + 1) * $tail_length - 1}]]
        lappend lengths [chain_flops $entries $source "scan_out\[$chain\]"]
    }

    # Strips of each band
    set split [ord::microns_to_dbu $band_split_y]
    set south {}
    set north {}
    foreach entry [lsort -integer -index 1 $rest] {
        if {[lindex $entry 1] < $split} { lappend south $entry } else { lappend north $entry }
    }
    set strip_count [expr {2 * $top_chains}]
    set south_strips [expr {round(double($strip_count) * [llength $south] / [llength $rest])}]
    set south_strips [expr {min($strip_count - 1, max(1, $south_strips))}]
    set strips {}
    foreach band [list $south $north] count [list $south_strips [expr {$strip_count - $south_strips}]] {
        set total [llength $band]
        for {set strip 0} {$strip < $count} {incr strip} {
            lappend strips [lrange $band [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
        }
    }

    # Two strips a chain, east then west
    for {set pair 0} {$pair < $top_chains} {incr pair} {
        set east [lsort -integer -index 0 [lindex $strips [expr {2 * $pair}]]]
        set west [lreverse [lsort -integer -index 0 [lindex $strips [expr {2 * $pair + 1}]]]]
        set chain [expr {$tile_chain_count + $pair}]
        set source [flow::port_net "scan_in\[$chain\]"]
        lappend lengths [chain_flops [concat $east $west] $source "scan_out\[$chain\]"]
    }
    return $lengths
}

# Scan flop that a net feeds on its SI pin, through buffers, or the scan
# output port that it reaches
proc next_in_chain {net pattern} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [llength $found] chain successors behind net [$net getName]"
    }
    return [lindex $found 0]
}

# Flops of the top chain from one scan input port to its scan output port
proc chain_members {in_port pattern} {
    set flops {}
    set net [flow::port_net $in_port]
    while {1} {
        lassign [next_in_chain $net $pattern] kind object
        if {$kind eq "port"} {
            return [list $flops [$object getName]]
        }
        lappend flops $object
        set net [flow::pin_net $object QN]
    }
}

# Once the tree is built, each top chain is stitched again so that the
# flops of one tap, and within it those of one leaf net, follow each
# other. Taps keep the order in which the chain last leaves them, so the
# chain still ends where it did, near the west edge. A hop between leaves
# needs hold cells in shift mode, and one between taps a lockup latch.
proc order_chains_by_leaf {first_chain top_chains pattern} {
    set hops 0
    for {set chain $first_chain} {$chain < $first_chain + $top_chains} {incr chain} {
        lassign [chain_members "scan_in\[$chain\]" $pattern] flops out_port
        set taps [dict create]
        set tap_order {}
        foreach inst $flops {
            set clock [$inst findITerm CLK]
            set tap [tap_of $clock]
            set leaf [[$clock getNet] getName]
            dict set taps $tap $leaf [concat [expr {[dict exists $taps $tap $leaf] ? [dict get $taps $tap $leaf] : {}}] [list $inst]]
            set tap_order [concat [lsearch -all -inline -not -exact $tap_order $tap] [list $tap]]
        }
        set ordered {}
        foreach tap $tap_order {
            dict for {leaf members} [dict get $taps $tap] {
                lappend ordered {*}$members
            }
        }
        set old_nets [lmap inst $ordered {[[$inst findITerm SI] getNet] getName}]
        set entries [lmap inst $ordered {list 0 0 $inst}]
        chain_flops $entries [flow::port_net "scan_in\[$chain\]"] $out_port
        foreach name [lsort -unique $old_nets] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} {
                flow::drop_dead_net $net
            }
        }
        set leaves 0
        dict for {tap leaf_dict} $taps {
            incr leaves [dict size $leaf_dict]
        }
        puts "scan: chain $chain of [llength $ordered] flops over [llength $tap_order] taps and $leaves leaves"
        incr hops [expr {$leaves - 1}]
    }
    return $hops
}
