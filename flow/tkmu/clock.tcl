# -----------------------------------------------------------------------------
# clock.tcl : top level clock wires and tree cells
# -----------------------------------------------------------------------------

# The trunk runs on M5 along the south band. The platform's clock estimate
# takes 51 ohm/um, nearly three times the 19 ohm/um of M5, so clock wires are
# estimated from M5 itself.
set_wire_rc -clock -layer M5

# Tree cells in the flops' own flavour
set_cts_config \
    -root_buf  BUFx24_ASAP7_75t_R \
    -buf_list  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
