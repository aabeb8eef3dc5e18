source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

set step $env(COUPLING_STEP)
set folder $env(COUPLING_DIR)
set bus_prefix bus_coupling_
set check_corners {setup SS hold FF}

proc coupling_path {name} {
  return $::folder/$name
}

proc fail {message} {
  puts "FAIL coupling: $message"
  exit 1
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# reserved tracks: {reserved layer, pitch, x of each reserved track}
# The obstructions must stand on every third track of the layer's grid from the first, over the whole outline.
proc reserved_tracks {} {
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  if {[$layer getDirection] ne "VERTICAL"} {
    fail "$::reserved_layer is not a vertical layer"
  }
  set lines [[[block] findTrackGrid $layer] getGridX]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set expected {}
  set index 0
  foreach x $lines {
    if {$index % $::reserved_every == 0} {
      lappend expected $x
    }
    incr index
  }
  set die [[block] getDieArea]
  set found {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] || [$box getDX] != [$layer getWidth]} {
      fail "obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] does not cover a track over the outline"
    }
    lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set found [lsort -integer -unique $found]
  if {$found ne $expected} {
    fail "[llength $found] $::reserved_layer obstructions, not the [llength $expected] tracks of every\
      $::reserved_every from the first"
  }
  return [list $layer $pitch $found]
}

# M7 boxes of a wire: {x1 y1 x2 y2 via}
proc wire_boxes {wire layer} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        set cuts [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
        foreach box $cuts {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $boxes
}

proc special_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        set cuts [expr {$via eq "NULL" ? [[$box getBlockVia] getBoxes] : [$via getBoxes]}]
        foreach cut $cuts {
          if {[$cut getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
              [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] 1]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $boxes
}

# index of the reserved track nearest x, in the sorted list
proc nearest_track {tracks x} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] <= $x} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {abs([lindex $tracks $low] - $x) <= abs([lindex $tracks $high] - $x) ? $low : $high}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A clock net without wiring (a delay buffer's unloaded output) has no parasitics and is left out. One with
# loads would fail the annotation check of the timing step.
proc clock_net_names {} {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    if {[$net getWire] ne "NULL"} {
      lappend names [plain [$net getName]]
    }
  }
  return [lsort -unique $names]
}

