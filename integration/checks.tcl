source integration/settings.tcl

source $out/parent_floorplan.tcl
set layout [expr {[info exists ::env(INTEGRATION_STAGE)] ? $::env(INTEGRATION_STAGE) : "3_route.odb"}]
read_db [stage $layout]
set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]

# a. router markers
set report [stage route_drc.rpt]
if {![file exists $report]} {
  result FAIL "a. router markers" "no marker report $report"
} else {
  set channel [open $report]
  set markers [regexp -all -line {violation type:} [read $channel]]
  close $channel
  figure markers $markers
  result [expr {$markers == 0 ? "PASS" : "FAIL"}] "a. router markers" "$markers markers"
}

# shapes of the parent
# Every parent shape as {net layer x1 y1 x2 y2 kind}, signal wires decoded path by path: points on a layer give
# segments with half-width extensions, vias and patches sit at the last point.
proc via_shapes {net via x y kind} {
  set found {}
  foreach box [$via getBoxes] {
    lappend found [list $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind]
  }
  return $found
}

proc wire_shapes {net wire} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous ""
  set width 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set previous ""
        set width [$layer getWidth]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          lassign $previous x1 y1
          lassign $point x2 y2
          set half [expr {$width / 2}]
          lappend found [list $net $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] wire]
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $previous x y
        lappend found {*}[via_shapes $net $via $x $y via]
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
      8 {
        # The decoder's getRect hands back C++ references, so a patch's four offsets are read from the wire's
        # data: opcode 14 at the junction and three operands after it.
        lassign $previous x y
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 31) != 14} {
          error "patch of [$net getName] at index $index has opcode [$wire getOpcode $index]"
        }
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lappend found [list $net $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
      }
      11 {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      }
    }
  }
  return $found
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

set outlines {}
foreach inst [block_insts] {
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {shape} {
  foreach outline $::outlines {
    if {[overlaps [lrange $shape 2 5] $outline]} {
      return 1
    }
  }
  return 0
}

set inside {}
set signal_nets 0
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![inside [list {} {} {*}$shape]]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach piece [via_shapes $net $via {*}[$box getViaXY] supply_via] {
          if {[inside $piece]} {
            lappend inside $piece
          }
        }
      } else {
        lappend inside [list $net [$box getTechLayer] {*}$shape supply]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr signal_nets
    foreach piece [wire_shapes $net $wire] {
      if {[inside $piece]} {
        lappend inside $piece
      }
    }
  }
}
puts "[llength $inside] parent shapes over the blocks, from $signal_nets routed signal nets and the supply"

# b. nets over the block
# A net over the block has no pin on it. Inside the outline it may use only M7, on the reserved tracks, and no
# via. Every bus net must cross the outline from edge to edge.
set block_nets {}
foreach inst [block_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set block_nets [$iterm getNet] 1
    }
  }
}
set grid [[block] findTrackGrid $reserved]
set tracks [$grid getGridX]
set reserved_pitch [expr {$reserved_every * ([lindex $tracks 1] - [lindex $tracks 0])}]
set reserved_x {}
foreach outline $outlines {
  foreach x $tracks {
    if {$x > [lindex $outline 0] && $x < [lindex $outline 2] && ($x - [lindex $outline 0] - [dbu 0.016]) % $reserved_pitch == 0} {
      dict set reserved_x $x 1
    }
  }
}
set layers {}
set vias 0
set off_track 0
set over_nets {}
set spans {}
foreach shape $inside {
  lassign $shape net layer x1 y1 x2 y2 kind
  if {[dict exists $block_nets $net] || $kind in {supply supply_via}} {
    continue
  }
  dict set over_nets [$net getName] 1
  if {$kind eq "via"} {
    incr vias
    continue
  }
  foreach outline $outlines {
    lassign $outline bx1 by1 bx2 by2
    set length [expr {max(0, max(min($x2, $bx2) - max($x1, $bx1), min($y2, $by2) - max($y1, $by1)))}]
    dict set layers [$layer getName] [expr {([dict exists $layers [$layer getName]] ? [dict get $layers [$layer getName]] : 0) + $length}]
  }
  if {$layer ne $reserved} {
    continue
  }
  if {![dict exists $reserved_x [expr {($x1 + $x2) / 2}]]} {
    incr off_track
  }
  dict lappend spans [$net getName] [list $y1 $y2]
}

proc covers {ranges low high} {
  set reach $low
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range y1 y2
    if {$y1 > $reach} {
      return 0
    }
    set reach [expr {max($reach, $y2)}]
  }
  return [expr {$reach >= $high}]
}

