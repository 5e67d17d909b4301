# -----------------------------------------------------------------------------
# edits.tcl : tile register output through a spare inverter pair
# -----------------------------------------------------------------------------

# The R3 index registers end the tile's worst setup paths at SS, from
# grp_data, but the paths that they start have over 300 ps of setup slack
# at SS. The output of r3_index[35] goes through the two free inverters
# nearest to it, and the old net keeps its loads.
set register {r3_index\[35\]$_DFF_P_}
set output   [pin_net $register QN]

move_pin $register QN eco_r3_index_35_out
take_spare [nearest_spare $register inv] [list A eco_r3_index_35_out Y eco_r3_index_35_inverted]
take_spare [nearest_spare $register inv] [list A eco_r3_index_35_inverted Y $output]
