# Reset trees of the resize stage

set reset_tree_synchronisers {core u_rst_core rd u_rst_rd reg u_rst_reg}

# A leaf drives at most the library's default fanout limit of 8 pins. Larger
# leaves are split into sg13g2_buf_1 chains by every later repair_design.
set reset_tree_leaf_pins 8
set reset_tree_leaf_cell sg13g2_buf_4
set reset_tree_branch_fanout 8
set reset_tree_branch_cell sg13g2_buf_8
set reset_tree_root_cell sg13g2_buf_16
