# -----------------------------------------------------------------------------
# lockup.tcl : lockup latches where a scan chain changes clock branch
# -----------------------------------------------------------------------------

# A chain that passes from one trunk tap to another would leave its shift
# hold to the skew between the two trees. A latch that is open while the
# clock is low, clocked from the launching leaf, holds the data for half a
# cycle. Branches are told apart by the tap or column net above each clock
# pin: registers behind a clock gate belong to the gate's tap.
set lockup_cell [regsub {^SDFHx[0-9]+} [[[lindex [flow::flops $scan_pattern] 0] getMaster] getName] DLLx1]
set block_db [ord::get_db_block]

set trunk_nets {}
foreach net [concat $tap_nets [lmap node $column_nodes {lindex $node 2}]] {
    dict set trunk_nets [$net getName] 1
}

# Trunk net above a clock pin
proc trunk_net {iterm} {
    global trunk_nets
    set net [$iterm getNet]
    for {set level 0} {$level < 64} {incr level} {
        if {[dict exists $trunk_nets [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "lockup: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "lockup: no trunk net above [[$iterm getInst] getName]"
}

# Output pin that a scan input takes its data from, behind repair buffers
proc scan_source {si} {
    set net [$si getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# =============================================================================
# Crossings
# =============================================================================

set crossings {}
foreach inst [flow::flops $scan_pattern] {
    set si [$inst findITerm SI]
    set source [scan_source $si]
    if {$source eq "NULL"} {
        continue
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {$master eq "tkmu_tile"} {
        set launch [$driver findITerm clk]
    } elseif {[regexp $scan_pattern $master]} {
        set launch [$driver findITerm CLK]
    } else {
        error "lockup: [$inst getName]/SI takes its data from $master"
    }
    if {[trunk_net $launch] ne [trunk_net [$inst findITerm CLK]]} {
        lappend crossings [list $si $source $launch]
    }
}

# =============================================================================
# Latches
# =============================================================================

# Each latch stands beside its source and drives the scan input alone. The
# repair buffers that served only that input are removed, and the new net
# is buffered again below.
set latches 0
foreach crossing $crossings {
    lassign $crossing si source launch
    incr latches
    set name lockup_$latches
    lassign [flow::pin_place $source] x y
    set latch [flow::clock_buffer $name $lockup_cell $x $y]
    set old_net [$si getNet]
    $si disconnect
    flow::drop_dead_net $old_net
    set net [odb::dbNet_create $block_db ${name}_q]
    [$latch findITerm D] connect [$source getNet]
    [$latch findITerm Q] connect $net
    $si connect $net
    [$latch findITerm CLK] connect [$launch getNet]
}
puts "lockup: $latches latches of $lockup_cell"
if {!$latches} {
    error "lockup: no chain changes clock branch"
}
