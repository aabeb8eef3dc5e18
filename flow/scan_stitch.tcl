source flow/settings.tcl
source flow/lib.tcl

read_db [stage_path 3_1_global.odb]

set buffer_master [[ord::get_db] findMaster [cell_name BUFx2]]
set core_bottom [[[block] getCoreArea] yMin]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name input output port} {
  set inst [odb::dbInst_create [block] $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [[$port getBBox] xMin] $::core_bottom
  $inst setPlacementStatus PLACED
}

# cells that hold a port at a constant and feed nothing else
proc constant_cone {net} {
  set cone {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIELO|TIEHI|BUF)x} [[$inst getMaster] getName]]} {
      error "[$inst getName] drives a scan output and is no constant"
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]] == 2} {
        lappend cone {*}[constant_cone [$input getNet]]
      }
    }
  }
  return $cone
}

# chains by placement
# The flops are cut into vertical strips of equal count, one chain each, west to east like the pins. A chain
# climbs the west half of its strip and comes down the east half, so that it starts and ends at the south edge.
set flops {}
foreach inst [[block] getInsts] {
  if {[string match ${scan_flop_master}_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 0 $flops]]
set total [llength $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]
  lappend lengths [llength $order]

  set scan_in [[block] findBTerm scan_in\[$chain\]]
  set scan_out [[block] findBTerm scan_out\[$chain\]]
  set previous [odb::dbNet_create [block] scan_in_buffered_$chain]
  port_buffer scan_in_buffer_$chain [$scan_in getNet] $previous $scan_in

  set link 0
  foreach flop $order {
    set inst [[block] findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] scan_link_${chain}_[incr link]]
  }

  foreach inst [lsort -unique [constant_cone [$scan_out getNet]]] {
    odb::dbInst_destroy $inst
  }
  port_buffer scan_out_buffer_$chain $previous [$scan_out getNet] $scan_out
}
global_connect

set channel [open [report_path scan_chains.txt] w]
puts $channel "chains $scan_chains"
puts $channel "flops $total"
puts $channel "lengths [join $lengths { }]"
close $channel
puts "stitched $total flops into chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"

save_stage 3_2_stitch.odb
