source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

read_db [stage_path 5_3_eco_edit.odb]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
source [stage_path 5_3_eco_nets.tcl]

# wiring of every routed net, to see which the router changed
proc net_wires {} {
  set wires {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set entries {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $entries
  }
  return $wires
}
set wires_before [net_wires]

# route of the changed nets
# The router keeps every net that still has wires through its first three passes, and may move a few of them
# after that to clear a marker. Each pass still visits the whole die: on run 11's final database the first
# pass reached 10% after 6.8 minutes at two threads, at 7.3 GB.
set route_options [list -output_drc [report_path 5_3_eco_drc.rpt] -verbose 1]
if {!$pin_access} {
  lappend route_options -no_pin_access
}
file delete -force [report_path 5_3_eco_drc.rpt]
if {[llength $changed]} {
  detailed_route {*}$route_options
}
check_placement -verbose
global_connect

# what the router changed beyond the change itself
set disturbed {}
dict for {name entries} [net_wires] {
  if {$name ni $changed && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $entries)} {
    lappend disturbed $name
  }
}
set unrouted {}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ([dict exists $wires_before $name] || $name in $changed)} {
    lappend unrouted $name
  }
}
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
puts "nets moved by the router [llength $disturbed]: [lrange $disturbed 0 19]"
write_figures 5_3_eco.txt [list "nets_rerouted [llength $changed]" "nets_moved [llength $disturbed]" \
  "nets_unrouted [llength $unrouted]" "drc_violations $violations"]
if {$violations || [llength $unrouted]} {
  save_stage 5_3_eco_failed.odb
  error "ECO route left $violations markers and [llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
}

save_stage 5_3_eco.odb
