yosys -import
source flow/settings.tcl
source flow/lib.tcl

set netlist [stage_path 1_synth.v]
set clock_period_ps 1000
set libraries [liberty_files SS]

# kit cells and the SRAM as black boxes
foreach file $libraries {
  read_liberty -lib $file
}
read_liberty -lib $sram_lib

# sources
set sources rtl/cnr_pkg.sv
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_slang --top $design {*}$sources
hierarchy -check -top $design

# generic synthesis, flat
synth -flatten -top $design -noabc
opt_clean -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set first_vt [lindex $vt_list 0]
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib {*}$dont_use_args
opt

# mapping for delay over every flavour
set abc_driver BUFx2
set abc_load_ff 3.898
set constraints [stage_path abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell [cell_name $abc_driver]"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach file $libraries {
  lappend liberty_args -liberty $file
}
setundef -zero
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# constants and clean-up
splitnets
hilomap -hicell {*}[cell_name TIEHIx1] H -locell {*}[cell_name TIELOx1] L
insbuf -buf {*}[cell_name BUFx2] A Y
opt_clean -purge

# reports
tee -q -o [report_path synth_check.txt] check -assert -mapped
tee -q -o [report_path synth_stat.txt] stat {*}$liberty_args -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist.partial
file rename -force $netlist.partial $netlist
