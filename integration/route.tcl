source integration/settings.tcl

read_db [stage 2_cts.odb]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# The parent is routed with CUGR. FastRoute widens each obstruction of a block by the layer's largest
# spacing and blocks the top routing layer wherever the layer below is obstructed, so it gives the reserved
# M7 channels over the block no capacity and takes the bus nets around the block.
global_route -use_cugr -congestion_report_file [stage congestion.rpt] -verbose

# The router's iterations are bounded to keep the trial short. Markers left at the end are reported.
detailed_route -output_drc [stage route_drc.rpt] -droute_end_iter $::env(INTEGRATION_ROUTE_ITERATIONS) -verbose 1
save_stage 3_route.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage 3_route.spef]
