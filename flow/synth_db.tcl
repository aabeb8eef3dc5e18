source flow/settings.tcl
source flow/lib.tcl

read_lef $tech_lef
foreach file [cell_lef_files] {
  read_lef $file
}
read_lef $sram_lef
read_verilog [stage_path 1_synth.v]
link_design $design

save_stage 1_synth.odb