if {$step eq "wires"} {
  # a copy of the final database with a wire on each reserved track
  # Each wire is a signal net of its own, without terminals, and runs the height of the outline on the track.
  file mkdir $folder
  read_db [stage_path 6_final.odb]
  lassign [reserved_tracks] layer pitch tracks
  set half [expr {[$layer getWidth] / 2}]
  set die [[block] getDieArea]

  # block wiring on M7
  # Nothing may overlap a reserved track. A vertical segment on the next track either side runs beside one.
  set clock_tree_built 1
  read_timing_views SS
  read_mode func
  set clocks [clock_net_names]
  write_lines [coupling_path clock_nets.txt] $clocks
  set beside {}
  set crossing {}
  set intrusions {}
  set elsewhere 0
  set below [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  set first_track [lindex $tracks 0]
  set track_step [expr {[lindex $tracks 1] - $first_track}]
  foreach net [[block] getNets] {
    if {[string match $bus_prefix* [$net getName]]} {
      fail "the block already holds a net [$net getName]"
    }
    set boxes {}
    if {[$net isSpecial]} {
      set boxes [special_boxes $net $layer]
    }
    if {[$net getWire] ne "NULL"} {
      lappend boxes {*}[wire_boxes [$net getWire] $layer]
    }
    set length 0
    set other 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 via
      set center [expr {($x1 + $x2) / 2}]
      set track [lindex $tracks [nearest_track $tracks $center]]
      if {$x1 < $track + $half && $x2 > $track - $half} {
        lappend intrusions "[$net getName] $x1 $y1 $x2 $y2"
        continue
      }
      if {$via || [$net isSpecial]} {
        continue
      }
      if {$y2 - $y1 > $x2 - $x1 && abs($center - $track) == $pitch} {
        incr length [expr {$y2 - $y1}]
      } else {
        incr other [expr {max($x2 - $x1, $y2 - $y1)}]
      }
    }
    incr elsewhere $other
    if {$length} {
      set name [$net getName]
      set kind [expr {[plain $name] in $clocks ? "clock" : "data"}]
      lappend beside [list [plain $name] $kind [format %.3f [microns $length]]]
    }

    # wiring on the layer below that crosses under a reserved track
    set under 0
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      foreach box [wire_boxes [$net getWire] $below] {
        lassign $box x1 y1 x2 y2 via
        if {$via || $x2 - $x1 <= $y2 - $y1} {
          continue
        }
        set crossed [expr {int(floor(double($x2 - $first_track) / $track_step))
                           - int(ceil(double($x1 - $first_track) / $track_step)) + 1}]
        if {$crossed > 0} {
          incr under [expr {$x2 - $x1}]
        }
      }
    }
    if {$under} {
      set name [$net getName]
      set kind [expr {[plain $name] in $clocks ? "clock" : "data"}]
      lappend crossing [list [plain $name] $kind [format %.3f [microns $under]]]
    }
  }
  if {[llength $intrusions]} {
    fail "[llength $intrusions] block shapes on reserved $reserved_layer tracks, first [lindex $intrusions 0]"
  }
  set beside [lsort -real -decreasing -index 2 $beside]
  set crossing [lsort -real -decreasing -index 2 $crossing]
  write_lines [coupling_path beside.txt] [lmap entry $beside {join $entry " "}]
  puts "[llength $beside] block nets run on $reserved_layer beside a reserved track, longest [lindex $beside 0]"

  # The extraction check probes the nets beside a reserved track or, with none on the layer, those that cross
  # under one on the layer below.
  if {[llength $beside]} {
    set probe $beside
  } elseif {[llength $crossing]} {
    set probe $crossing
    puts "[llength $crossing] block nets cross under reserved tracks on [$below getName], longest [lindex $crossing 0]"
  } else {
    fail "no block wiring beside a reserved track on $reserved_layer or under one on [$below getName]"
  }
  write_lines [coupling_path probe.txt] [lmap entry $probe {join $entry " "}]

  set unwired [expr {[info exists env(COUPLING_UNWIRED)] && $env(COUPLING_UNWIRED)}]
  set count 0
  foreach x $tracks {
    set net [odb::dbNet_create [block] $bus_prefix$count]
    $net setSigType SIGNAL
    # The selftest's copy keeps the nets and leaves out their wires.
    if {!$unwired} {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint $x [expr {[$die yMin] + $half}]
      $encoder addPoint $x [expr {[$die yMax] - $half}]
      $encoder end
    }
    incr count
  }
  puts "$count bus nets on $reserved_layer[expr {$unwired ? ", without wires" : ""}]"
  write_lines [coupling_path wires.txt] [list "bus_nets $count" \
    "elsewhere_um [format %.3f [microns $elsewhere]]"]
  write_db $env(COUPLING_DB)
  exit
}

