# -----------------------------------------------------------------------------
# edits.tcl : top register output through a spare inverter pair
# -----------------------------------------------------------------------------

# u_fifo.head_entry[12] ends the top's worst setup path at SS in the
# sign-off of release 1.2, from u_collect.bank_tag[1], but the paths that
# it starts have over 350 ps of setup slack at SS. Its output goes through
# the two free inverters nearest to it, and the old net keeps its loads.
set register {u_fifo.head_entry\[12\]$_DFFE_PP_}
set output   [pin_net $register QN]

move_pin $register QN eco_head_entry_12_out
take_spare [nearest_spare $register inv] [list A eco_head_entry_12_out Y eco_head_entry_12_inverted]
take_spare [nearest_spare $register inv] [list A eco_head_entry_12_inverted Y $output]
