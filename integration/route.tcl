source integration/settings.tcl

read_db [stage 2_cts.odb]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -congestion_report_file [stage congestion.rpt] -verbose

# bus corridors
# The global router gives the open M7 channels over the block no room, since it widens every obstruction by
# its spacing, and takes the bus nets around the block. Each bus net gets its guides again: a stack from its
# pins up to M7 at each end, and one M7 corridor over the block between them. The detailed router then finds
# the channels in the real geometry.
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc snap {lines low high} {
  set first [lsearch -sorted -integer -bisect $lines $low]
  set last [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]
  return [list [lindex $lines [expr {max(0, $first - 1)}]] \
    [lindex $lines [expr {min([llength $lines] - 1, $last + 2)}]]]
}

proc end_box {iterms} {
  set boxes [lmap iterm $iterms {$iterm getBBox}]
  lassign [snap $::grid_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] x1 x2
  lassign [snap $::grid_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] y1 y2
  return [list $x1 $y1 $x2 $y2]
}

set tech [ord::get_db_tech]
set levels {}
for {set level [[$tech findLayer M1] getRoutingLevel]} {$level <= [[$tech findLayer $reserved_layer] getRoutingLevel]} {incr level} {
  lappend levels [$tech findRoutingLayer $level]
}
set outline [[lindex [block_insts] 0] getBBox]
set corridors 0
foreach net [[block] getNets] {
  if {![regexp {^bus_[0-9]+$} [$net getName]]} {
    continue
  }
  set north {}
  set south {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getBBox] yMin] >= [$outline yMax]} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  if {![llength $north] || ![llength $south]} {
    error "[$net getName] has no pin north or south of the block"
  }
  $net clearGuides
  set ends [list [end_box $north] [end_box $south]]
  foreach box $ends {
    foreach lower [lrange $levels 0 end-1] upper [lrange $levels 1 end] {
      set guide [odb::dbGuide_create $net $lower $upper [odb::new_Rect {*}$box] 0]
      if {$lower eq [lindex $levels 0]} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  lassign [lindex $ends 0] north_x1 north_y1 north_x2 north_y2
  lassign [lindex $ends 1] south_x1 south_y1 south_x2 south_y2
  set top [lindex $levels end]
  odb::dbGuide_create $net $top $top [odb::new_Rect [expr {min($north_x1, $south_x1)}] $south_y1 \
    [expr {max($north_x2, $south_x2)}] $north_y2] 0
  incr corridors
}
puts "bus corridors: $corridors nets"

# The router's iterations are bounded to keep the trial short. Markers left at the end are reported.
detailed_route -output_drc [stage route_drc.rpt] -droute_end_iter $::env(INTEGRATION_ROUTE_ITERATIONS) -verbose 1
save_stage 3_route.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage 3_route.spef]