if {$step eq "extract"} {
  # Every coupling is kept, so none of it to a bus net is grounded before it is scaled.
  read_db $env(COUPLING_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
  write_spef $env(COUPLING_SPEF)
  exit
}

if {$step eq "timing"} {
  # one mode and one check at its corner, read as sign-off reads them
  set mode $env(COUPLING_MODE)
  set check $env(COUPLING_CHECK)
  set corner [dict get $check_corners $check]
  set spef $env(COUPLING_SPEF)
  set side [expr {$check eq "setup" ? "max" : "min"}]
  # A SPEF net that the netlist lacks, or any other complaint of the reader, stops the run. The capture
  # evaluates its body in a scope of its own and swallows errors, so the command is passed as a list and any
  # result other than success counts as a complaint.
  proc read_parasitics {spef} {
    set result [sta::with_output_to_variable messages [list read_spef $spef]]
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
      fail "reading $spef: $line"
    }
    if {$result ni {"" 1}} {
      fail "reading $spef: $result"
    }
  }
  read_db [stage_path 6_final.odb]
  read_timing_views $corner
  set clock_tree_built 1
  read_parasitics $spef
  read_mode $mode
  read_parasitics $spef

  # Every driver of a load must carry parasitics, and the clock nets must be those the SPEF was split by.
  # Outputs that drive nothing (unused flop outputs, the tree's dummy loads) have none and are left out.
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
    -> unannotated listed partial]} {
    fail "no annotation summary for $spef"
  }
  if {$partial} {
    fail "$partial drivers partly without parasitics in $spef"
  }
  set loaded {}
  foreach name [string trim $listed] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[[block] findBTerm $name] ne "NULL"} {
      set net [[[block] findBTerm $name] getNet]
    } else {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  if {[llength [string trim $listed]] != $unannotated} {
    fail "the annotation report lists [llength [string trim $listed]] of $unannotated unannotated drivers"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers of loads without parasitics in $spef, first [lindex $loaded 0]"
  }
  if {[clock_net_names] ne [read_lines [coupling_path clock_nets.txt]]} {
    fail "the $mode mode's clock nets differ from those of clock_nets.txt"
  }

  # worst slack at every endpoint, in ps
  if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    fail "the timer's time unit is [sta::unit_scale_abbrev_suffix time], not ps"
  }
  set lines [list "mode $mode" "check $check" "corner $corner" "spef [file tail $spef]" \
    [format "wns_ps %.1f" [worst_slack -$side]] [format "tns_ps %.1f" [total_negative_slack -$side]]]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "path %.1f %s %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
  set name $env(COUPLING_RESULT)
  write_lines $name $lines
  report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance} -digits 1 \
    > [file rootname $name]_paths.txt
  exit
}

