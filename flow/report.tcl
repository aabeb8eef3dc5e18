source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

set mode $env(REPORT_MODE)
set corners {slow SS typical TT fast FF}
open_corners 6_final.odb

# The constraints are read as sign-off reads them, after the parasitics, and the parasitics are read again
# so that the port loads count.
proc read_parasitics {} {
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner [stage_path 6_final.spef]
  }
}
set clock_tree_built 1
read_parasitics
read_mode $mode
read_parasitics

set lines [concat [timing_lines] [clock_lines]]
if {$mode eq "func"} {
  lappend lines {*}[area_lines]
}
write_figures 6_final_$mode.txt $lines

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 -corner slow \
  > [report_path 6_final_${mode}_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 -corner fast \
  > [report_path 6_final_${mode}_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > [report_path 6_final_${mode}_electrical.txt]
