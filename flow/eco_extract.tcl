source flow/settings.tcl
source flow/lib.tcl

# parasitics of the start database
# This session is thrown away: extraction rewrites the wires of every net in its own order, and the ECO
# session must route on the wires as the detailed router wrote them.
read_db [stage_path 5_3_eco_start.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_path 5_3_eco_start.spef]
