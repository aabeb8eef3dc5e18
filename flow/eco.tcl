source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

open_corners 5_2_route.odb
routing_setup

# parasitics of the routed wires
proc read_routed_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef [stage_path 5_3_eco.spef]
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner [stage_path 5_3_eco.spef]
  }
}
set clock_tree_built 1
read_routed_parasitics
read_flow_constraints
relax_scan_enable
read_routed_parasitics
puts "routed [setup_summary]"
write_figures 5_3_eco_before.txt [timing_lines]

# pins of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[[$iterm getInst] getLocation]:[[[$iterm getInst] getMaster] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# repair, then legalization with the untouched cells held
# Only the new and the resized cells move.
set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Extraction raised the slew of a few long broadcast nets just over the fast corner's limit of 320 ps, so
# electrical repair runs first, with a small margin.
# No hold margin here: the flow's 20 ps is for estimated parasitics, and with it the first ECO run added 339 hold
# buffers to a routed design that had none missing, whose detailed route then had to be stopped.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires, and are routed again
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again $rerouted"
global_route -end_incremental
file delete -force [report_path 5_3_eco_drc.rpt]
if {$rerouted} {
  detailed_route -output_drc [report_path 5_3_eco_drc.rpt] -verbose 1
}
check_placement -verbose
global_connect

set violations 0
if {[file exists [report_path 5_3_eco_drc.rpt]]} {
  set channel [open [report_path 5_3_eco_drc.rpt]]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
write_figures 5_3_eco.txt [list "nets_rerouted $rerouted" "drc_violations $violations"]

save_stage 5_3_eco.odb
