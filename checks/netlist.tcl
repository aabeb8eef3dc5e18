source flow/settings.tcl
source flow/lib.tcl
source checks/common.tcl

# A database is read as it is. A Verilog netlist is linked against the kit's LEFs, which is all the chain
# trace needs.
set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $tech_lef
  foreach file [cell_lef_files] {
    read_lef $file
  }
  read_lef $sram_lef
  read_verilog $source
  link_design $design
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the cell behind a net, past buffers and inverters
proc source_cell {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[repeater_kind [$inst getMaster]] eq ""} {
      return $inst
    }
    set net [input_net $inst]
  }
}

proc tie {iterm value} {
  set master [[ord::get_db] findMaster [cell_name [expr {$value ? "TIEHIx1" : "TIELOx1"}]]]
  set name damage_tie_[[$iterm getInst] getId]
  set inst [odb::dbInst_create [design_block] $master $name]
  set net [odb::dbNet_create [design_block] ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  $iterm disconnect
  $iterm connect $net
}

# value of each net of the reset tree while reset is released
proc reset_tree {} {
  set value 1
  set net [port_net rst_n]
  foreach flop [lrange [reset_sync_flops $::reset_sync_instance] 0 1] {
    foreach pair [trace_loads $net] {
      lassign $pair terminal parity
      if {[string match *dbITerm* $terminal] && [$terminal getInst] eq $flop} {
        set value [expr {$value ^ $parity}]
      }
    }
    set output [output_iterm $flop]
    if {[[$output getMTerm] getName] eq "QN"} {
      set value [expr {!$value}]
    }
    set net [$output getNet]
  }
  set tree [dict create]
  set pending [list [list $net $value]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net value
    if {[dict exists $tree $net]} {
      continue
    }
    dict set tree $net $value
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {[$iterm isInputSignal] && $kind ne "" && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend pending [list [[output_iterm $inst] getNet] [expr {$value ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $tree
}

set action $::env(NETLIST_ACTION)
set target $::env(NETLIST_TARGET)
file mkdir [file dirname $target]

switch -- $action {
  write {
  }
  chains {
    set channel [open $target w]
    puts $channel "scan_flops [llength [scan_flops]]"
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set trace [trace_chain $chain]
      set fault [dict get $trace fault]
      if {$fault eq "" && [dict get $trace end] ne "scan_out\[$chain\]"} {
        set fault "ends at [dict get $trace end]"
      }
      puts $channel "chain $chain [llength [dict get $trace flops]] [dict get $trace parity] [expr {$fault eq {} ? {ok} : $fault}]"
    }
    close $channel
    exit 0
  }
  pin {
    # one stream-out pin moved to the west edge, below the SRAM row
    set bterm [[design_block] findBTerm m_axis_tvalid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set depth [$box getDX]
    set width [$box getDY]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    set y [to_dbu 20.0]
    odb::dbBox_create $bpin $layer 0 $y $depth [expr {$y + $width}]
    $bpin setPlacementStatus PLACED
  }
  pin_track {
    # scan_in[0] moved 12 nm east, off the M5 track that it stood on
    set bpin [lindex [[[design_block] findBTerm scan_in\[0\]] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + 12}] [$box yMin] [expr {[$box xMax] + 12}] [$box yMax]]
    set bterm [$bpin getBTerm]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus PLACED
  }
  spare {
    # one input of the first spare NAND2 taken off its tie net
    set inst NULL
    foreach candidate [[design_block] getInsts] {
      if {[string match spare_*_nand2 [$candidate getName]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} {
      error "no spare NAND2"
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  macro {
    # the west SRAM of the first pair turned to face away from its channel
    set sram [lindex [srams] 0]
    set x0 [[$sram getBBox] xMin]
    set y0 [[$sram getBBox] yMin]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    lassign [$sram getLocation] x y
    $sram setLocation [expr {$x + $x0 - [[$sram getBBox] xMin]}] [expr {$y + $y0 - [[$sram getBBox] yMin]}]
    $sram setPlacementStatus LOCKED
  }
  chain {
    # the SI pins of the 11th flops of chains 0 and 1 swapped, so that each chain ends at the other's output
    set first [[lindex [dict get [trace_chain 0] flops] 10] findITerm SI]
    set second [[lindex [dict get [trace_chain 1] flops] 10] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  reset {
    # The clock gate in front of the register that drives m_axis_tlast loses its reset term, so the gate stays
    # shut during reset and the register keeps its power-up value.
    set flop [source_cell [port_net m_axis_tlast]]
    set gate [source_cell [[$flop findITerm CLK] getNet]]
    if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
      error "[$flop getName] is not behind a clock gate"
    }
    set tree [reset_tree]
    set level [list [[$gate findITerm ENA] getNet]]
    set tied 0
    for {set depth 0} {$depth < 4 && !$tied} {incr depth} {
      set next {}
      foreach net $level {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          continue
        }
        foreach iterm [[$driver getInst] getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          if {[dict exists $tree [$iterm getNet]]} {
            puts "tied [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [dict get $tree [$iterm getNet]]"
            tie $iterm [dict get $tree [$iterm getNet]]
            incr tied
          } else {
            lappend next [$iterm getNet]
          }
        }
      }
      set level $next
    }
    if {!$tied} {
      error "no reset found in the enable of [$gate getName]"
    }
  }
  track {
    # a signal wire along a reserved M7 track and a supply strap on M5
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set via [$tech findVia VIA67]
    set track [lindex [[[design_block] findTrackGrid $m7] getGridX] 30]
    foreach net [[design_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        break
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {$track - 2000}] 40032
    $encoder addPoint $track 40032
    $encoder addTechVia $via
    $encoder addPoint $track 60000
    $encoder end
    set supply [[design_block] findNet VDD]
    odb::dbSBox_create [lindex [$supply getSWires] 0] [$tech findLayer M5] 100000 10000 100024 90000 STRIPE
    puts "wire on [$net getName] along x [to_microns $track] um"
  }
  outline {
    # the die made 0.216 um (216 database units) taller, with the core and everything in it left where it was
    set die [[design_block] getDieArea]
    [design_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {int([$die yMax] + 216)}]]
  }
  sram_clock {
    # the clock pin of the first SRAM hung on the clock port's net, ahead of the whole tree
    set iterm [[lindex [srams] 0] findITerm clk]
    set root [[[design_block] findBTerm clk] getNet]
    $iterm disconnect
    $iterm connect $root
    puts "[[lindex [srams] 0] getName] clock on [$root getName]"
  }
  default {
    error "unknown action $action"
  }
}

if {[file extension $target] eq ".odb"} {
  write_db $target
} else {
  write_verilog $target
}
