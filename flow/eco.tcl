source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl
source flow/eco_spare.tcl

open_corners 5_3_eco_start.odb
routing_setup

# The finishing stage fills the rows again.
remove_fillers

# parasitics and constraints
# The parasitics come from the extraction session before this one. Extraction here would rewrite every wire
# as one path through its vias, and the detailed router reads such a path with each segment after a downward
# via on the via's upper layer: run 7's ECO then met its old wiring as shorts and opens, 724,861 markers 30%
# into the first pass.
foreach corner [dict keys $corners] {
  read_spef -corner $corner [stage_path 5_3_eco_start.spef]
}
set clock_tree_built 1
read_flow_constraints
relax_scan_enable
puts "routed [setup_summary]"
write_figures 5_3_eco_before.txt [timing_lines]

# pins of every net, to find the nets that the change touches
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]:[[$inst getMaster] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}
# wiring of every net, to find the nets that the edit disturbs beside those whose pins change
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
# nets of the paths near the setup margin at the slow corner, left out of the nearby reroute below
proc margin_nets {margin_ps} {
  set nets {}
  set paths 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin_ps \
      -group_path_count 100000 -endpoint_path_count 1] {
    incr paths
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [list $paths [dict keys $nets]]
}
# A rerouted net can lose a few ps to a detour, so the nets held are those of paths within twice the margin.
set reroute_window_ps [expr {2 * $eco_setup_margin_ps}]
lassign [margin_nets $reroute_window_ps] margin_paths margin_nets
puts "paths within $reroute_window_ps ps of setup before the change: $margin_paths, on [llength $margin_nets] nets"
set pins_before [net_pins]
set places_before [cell_places]
set wires_before [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_text $net]
  }
}

# the change
# ECO_EDIT names a script with the edits, such as wire_spare_buffer for a metal-only change. Without it, the
# round repairs the routed design.
# The layer adjustment is the global route stage's, so that the new guides see the same capacity.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -start_incremental
if {[info exists env(ECO_EDIT)] && $env(ECO_EDIT) ne ""} {
  source $env(ECO_EDIT)
} else {
  # Extraction raised the slew of a few long broadcast nets just over the fast corner's limit of 320 ps, so
  # electrical repair runs first, with a small margin. Without estimated parasitics it works on wire loads
  # (EST-0027), which served for one buffer in run 7.
  # Hold takes a margin of 12 ps, which covers the bus coupling: on run 15, make coupling took up to 10.8 ps of
  # hold from the paths within 12 ps of missing, and 2 endpoints missed with it. The flow's 20 ps is for estimated
  # parasitics, and with it the first ECO run added 339 hold buffers to a routed design that had none missing.
  # Hold repair keeps the setup margin of flow/backend.tcl on every path that it touches, so that the setup left for
  # the buses is not spent on hold buffers.
  # Setup is repaired first, on the routed parasitics, by sizing, threshold swaps and pin swaps alone, up to a
  # margin (eco_setup_repair_margin_ps) that covers the reroute of the changed nets. A new buffer or clone would
  # bring a net with no parasitics, which this session would time as free.
  repair_design -slew_margin 5 -cap_margin 5
  set eco_setup_repair_margin_ps 8
  repair_timing -setup -setup_margin $eco_setup_repair_margin_ps -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  puts "after setup repair [setup_summary]"
  repair_timing -hold -setup_margin $eco_setup_margin_ps -hold_margin 12 -verbose
}
puts "after the change [setup_summary]"

# legalization with the untouched cells held
# Only the new, resized and moved cells move.
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires, and are routed again
set changed {}
dict for {name terms} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
set cells_changed 0
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    incr cells_changed
  }
}

# Nets whose wires run on M1 to M3 within 0.5 um of a new, moved or resized cell are routed again too: run 16's
# first ECO route left two shorts on M2 between new pin wiring and a held net that passed the new hold buffer.
set margin [dbu 0.5]
set areas {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    set box [[[block] findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
# A net of a path near the setup margin is held as it is, and the router routes the changed nets around it.
set low_layers {M1 M2 M3}
set nearby {}
set margin_held {}
set margin_lookup [dict create]
foreach name $margin_nets {
  dict set margin_lookup $name 1
}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {!$near && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $low_layers} {
        continue
      }
      foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set near 1
          break
        }
      }
    }
  }
  if {$near && [dict exists $margin_lookup [$net getName]]} {
    lappend margin_held [$net getName]
  } elseif {$near} {
    odb::dbWire_destroy [$net getWire]
    lappend nearby [$net getName]
    lappend changed [$net getName]
  }
}
puts "cells added, moved or resized $cells_changed, nets to route again [llength $changed] ([llength $nearby] of them\
  beside a changed cell): [lrange $changed 0 19]"
set touched [llength [lmap name $changed {expr {[dict exists $margin_lookup $name] ? $name : [continue]}}]]
puts "nets of paths within $reroute_window_ps ps of setup: [llength $margin_nets]; routed again $touched (their pins changed),\
  held beside a changed cell [llength $margin_held]"
global_route -end_incremental

# A net whose wire the edit changed without a change of its pins is routed again as well.
set disturbed {}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed || ![dict exists $wires_before $name]} {
    continue
  }
  if {[wire_text $net] ne [dict get $wires_before $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend disturbed $name
    lappend changed $name
  }
}
puts "nets whose wiring the edit changed: [llength $disturbed] [lrange $disturbed 0 9]"

# The route runs in a scratch session of its own, read from this database's DEF (flow/eco_route.tcl).
set channel [open [stage_path 5_3_eco_nets.tcl] w]
puts $channel [list set changed $changed]
close $channel
save_stage 5_3_eco_edit.odb
write_def [stage_path 5_3_eco_edit.def]
