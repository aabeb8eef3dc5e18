source integration/settings.tcl

read_db [stage 1_floorplan.odb]
read_views SS
parent_constraints
layer_rc

# parent tree
# The builder takes the block's clock pin insertion from its Liberty view, so the block's pin is clocked
# ahead of the parent registers by about that much. Its debug lines give the average arrivals that it balances,
# the macro's with the insertion. The control (INTEGRATION_CTS_CONTROL=1) builds the same tree with the
# insertion ignored, as for any other sink, and writes 2_cts_control.odb.
# Clusters are kept within 20 um. With the builder's default diameter, the leaf buffers of the east boundary
# registers hung on one unbuffered net of about 220 um from a third-level buffer, and the neighbours' arrivals
# spread over 121 ps at FF with placement estimates (hold at FF -46.8 ps on the tree with the insertion); at
# 20 um they spread over 12 ps.
set control [expr {[info exists ::env(INTEGRATION_CTS_CONTROL)] && $::env(INTEGRATION_CTS_CONTROL)}]
set_debug_level CTS "insertion delay" 2
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 20 -root_buf [cell BUFx12] \
  -buf_list [list [cell BUFx4] [cell BUFx8]] {*}[expr {$control ? "-no_insertion_delay" : ""}]
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1

save_stage [expr {$control ? "2_cts_control.odb" : "2_cts.odb"}]
