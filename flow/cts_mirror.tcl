source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

# The tree stage's closing mirroring, in a session of its own from the saved tree: the same step at the end of
# the tree's session flipped 17,126 cells in one run and 17,127 in another on equal inputs, while from a saved
# database it gave one result every time.
open_corners 4_1_tree.odb
routing_setup
read_built_constraints -placement

proc is_clock_buffer {inst} {
  return [regexp {^(BUFx|CKINV|INVx)} [[$inst getMaster] getName]]
}

optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
check_slvt_share

write_figures 4_cts.txt [concat [clock_lines] [timing_lines] [area_lines]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -corner slow \
  > [report_path 4_cts_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -corner fast \
  > [report_path 4_cts_hold.txt]

# clock loops
# Every clock buffer must reach the clock port through its drivers.
foreach inst [[block] getInsts] {
  if {![is_clock_buffer $inst]} {
    continue
  }
  set seen [dict create]
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    if {[dict exists $seen $net]} {
      error "clock loop through [$inst getName] on [$net getName]"
    }
    dict set seen $net 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

save_stage 4_cts.odb
