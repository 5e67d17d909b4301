# -----------------------------------------------------------------------------
# flat_views.tcl : netlist and parasitics of a placed level
# -----------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)

# =============================================================================
# Trial clock tree
# =============================================================================

# A placed level has no tree yet, so one is built here with plain settings
# for the skew and hold figures of the flat check. It is not the flow's
# tree, and the figures that rest on it are estimates.
source $::env(KIT_RC)
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# =============================================================================
# Views
# =============================================================================

estimate_parasitics -placement -spef_file $::env(VIEWS_OUT).spef
write_verilog $::env(VIEWS_OUT).v
