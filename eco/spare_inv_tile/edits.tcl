# -----------------------------------------------------------------------------
# edits.tcl : tile register output through a spare inverter pair
# -----------------------------------------------------------------------------

# The R3 index registers end the tile's worst setup paths at SS, from
# grp_data, but the paths that they start have over 300 ps of setup slack
# at SS. r3_index[35] lies about 8 um from the inverter pair of group 9.
# Its output goes through the pair, and the old net keeps its loads.
set register {r3_index\[35\]$_DFF_P_}
set output   [pin_net $register QN]

move_pin $register QN eco_r3_index_35_out
take_spare spare_slot_009_inv0 [list A eco_r3_index_35_out Y eco_r3_index_35_inverted]
take_spare spare_slot_009_inv1 [list A eco_r3_index_35_inverted Y $output]
