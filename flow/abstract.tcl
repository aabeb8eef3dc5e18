source flow/settings.tcl
source flow/lib.tcl

read_db [stage_path 6_final.odb]
set tech [ord::get_db_tech]
set die [[block] getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set width [$die dx]
set height [$die dy]
set unit [[block] getDbUnitsPerMicron]
set digits [string length [expr {$unit - 1}]]
set views $env(FLOW_OUT)/views
file mkdir $views

proc um {value} {
  return [format %.${::digits}f [expr {double($value) / $::unit}]]
}

proc rect_text {rect} {
  return [join [lmap value $rect {um $value}] " "]
}

proc layer_spacing {name} {
  return [[$::tech findLayer $name] getSpacing]
}

# region less holes, as rectangles
# Strips are cut at every hole edge across the preferred direction and merged where neighbours match, so a
# vertical layer gives full-height columns and a horizontal one full-width bands.
proc cover {area holes vertical} {
  if {!$vertical} {
    set area [swap $area]
    set holes [lmap hole $holes {swap $hole}]
  }
  lassign $area ax1 ay1 ax2 ay2
  set clipped {}
  set edges [list $ax1 $ax2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    set x1 [expr {max($x1, $ax1)}]
    set y1 [expr {max($y1, $ay1)}]
    set x2 [expr {min($x2, $ax2)}]
    set y2 [expr {min($y2, $ay2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend edges $x1 $x2
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [lsort -integer -unique $edges]
  set next 0
  set active {}
  set strips {}
  foreach lo [lrange $edges 0 end-1] hi [lrange $edges 1 end] {
    while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $lo} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set active [lmap hole $active {expr {[lindex $hole 2] >= $hi ? $hole : [continue]}}]
    set spans [lsort -integer -index 0 [lmap hole $active {list [lindex $hole 1] [lindex $hole 3]}]]
    set free {}
    set y $ay1
    foreach span $spans {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $ay2} {
      lappend free [list $y $ay2]
    }
    if {[llength $strips] && [lindex $strips end 1] == $lo && [lindex $strips end 2] eq $free} {
      lset strips end 1 $hi
    } else {
      lappend strips [list $lo $hi $free]
    }
  }
  set rects {}
  foreach strip $strips {
    lassign $strip lo hi free
    foreach span $free {
      set rect [list $lo [lindex $span 0] $hi [lindex $span 1]]
      lappend rects [expr {$vertical ? $rect : [swap $rect]}]
    }
  }
  return $rects
}

proc swap {rect} {
  lassign $rect x1 y1 x2 y2
  return [list $y1 $x1 $y2 $x2]
}

proc bloat {rect amount} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

# the pin widened by one spacing and run out to its nearest edge
proc approach {rect spacing} {
  lassign $rect x1 y1 x2 y2
  lassign $::die_box dx1 dy1 dx2 dy2
  set distances [list west [expr {$x1 - $dx1}] south [expr {$y1 - $dy1}] east [expr {$dx2 - $x2}] \
    north [expr {$dy2 - $y2}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  lassign [bloat $rect $spacing] x1 y1 x2 y2
  switch $side {
    west {set x1 $dx1}
    south {set y1 $dy1}
    east {set x2 $dx2}
    north {set y2 $dy2}
  }
  return [list [expr {max($x1, $dx1)}] [expr {max($y1, $dy1)}] [expr {min($x2, $dx2)}] [expr {min($y2, $dy2)}]]
}

# clock ports
set source [open constraints/${design}_func.sdc]
set clock_ports {}
foreach {match port} [regexp -all -inline {create_clock[^\n]*get_ports\s+\{?([^\]\}\s]+)} [read $source]] {
  lappend clock_ports $port
}
close $source

# signal pins
set pins {}
set keepouts {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    error "pin [$bterm getName] has no shape"
  }
  set shapes [lsort -unique $shapes]
  foreach shape $shapes {
    lassign $shape layer rect
    dict lappend keepouts $layer [approach $rect [layer_spacing $layer]]
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  set use [expr {[$bterm getName] in $clock_ports ? "CLOCK" : "SIGNAL"}]
  lappend pins [list [$bterm getName] $direction $use $shapes]
}
set pins [lsort -dictionary -index 0 $pins]

# supply straps
# A strap is drawn as several boxes where its ends were lengthened over the end stacks, so the boxes of one
# column are merged and must make one rectangle.
set strap_layer M9
set straps {}
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set merged {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box x1 y1 x2 y2
    set found 0
    for {set index 0} {$index < [llength $merged]} {incr index} {
      lassign [lindex $merged $index] mx1 my1 mx2 my2
      if {$x1 < $mx2 && $x2 > $mx1} {
        if {$x1 != $mx1 || $x2 != $mx2 || $y1 > $my2} {
          error "$name $strap_layer strap at x [um $mx1] is not one rectangle"
        }
        lset merged $index [list $mx1 [expr {min($y1, $my1)}] $mx2 [expr {max($y2, $my2)}]]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend merged $box
    }
  }
  if {![llength $merged]} {
    error "$name has no $strap_layer strap"
  }
  foreach rect [lsort -integer -index 0 $merged] {
    lappend straps [list $name $rect]
  }
  dict set supply_use $name [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
}
# Each strap's column, one spacing wider than the strap on each side, stays open from the outline's south edge
# to its north edge, so that a parent strap laid on the pin can run on over the strap's ends and out of the
# outline. The block has no other shape on the strap layer (checked by make check-abstract).
set strap_spacing [layer_spacing $strap_layer]
foreach strap $straps {
  lassign [bloat [lindex $strap 1] $strap_spacing] x1 y1 x2 y2
  dict lappend keepouts $strap_layer [list $x1 [lindex $die_box 1] $x2 [lindex $die_box 3]]
}

# reserved tracks
# The channel is the track's obstruction in the database widened by one spacing on each side.
set reserved_spacing [layer_spacing $reserved_layer]
set reserved_tracks {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reserved_tracks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend keepouts $reserved_layer \
      [list [expr {[$box xMin] - $reserved_spacing}] [$box yMin] [expr {[$box xMax] + $reserved_spacing}] [$box yMax]]
  }
}
set reserved_tracks [lsort -integer -index 0 $reserved_tracks]

# rectangles cut across the preferred direction into slices no wider than the width
proc slices {rects width vertical} {
  set found {}
  foreach rect $rects {
    lassign [expr {$vertical ? $rect : [swap $rect]}] x1 y1 x2 y2
    for {set x $x1} {$x < $x2} {incr x $width} {
      set slice [list $x $y1 [expr {min($x + $width, $x2)}] $y2]
      lappend found [expr {$vertical ? $slice : [swap $slice]}]
    }
  }
  return $found
}

# obstructions
# Every routing layer up to the straps is covered less the keepouts, and every cut layer between them is
# covered whole, so that a parent can't drop a via anywhere over the block. The routing obstructions carry the
# layer's minimum width as their design rule width. The block's shapes next to the pins and the reserved
# channels are minimum-width wires, and without it the router takes the merged obstruction as wide metal and
# finds no access to the edge pins. The reserved layer is drawn in abutting slices of the minimum width, since
# OpenROAD's CUGR global router spaces each obstruction rectangle by its own width and, from a wider one, would
# close the channels on both sides.
set top_level [[$tech findLayer $strap_layer] getRoutingLevel]
set obstructions {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level} {
    set holes [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set rects [cover $die_box $holes $vertical]
    if {$name eq $reserved_layer} {
      set rects [slices $rects [$layer getWidth] $vertical]
    }
    lappend obstructions [list $name [$layer getWidth] $rects]
    set below $name
  } elseif {[$layer getType] eq "CUT" && [info exists below] && $below ne $strap_layer} {
    lappend obstructions [list $name 0 [list $die_box]]
  }
}

# placement grid
# A parent's tracks follow the platform's make_tracks and its sites start on the global origin. For each
# orientation the block's grids are folded onto the parent's and the origins that keep every grid aligned are
# listed as a first value and a step.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

set parent_grids {}
set source [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
        $line -> name x_offset x_pitch y_offset y_pitch]} {
    dict lappend parent_grids "$name x" [list [dbu $x_offset] [dbu $x_pitch]]
    dict lappend parent_grids "$name y" [list [dbu $y_offset] [dbu $y_pitch]]
  }
}
close $source

# residues of a set of positions over a common period
proc residues {positions period} {
  return [lsort -integer -unique [lmap position $positions {expr {$position % $period}}]]
}

# origins modulo the period that put every block position on a parent position
proc fits {block_residues parent_residues period} {
  set parent [dict create]
  foreach residue $parent_residues {
    dict set parent $residue 1
  }
  set found {}
  for {set shift 0} {$shift < $period} {incr shift} {
    set ok 1
    foreach residue $block_residues {
      if {![dict exists $parent [expr {($residue + $shift) % $period}]]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend found $shift
    }
  }
  return $found
}

set conditions {}
foreach grid [[block] getTrackGrids] {
  set layer [$grid getTechLayer]
  set name [$layer getName]
  if {[$layer getRoutingLevel] > $top_level} {
    continue
  }
  set preferred [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
  foreach axis {x y} positions [list [$grid getGridX] [$grid getGridY]] {
    set period 1
    foreach pattern [dict get $parent_grids "$name $axis"] {
      set period [lcm $period [lindex $pattern 1]]
    }
    set parent {}
    foreach pattern [dict get $parent_grids "$name $axis"] {
      lassign $pattern offset pitch
      for {set position $offset} {$position < $offset + $period} {incr position $pitch} {
        lappend parent [expr {$position % $period}]
      }
    }
    set kind [expr {$axis eq $preferred ? "tracks" : "other"}]
    lappend conditions [list $kind "$name $axis" $axis $period $positions [residues $parent $period]]
  }
}
set row [lindex [[block] getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set site_x {}
set site_y {}
foreach row [[block] getRows] {
  lappend site_x [lindex [$row getOrigin] 0]
  lappend site_y [lindex [$row getOrigin] 1]
}
lappend conditions [list sites "site x" x $site_width $site_x {0}]
lappend conditions [list sites "row y" y $row_height $site_y {0}]

proc flipped {orientation axis} {
  return [expr {($axis eq "x" && $orientation in {MY R180}) || ($axis eq "y" && $orientation in {MX R180})}]
}

proc solve {orientation axis kinds} {
  set extent [expr {$axis eq "x" ? $::width : $::height}]
  set period 1
  set allowed {}
  set names {}
  foreach condition $::conditions {
    lassign $condition kind name condition_axis modulus positions parent
    if {$condition_axis ne $axis || $kind ni $kinds} {
      continue
    }
    if {[flipped $orientation $axis]} {
      set positions [lmap position $positions {expr {$extent - $position}}]
    }
    set shifts [fits [residues $positions $modulus] $parent $modulus]
    lappend allowed [list $name $modulus $shifts]
    set period [lcm $period $modulus]
  }
  set found {}
  for {set shift 0} {$shift < $period} {incr shift} {
    set ok 1
    foreach entry $allowed {
      lassign $entry name modulus shifts
      if {[expr {$shift % $modulus}] ni $shifts} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend found $shift
    }
  }
  if {![llength $found]} {
    set blocking [lmap entry $allowed {expr {[llength [lindex $entry 2]] ? [continue] : [lindex $entry 0]}}]
    if {![llength $blocking]} {
      for {set first 0} {$first < [llength $allowed] && ![llength $blocking]} {incr first} {
        for {set second 0} {$second < $first} {incr second} {
          lassign [lindex $allowed $first] name_a modulus_a shifts_a
          lassign [lindex $allowed $second] name_b modulus_b shifts_b
          set pair_period [lcm $modulus_a $modulus_b]
          set meet 0
          for {set shift 0} {$shift < $pair_period && !$meet} {incr shift} {
            set meet [expr {($shift % $modulus_a) in $shifts_a && ($shift % $modulus_b) in $shifts_b}]
          }
          if {!$meet} {
            set blocking [list $name_b $name_a]
            break
          }
        }
      }
    }
    return [list none [join $blocking " against "]]
  }
  set step $period
  if {[llength $found] > 1} {
    set step [expr {[lindex $found 1] - [lindex $found 0]}]
  }
  return [list [lindex $found 0] $step]
}

set grid_lines {}
set legal {}
lappend grid_lines "orientation axis grids first_origin_um step_um"
foreach orientation {R0 MX MY R180} {
  set orientation_legal 1
  foreach axis {x y} {
    foreach {label kinds} {tracks {tracks} all_tracks {tracks other} placement {tracks other sites}} {
      lassign [solve $orientation $axis $kinds] first step
      if {$first eq "none"} {
        lappend grid_lines "$orientation $axis $label none ($step)"
        set orientation_legal 0
      } else {
        lappend grid_lines "$orientation $axis $label [um $first] [um $step]"
      }
    }
  }
  dict set legal $orientation $orientation_legal
}

# reserved track phase
# The parent's index of each reserved track, modulo the reservation interval, at the first legal R0 origin.
set m7_pitch [lindex [dict get $parent_grids "$reserved_layer x"] 0 1]
set m7_offset [lindex [dict get $parent_grids "$reserved_layer x"] 0 0]
lassign [solve R0 x {tracks other sites}] origin_x step_x
if {$origin_x ne "none"} {
  set phases [lsort -integer -unique [lmap track $reserved_tracks {
    expr {(($origin_x + ([lindex $track 0] + [lindex $track 2]) / 2 - $m7_offset) / $m7_pitch) % $reserved_every}
  }]]
  set kept [expr {$step_x % ($reserved_every * $m7_pitch) == 0 ? "kept" : "not kept"}]
  lappend grid_lines "reserved $reserved_layer tracks [llength $reserved_tracks] parent_index_mod_$reserved_every\
[join $phases ,] at x [um $origin_x], $kept by the x step"
}

# strap order
set order_r0 ""
foreach orientation {R0 MX MY R180} {
  set placed {}
  foreach strap $straps {
    lassign $strap name rect
    lassign $rect x1 y1 x2 y2
    if {[flipped $orientation x]} {
      set x1 [expr {$width - [lindex $rect 2]}]
    }
    lappend placed [list $x1 $name]
  }
  set order [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
  if {$orientation eq "R0"} {
    set order_r0 $order
  }
  set same [expr {$order eq $order_r0 ? "kept" : "changed"}]
  lappend grid_lines "straps $orientation west_to_east [lindex $order 0] [lindex $order 1] .. [lindex $order end]\
order $same"
}

# pins against the block's own tracks
set pin_offsets {}
foreach pin $pins {
  foreach shape [lindex $pin 3] {
    lassign $shape name rect
    lassign $rect x1 y1 x2 y2
    set layer [$tech findLayer $name]
    set grid [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set center [expr {($x1 + $x2) / 2}]
      set tracks [$grid getGridX]
    } else {
      set center [expr {($y1 + $y2) / 2}]
      set tracks [$grid getGridY]
    }
    set nearest [lindex [lsort -integer [lmap track $tracks {expr {abs($track - $center)}}]] 0]
    dict lappend pin_offsets "$name [um $nearest]" [lindex $pin 0]
  }
}
dict for {key names} $pin_offsets {
  lassign $key name offset
  lappend grid_lines "pins $name off_track_um $offset count [llength $names] first [lindex $names 0]"
}

set symmetry {}
if {[dict get $legal MX]} {
  lappend symmetry X
}
if {[dict get $legal MY]} {
  lappend symmetry Y
}
lappend grid_lines "legal orientations [join [dict keys [dict filter $legal value 1]] { }]"

set channel [open $views/abstract_grid.txt w]
foreach line $grid_lines {
  puts $channel $line
  puts $line
}
close $channel

# abstract
set lines {}
lappend lines "# generated by make views (flow/abstract.tcl) from the final layout"
lappend lines "VERSION 5.8 ;"
lappend lines "BUSBITCHARS \"\[\]\" ;"
lappend lines "DIVIDERCHAR \"/\" ;"
lappend lines ""
lappend lines "MACRO $design"
lappend lines "  CLASS BLOCK ;"
lappend lines "  FOREIGN $design 0 0 ;"
lappend lines "  ORIGIN 0 0 ;"
lappend lines "  SIZE [um $width] BY [um $height] ;"
# A macro without a SYMMETRY statement is placed in R0 only.
if {[llength $symmetry]} {
  lappend lines "  SYMMETRY [join $symmetry { }] ;"
}

proc port_lines {shapes} {
  set lines [list "    PORT"]
  set current ""
  foreach shape $shapes {
    lassign $shape layer rect
    if {$layer ne $current} {
      lappend lines "      LAYER $layer ;"
      set current $layer
    }
    lappend lines "        RECT [rect_text $rect] ;"
  }
  lappend lines "    END"
  return $lines
}

foreach pin $pins {
  lassign $pin name direction use shapes
  lappend lines "  PIN $name"
  lappend lines "    DIRECTION $direction ;"
  lappend lines "    USE $use ;"
  lappend lines {*}[port_lines $shapes]
  lappend lines "  END $name"
}

foreach name {VDD VSS} {
  set shapes [lmap strap $straps {expr {[lindex $strap 0] eq $name ? [list $strap_layer [lindex $strap 1]] : [continue]}}]
  lappend lines "  PIN $name"
  lappend lines "    DIRECTION INOUT ;"
  lappend lines "    USE [dict get $supply_use $name] ;"
  lappend lines {*}[port_lines $shapes]
  lappend lines "  END $name"
}

lappend lines "  OBS"
foreach entry $obstructions {
  lassign $entry name rule_width rects
  if {$rule_width} {
    lappend lines "    LAYER $name DESIGNRULEWIDTH [um $rule_width] ;"
  } else {
    lappend lines "    LAYER $name ;"
  }
  foreach rect $rects {
    lappend lines "      RECT [rect_text $rect] ;"
  }
}
lappend lines "  END"
lappend lines "END $design"
lappend lines ""
lappend lines "END LIBRARY"

set path $views/$design.lef
set channel [open $path.partial w]
fconfigure $channel -translation lf
puts $channel [join $lines \n]
close $channel
file rename -force $path.partial $path
puts "abstract [llength $pins] signal pins, [llength $straps] straps, [llength $reserved_tracks] reserved tracks,\
[file size $path] bytes"
