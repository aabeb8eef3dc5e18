# Trial of the coupling fix on a scratch copy of run 16's final database (runs/17_release.rst): the nine clock
# nets that lead run 16's bus delay ranking are routed again with a lower clock layer range: TRIAL_CLOCK_LAYERS,
# M4-M5 by default (the flow's is M4-M6), so that their horizontal runs leave M6 for M4; M2-M4 takes their
# vertical runs from M5, parallel to the reserved M7 tracks, to M3 as well.
# The edit runs inside the flow's ECO stage (make ECO=1 ECO_FROM=... ECO_EDIT=runs/17_clock_layers.tcl), after
# its incremental global route has started. A pin of each net is disconnected and connected again, which makes
# the incremental global route take the net again under the new layer range; its wires are removed, so that the
# stage routes it again. The incremental global route of that stage keeps the nets' old guides (trials with
# M4-M5 and M2-M4 left them as they were, and the nets came back on M5 and M6), so TRIAL_GUIDE_MAP, pairs of
# layers such as "M6 M4 M5 M3", moves each guide box of the nets from the first layer of a pair to the second,
# except a box over a port pin of the net. The trial is not released.
set trial_nets {
  clk clknet_0_clk u_window.output_clk clknet_0_u_window.output_clk clknet_1_0_0_u_window.output_clk
  clknet_3_3_0_u_window.output_clk clknet_leaf_10_u_window.output_clk clknet_leaf_0_u_window.output_clk
  clknet_leaf_40_clk
}
if {[info exists ::env(TRIAL_NETS)]} {
  set trial_nets $::env(TRIAL_NETS)
}
set trial_layers [expr {[info exists ::env(TRIAL_CLOCK_LAYERS)] ? $::env(TRIAL_CLOCK_LAYERS) : "M4-M5"}]
set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $trial_layers
puts "trial clock layers $trial_layers"

foreach name $trial_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "trial net $name is not in the database"
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[info exists ::env(TRIAL_GUIDE_MAP)]} {
    set pins {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] $box]
      odb::dbGuide_destroy $guide
    }
    set moved 0
    set tech [[ord::get_db] getTech]
    foreach guide $guides {
      lassign $guide layer via box congested rect
      lassign $box x1 y1 x2 y2
      set on_pin 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
          set on_pin 1
        }
      }
      if {!$on_pin && [dict exists $::env(TRIAL_GUIDE_MAP) $layer]} {
        set layer [dict get $::env(TRIAL_GUIDE_MAP) $layer]
        incr moved
      }
      if {$via ne "" && [dict exists $::env(TRIAL_GUIDE_MAP) $via]} {
        set via [dict get $::env(TRIAL_GUIDE_MAP) $via]
      }
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer [expr {$via eq "" ? $layer : $via}]] \
        $rect $congested
      # a box kept over a port pin gets copies on the layers that the map moves to, for the stack down to them
      if {$on_pin && [dict exists $::env(TRIAL_GUIDE_MAP) $layer]} {
        foreach target [lsort -unique [dict values $::env(TRIAL_GUIDE_MAP)]] {
          odb::dbGuide_create $net [$tech findLayer $target] [$tech findLayer $target] $rect $congested
        }
      }
    }
    puts "trial net $name: $moved of [llength $guides] guides moved"
  }
  puts "trial net $name: [llength [$net getITerms]] pins, wire removed"
}