if {$step eq "report"} {
  # Lines are split at spaces rather than read as lists, since pin names can hold any character.
  proc field {lines key} {
    foreach line $lines {
      set words [split $line " "]
      if {[lindex $words 0] eq $key} {
        return [join [lrange $words 1 end] " "]
      }
    }
    fail "no $key line"
  }

  # {wns tns {endpoint {slack startpoint}}} of one timing run
  proc timing_run {name} {
    set lines [read_lines [coupling_path timing/$name.txt]]
    set paths {}
    foreach line $lines {
      if {[string match "path *" $line]} {
        lassign [split $line " "] - slack endpoint startpoint
        if {![dict exists $paths $endpoint] || $slack < [lindex [dict get $paths $endpoint] 0]} {
          dict set paths $endpoint [list $slack $startpoint]
        }
      }
    }
    return [list [field $lines wns_ps] [field $lines tns_ps] $paths]
  }

  set check_lines [read_lines [coupling_path check.txt]]
  set passed [lsearch -inline -regexp $check_lines {^PASS coupling-check}]
  if {$passed eq ""} {
    fail "the extraction check did not pass"
  }
  set couplings [read_lines [coupling_path couplings.txt]]
  set wires [read_lines [coupling_path wires.txt]]
  set beside [read_lines [coupling_path beside.txt]]
  set lengths {data 0.0 clock 0.0}
  set counts {data 0 clock 0}
  foreach line $beside {
    lassign [split $line " "] name kind length
    dict set lengths $kind [expr {[dict get $lengths $kind] + $length}]
    dict incr counts $kind
  }
  set coupled_clocks {}
  foreach line $couplings {
    lassign [split $line " "] key name kind coupled
    if {$key eq "net" && $kind eq "clock"} {
      dict set coupled_clocks $name $coupled
    }
  }

  set lines {}
  lappend lines "Bus coupling over the reserved $reserved_layer tracks of $design"
  lappend lines ""
  lappend lines "The final database is extracted as it is and with a minimum-width $reserved_layer wire, a net of its"
  lappend lines "own, on every reserved track over the outline. Both extractions use the platform's rules and keep"
  lappend lines "every coupling. Coupling to the bus nets is grounded at twice its value for setup at SS. For hold at"
  lappend lines "FF it is removed from data nets and doubled on clock nets. The extraction grounds most of the overlap"
  lappend lines "where a block wire crosses under a bus wire; a net's rise over its own extraction, less its coupling,"
  lappend lines "is taken as coupling too, spread over its ground capacitance. The bus nets are not timed. Each mode's"
  lappend lines "constraints are read between two reads of the parasitics, as for the final reports."
  lappend lines ""
  lappend lines "Extraction check"
  lappend lines {*}$check_lines
  lappend lines ""
  lappend lines "Coupling"
  lappend lines [format "%-52s %s" "bus nets, one on each reserved track" [field $couplings bus_nets]]
  lappend lines [format "%-52s %s" "block nets coupled to a bus net" [field $couplings coupled_nets]]
  lappend lines [format "%-52s %s" "clock nets among them" [field $couplings coupled_clock_nets]]
  lappend lines [format "%-52s %s" "bus coupling of the block nets, fF" [field $couplings bus_coupling_ff]]
  lappend lines [format "%-52s %s on %s nets" "grounded rise taken as coupling, fF" [field $couplings grounded_rise_ff] \
    [field $couplings grounded_nets]]
  lappend lines [format "%-52s %s on %s nets" "data wiring on $reserved_layer beside a reserved track, um" \
    [format %.1f [dict get $lengths data]] [dict get $counts data]]
  lappend lines [format "%-52s %s on %s nets" "clock wiring on $reserved_layer beside a reserved track, um" \
    [format %.1f [dict get $lengths clock]] [dict get $counts clock]]
  foreach line $beside {
    lassign [split $line " "] name kind length
    if {$kind eq "clock"} {
      # The extraction check holds every run of 1 um or more to a coupling, so only short runs can lack one.
      set coupled [expr {[dict exists $coupled_clocks $name] ? "[dict get $coupled_clocks $name] fF" : "no coupling"}]
      lappend lines [format "  %-50s %8.3f um  %s" $name $length $coupled]
    }
  }
  lappend lines [format "%-52s %.1f" "other block wiring on $reserved_layer, um" [field $wires elsewhere_um]]
  lappend lines ""

  lappend lines "Timing (ps)"
  lappend lines [format "%-18s %12s %12s %12s %12s" "" "WNS block" "WNS bus" "TNS block" "TNS bus"]
  set worst {}
  set runs {}
  foreach check {setup hold} {
    foreach mode {func shift} {
      set corner [dict get $check_corners $check]
      set block [timing_run block_${mode}_$check]
      set bus [timing_run bus_${mode}_$check]
      dict set runs $check,$mode [list $block $bus]
      lappend lines [format "%-18s %12.1f %12.1f %12.1f %12.1f" "$check $mode $corner" [lindex $block 0] \
        [lindex $bus 0] [lindex $block 1] [lindex $bus 1]]
      if {![dict exists $worst $check] || [lindex $bus 0] < [dict get $worst $check]} {
        dict set worst $check [lindex $bus 0]
      }
    }
  }

  # worst ten endpoints of each run, with the other run's slack at the same endpoint
  foreach check {setup hold} {
    foreach mode {func shift} {
      set results [dict get $runs $check,$mode]
      foreach ranked_by {1 0} label {"with the bus coupling" "on the block's own extraction"} {
        lappend lines ""
        lappend lines "Worst ten $check paths of the $mode mode $label (slack, ps)"
        lappend lines [format "%10s %10s  %s" block bus "endpoint (startpoint)"]
        set paths [lindex $results $ranked_by 2]
        set other [lindex $results [expr {1 - $ranked_by}] 2]
        set ranked [lsort -real -index 1 [lmap {endpoint value} $paths {list $endpoint [lindex $value 0]}]]
        foreach entry [lrange $ranked 0 9] {
          set endpoint [lindex $entry 0]
          if {![dict exists $other $endpoint]} {
            fail "$endpoint is timed in one $check run of the $mode mode only"
          }
          set slacks [list [lindex [dict get $paths $endpoint] 0] [lindex [dict get $other $endpoint] 0]]
          if {$ranked_by == 1} {
            set slacks [lreverse $slacks]
          }
          lappend lines [format "%10.1f %10.1f  %s (%s)" {*}$slacks $endpoint [lindex [dict get $paths $endpoint] 1]]
        }
      }
    }
  }
  lappend lines ""
  set words {}
  foreach check {setup hold} {
    set slack [dict get $worst $check]
    lappend words [format "%s %s (WNS %.1f ps)" $check [expr {$slack >= 0 ? "met" : "not met"}] $slack]
  }
  lappend lines "verdict with the bus coupling: [join $words {, }]"
  write_lines [report_path coupling.txt] $lines
  exit
}

fail "unknown step $step"
