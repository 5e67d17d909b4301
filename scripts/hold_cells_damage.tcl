# -----------------------------------------------------------------------------
# hold_cells_damage.tcl : copy of a layout with one hold cell cut off
# -----------------------------------------------------------------------------

foreach name {HOLD_DAMAGE HOLD_SOURCE HOLD_COPY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_cells_damage: $name is not set"
        exit 1
    }
}
set damage $::env(HOLD_DAMAGE)

read_db $::env(HOLD_SOURCE)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    puts "hold_cells_damage: no hold* instance in $::env(HOLD_SOURCE)"
    exit 1
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]

# open_output leaves the cell driving nothing, undriven_input leaves its
# input on no net
set cut ""
foreach iterm [$inst getITerms] {
    if {($damage eq "open_output" && [$iterm isOutputSignal]) ||
        ($damage eq "undriven_input" && [$iterm isInputSignal])} {
        set cut $iterm
    }
}
if {$cut eq ""} {
    puts "hold_cells_damage: no pin of [$inst getName] to cut for $damage"
    exit 1
}
$cut disconnect

write_db $::env(HOLD_COPY)
puts "hold_cells_damage: $damage [$inst getName]"
