source flow/settings.tcl
source flow/lib.tcl

# Longest run of M1/M2 rail from any point of a rail segment to a stack that reaches the top straps, against the
# bound of the specification. A stack is a column of vias from M2 up to M8 at one point of the rail, whose M8
# shape holds a via to M9 of its net.
set database $env(GRID_DB)
set report $env(GRID_REPORT)
if {![file exists $database]} {
  puts "FAIL grid-runs: $database does not exist"
  exit 1
}
read_db $database
set tech [ord::get_db_tech]

proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set m2 [level_of M2]
set m8 [level_of M8]

proc root {index} {
  upvar #0 parent parent
  while {[dict get $parent $index] != $index} {
    set index [dict get $parent $index]
  }
  return $index
}

set lines {}
set failed 0
set worst_run 0
set worst_line ""
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL grid-runs: no $name net"
    exit 1
  }
  set rails {}
  set m8_shapes {}
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          set bottom [[$box getTechVia] getBottomLayer]
        } else {
          set bottom [[$box getBlockVia] getBottomLayer]
        }
        lassign [$box getViaXY] x y
        dict lappend cuts [$bottom getRoutingLevel] [list $x $y]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M2"} {
        lappend rails $shape
      } elseif {$layer eq "M8"} {
        lappend m8_shapes $shape
      }
    }
  }

  # points with a via from every level between M2 and M8
  set columns [dict create]
  foreach point [dict get $cuts $m2] {
    dict set columns $point 1
  }
  for {set level [expr {$m2 + 1}]} {$level < $m8} {incr level} {
    set present [dict create]
    if {[dict exists $cuts $level]} {
      foreach point [dict get $cuts $level] {
        dict set present $point 1
      }
    }
    foreach point [dict keys $columns] {
      if {![dict exists $present $point]} {
        dict unset columns $point
      }
    }
  }

  # M8 shapes joined by overlap, and those groups that hold a via to M9, by the stack rows that they cover
  set rows [lsort -integer -unique [lmap point [dict keys $columns] {lindex $point 1}]]
  set parent [dict create]
  set on_row [dict create]
  set index 0
  foreach shape $m8_shapes {
    dict set parent $index $index
    lassign $shape x1 y1 x2 y2
    foreach y $rows {
      if {$y >= $y1 && $y <= $y2} {
        dict lappend on_row $y $index
      }
    }
    incr index
  }
  dict for {y members} $on_row {
    set sorted [lsort -integer -index 1 [lmap member $members {list $member [lindex $m8_shapes $member 0]}]]
    set reach -1
    set last ""
    foreach entry $sorted {
      lassign $entry member x1
      if {$last ne "" && $x1 <= $reach} {
        dict set parent [root $member] [root $last]
      }
      set x2 [lindex $m8_shapes $member 2]
      if {$last eq "" || $x2 > $reach} {
        set reach $x2
        set last $member
      }
    }
  }
  set m8_cuts [dict create]
  foreach point [dict get $cuts $m8] {
    dict lappend m8_cuts [lindex $point 1] [lindex $point 0]
  }
  set cut_rows [lsort -integer [dict keys $m8_cuts]]
  set fed_groups [dict create]
  set index 0
  foreach shape $m8_shapes {
    lassign $shape x1 y1 x2 y2
    foreach y $cut_rows {
      if {$y < $y1} {
        continue
      }
      if {$y > $y2} {
        break
      }
      foreach x [dict get $m8_cuts $y] {
        if {$x >= $x1 && $x <= $x2} {
          dict set fed_groups [root $index] 1
          break
        }
      }
    }
    incr index
  }
  set stacks [dict create]
  foreach point [dict keys $columns] {
    lassign $point x y
    if {![dict exists $on_row $y]} {
      continue
    }
    foreach member [dict get $on_row $y] {
      lassign [lindex $m8_shapes $member] x1 - x2
      if {$x >= $x1 && $x <= $x2 && [dict exists $fed_groups [root $member]]} {
        dict lappend stacks $y $x
        break
      }
    }
  }

  foreach rail $rails {
    lassign $rail x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x1 && $x <= $x2} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set where [format "%s rail at y %.3f from x %.3f to %.3f um" $name [microns $y] [microns $x1] [microns $x2]]
    if {![llength $xs]} {
      lappend lines "FAIL $where: no stack"
      incr failed
      set worst_run inf
      continue
    }
    set run [expr {max([lindex $xs 0] - $x1, $x2 - [lindex $xs end])}]
    set at [expr {[lindex $xs 0] - $x1 >= $x2 - [lindex $xs end] ? "west end" : "east end"}]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      if {($right - $left) / 2.0 > $run} {
        set run [expr {($right - $left) / 2.0}]
        set at "between stacks at [format %.3f [microns $left]] and [format %.3f [microns $right]] um"
      }
    }
    set run [expr {$run / double([dbu 1.0])}]
    set line [format "%s: %d stacks, longest run %.3f um (%s)" $where [llength $xs] $run $at]
    if {$run > $rail_run_bound} {
      lappend lines "FAIL $line"
      incr failed
    } else {
      lappend lines "ok $line"
    }
    if {$worst_run ne "inf" && $run > $worst_run} {
      set worst_run $run
      set worst_line $line
    }
  }
}

set channel [open $report w]
puts $channel "bound_um $rail_run_bound"
puts $channel "segments [llength $lines]"
puts $channel "failed $failed"
puts $channel "worst $worst_line"
puts $channel [join $lines \n]
close $channel
foreach line [lrange [lsearch -all -inline $lines "FAIL *"] 0 9] {
  puts $line
}
if {![llength $lines]} {
  puts "FAIL grid-runs: no rail segment found"
  exit 1
}
if {$failed} {
  puts "FAIL grid-runs: $failed of [llength $lines] rail segments run further than $rail_run_bound um from a stack"
  exit 1
}
puts "PASS grid-runs: [llength $lines] rail segments, longest run $worst_run um of $rail_run_bound (bound), at $worst_line"