set crossing 0
set outline [lindex $outlines 0]
dict for {name ranges} $spans {
  if {[covers $ranges [lindex $outline 1] [lindex $outline 3]]} {
    incr crossing
  }
}
set missing {}
set bus_found 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {![regexp {^bus_[0-9]+$} $name]} {
    continue
  }
  incr bus_found
  if {!([dict exists $spans $name] && [covers [dict get $spans $name] [lindex $outline 1] [lindex $outline 3]])} {
    lappend missing $name
  }
}
set bus_crossing [expr {$bus_found - [llength $missing]}]
set text {}
dict for {name length} $layers {
  lappend text "$name [format %.1f [microns $length]] um"
  figure wire_over_block_$name [format %.1f [microns $length]]
}
figure nets_over_block [dict size $over_nets]
figure nets_crossing_block $crossing
set others [lsearch -all -inline -not -exact [dict keys $layers] $reserved_layer]
set pass [expr {![llength $others] && $vias == 0 && $off_track == 0 && $bus_found == $bus_nets && ![llength $missing]}]
result [expr {$pass ? "PASS" : "FAIL"}] "b. nets over the block" \
  "[dict size $over_nets] nets, $crossing of them cross the outline, $bus_crossing of $bus_nets bus nets[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }] do not)" : ""}], [join $text {, }], $vias vias, $off_track $reserved_layer shapes off the reserved tracks"

# c. parent shapes on block obstructions
# a master's box placed with its instance
proc placed {inst box} {
  set outline [$inst getBBox]
  set width [$outline getDX]
  set height [$outline getDY]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch -- [$inst getOrient] {
    R0 {}
    MX {lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2}
    MY {lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2}
    R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2}
    default {error "[$inst getName] stands in [$inst getOrient]"}
  }
  return [list [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}] \
    [expr {[$outline xMin] + $x2}] [expr {[$outline yMin] + $y2}]]
}

set obstructions {}
foreach inst [block_insts] {
  foreach box [[$inst getMaster] getObstructions] {
    dict lappend obstructions [$box getTechLayer] [placed $inst $box]
  }
}
set hits {}
foreach shape $inside {
  lassign $shape net layer x1 y1 x2 y2 kind
  if {![dict exists $obstructions $layer]} {
    continue
  }
  foreach rect [dict get $obstructions $layer] {
    if {[overlaps [list $x1 $y1 $x2 $y2] $rect]} {
      dict lappend hits [$layer getName] "[$net getName] $kind"
      break
    }
  }
}
set count 0
set text {}
dict for {name found} $hits {
  incr count [llength $found]
  lappend text "$name [llength $found] ([lindex $found 0] first)"
}
figure shapes_on_obstructions $count
result [expr {$count == 0 ? "PASS" : "FAIL"}] "c. shapes on block obstructions" \
  "$count parent shapes on obstructions[expr {$count ? ": [join $text {, }]" : ""}]"

# d. M9 supply pins
# Each M9 shape of a VDD or VSS pin must lie wholly within one parent M9 shape of its own net.
set m9 [$tech findLayer M9]
set pins 0
set covered 0
set missing {}
foreach inst [block_insts] {
  foreach name {VDD VSS} {
    set mterm [[$inst getMaster] findMTerm $name]
    set net [[$inst findITerm $name] getNet]
    if {$mterm eq "NULL" || $net eq "NULL"} {
      error "[$inst getName] has no $name pin or net"
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        lassign [placed $inst $box] pin_x1 pin_y1 pin_x2 pin_y2
        incr pins
        set found 0
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if {$x1 <= $pin_x1 && $y1 <= $pin_y1 && $x2 >= $pin_x2 && $y2 >= $pin_y2} {
            set found 1
            break
          }
        }
        if {$found} {
          incr covered
        } else {
          lappend missing "$name [format %.3f [microns $pin_x1]]"
        }
      }
    }
  }
}
figure supply_pins_covered "$covered of $pins"
result [expr {$pins > 0 && $covered == $pins ? "PASS" : "FAIL"}] "d. M9 supply pins" \
  "$covered of $pins M9 pin shapes lie on a parent strap of their net[expr {[llength $missing] ? ", missing at x [join [lrange $missing 0 3] {, }]" : ""}]"

# neighbours' distance from the stream pins
set distances {}
foreach inst [block_insts] {
  foreach iterm [$inst getITerms] {
    if {![string match {[sm]_axis_*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst} {
        set box [$cell getBBox]
        lappend distances [microns [expr {abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2}]]
      }
    }
  }
}
lassign $boundary_range low high
set nearest [tcl::mathfunc::min {*}$distances]
set farthest [tcl::mathfunc::max {*}$distances]
result [expr {$nearest >= $low && $farthest <= $high ? "PASS" : "FAIL"}] "neighbour distance" \
  [format "%d registers %.1f to %.1f um from their pins, within %.0f to %.0f um" [llength $distances] $nearest $farthest $low $high]
