source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

# One corner a session: with several corners loaded, write_timing_model gives every corner's view the slow
# clock-to-output.
set corner $env(VIEW_CORNER)
set views $env(FLOW_OUT)/views
file mkdir $views

read_db [stage_path 6_final.odb]
read_timing_views $corner
read_spef [stage_path 6_final.spef]

# The model is written without the inputs' driving cell, which write_timing_model would add to every arc.
set source [open constraints/${design}_func.sdc]
set text [read $source]
close $source
set copy [open $views/model_func.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
set clock_tree_built 1
read_sdc $views/model_func.sdc
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 1 $views/$design.lef
  read_mode func
  write_sdc -no_timestamp $views/${design}_func.sdc
}
