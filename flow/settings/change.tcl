# Functional change on the final database (times in ns)

# Setup margin against which the spares' reach is set. The budget is the worst
# setup slack to the changed pins before the change, and the margin keeps back
# room for the gap between the estimate and sign-off's extraction; 0.5 ns was a
# third of release 1.3's budget.
set change_setup_margin 0.5

# Slew at a spare's far pin above which a buf_4 repeater is counted in the reach
set change_slew_limit 0.6

# Groups tried for a tree, nearest the patch first
set change_candidate_groups 8

# Layers of the change's wiring. CHANGE_HELD_LAYERS of flow/change.mk holds the
# masks above them.
set change_route_layers Metal1-Metal3

# Router iterations; a change of a few dozen connections settles in a few
set change_route_iterations 20
