# ==========================================================================
# reset_trees.tcl : shift bound on the reset trees for functional repair
# ==========================================================================

# In shift the rst_n pin drives every reset tree through the scan muxes,
# bounded by 8 ns from the pin, while functional mode times each tree from
# its synchronizer over a period of its clock, 20 and 40 ns in the
# cfg_clk and ref_clk domains. Repair in functional mode holds the trees
# behind the muxes to the shift bound, less the way from the pin to the
# muxes, so that one repair serves both modes. Sign-off reads the
# committed constraints without this bound.
set_max_delay $reset_tree_delay -through [get_pins *reset_mux*.u_cell/X]
