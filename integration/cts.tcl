source integration/settings.tcl

read_db [stage 1_floorplan.odb]
read_views SS
parent_constraints
layer_rc

# parent tree
# The builder takes the block's clock pin insertion from its Liberty view, so the block's pin is clocked
# ahead of the parent registers by about that much.
clock_tree_synthesis -sink_clustering_enable -root_buf [cell BUFx12] -buf_list [list [cell BUFx4] [cell BUFx8]]
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1

save_stage 2_cts.odb
