source integration/settings.tcl
source $out/parent_floorplan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_verilog $out/parent.v
link_design isp_pipe_trial

# outline and rows
lassign $die_area die_x1 die_y1 die_x2 die_y2
initialize_floorplan -die_area $die_area -site $site -core_area [list \
  [expr {$die_x1 + $core_margin}] [expr {$die_y1 + $core_margin}] \
  [expr {$die_x2 - $core_margin}] [expr {$die_y2 - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# blocks as delivered
foreach entry $blocks {
  lassign $entry name x y orient
  set inst [[block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f, outline %.3f %.3f %.3f %.3f" $name $orient $x $y \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
tapcell -distance 25 -tapcell_master [cell TAPCELL] -endcap_master [cell TAPCELL] \
  -halo_width_x 2.0 -halo_width_y 2.0

# block pin centres
proc pin_centre {inst name} {
  set box [[$inst findITerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {name x y} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the parent netlist"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# boundary registers
# Each register goes to its pin's height at the boundary distance, and detailed placement spreads the column.
set distance [dbu $boundary_distance]
set outlines {}
foreach inst [block_insts] {
  set suffix [expr {[$inst getName] eq "u_cnr" ? "" : "_[$inst getName]"}]
  lappend outlines [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set field [string trim [regsub -all {[][]} [regsub {^[sm]_axis_} $name ""] _] _]
    lassign [pin_centre $inst $name] x y
    switch -glob -- $name {
      s_axis_tready {
        place_cell color_ready_reg$suffix [expr {$x - $distance}] $y
      }
      s_axis_* {
        place_cell color_reg_$field$suffix [expr {$x - $distance}] $y
      }
      m_axis_tready {
        place_cell sharp_ready_reg$suffix [expr {$x + $distance}] $y
      }
      m_axis_* {
        place_cell sharp_reg_$field$suffix [expr {$x + $distance}] $y
      }
      rst_n {
        place_cell reset_buffer$suffix $x [expr {$y - [dbu 3.0]}]
      }
      scan_en -
      scan_in* {
        place_cell tie_$field$suffix $x [expr {$y - [dbu 2.0]}]
      }
    }
  }
}

# bus rows
# The north row stands above the highest block and the south row below the lowest, each in four rows of
# cells so that the stacks up to M7 stand about 4 um apart.
set north [tcl::mathfunc::max {*}[lmap box $outlines {$box yMax}]]
set south [tcl::mathfunc::min {*}[lmap box $outlines {$box yMin}]]
set west [tcl::mathfunc::min {*}[lmap box $outlines {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $outlines {$box xMax}]]
# The columns keep 10 um inside the outline's west and east edges. The global router weighs a detour around
# the block against the two stacks to M7, and a net a few microns from an edge can find the detour cheaper.
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set bus_rows 4
set bus_margin [dbu 10.0]
set step [expr {double($east - $west - 2 * $bus_margin) / $bus_nets}]
for {set index 0} {$index < $bus_nets} {incr index} {
  set x [expr {round($west + $bus_margin + ($index + 0.5) * $step)}]
  set row [expr {$index % $bus_rows}]
  place_cell bus_north_$index $x [expr {$north + [dbu 4.0] + 4 * $row * $row_height}]
  place_cell bus_south_$index $x [expr {$south - [dbu 8.0] - 4 * $row * $row_height}]
}

# block pins on the parent's tracks
proc track_offset {grid vertical} {
  set lines [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  return [list [expr {[lindex $lines 0] % $pitch}] $pitch]
}

set off_track {}
set pin_count 0
foreach inst [block_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    lassign [track_offset [[block] findTrackGrid $layer] $vertical] offset pitch
    set box [$iterm getBBox]
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set miss [expr {($centre - $offset + $pitch / 2) % $pitch - $pitch / 2}]
    incr pin_count
    if {$miss != 0} {
      dict lappend off_track "[$layer getName] [microns $miss]" [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set off_count 0
set text {}
dict for {key pins} $off_track {
  incr off_count [llength $pins]
  lappend text "[llength $pins] on [lindex $key 0] by [lindex $key 1] um ([lindex $pins 0] first)"
}
result [expr {$off_count ? "FAIL" : "PASS"}] "pin tracks" \
  [join [linsert $text 0 "$off_count of $pin_count block pins off the parent's tracks"] ", "]

# ports
# The stream ports face their registers, the bus ends face their rows, and the clock enters below the block's
# clock pin, on an M5 track.
lassign [pin_centre [lindex [block_insts] 0] clk] clock_x clock_y
set pin_layer [[ord::get_db_tech] findLayer M5]
lassign [track_offset [[block] findTrackGrid $pin_layer] 1] pin_offset pin_pitch
set clock_x [expr {$pin_offset + round(double($clock_x - $pin_offset) / $pin_pitch) * $pin_pitch}]
place_pin -pin_name clk -layer M5 -location [list [microns $clock_x] 0.096] -pin_size {0.024 0.192}
set_io_pin_constraint -pin_names [get_ports {color_*}] -region left:[microns $south]-[microns $north]
set_io_pin_constraint -pin_names [get_ports {sharp_*}] -region right:[microns $south]-[microns $north]
set_io_pin_constraint -pin_names [get_ports {bus_out rst_n}] -region bottom:[microns $west]-[microns $east]
place_pins -hor_layers M4 -ver_layers M5

detailed_placement
check_placement -verbose

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and M9 mesh
# The M1 rails reach M9 through the M5 and M6 straps of the kit's own grid, at twice its pitch. The rails have
# no M2 copy, since its via arrays along every row took the detailed router past 9 GB. The mesh takes the
# block's strap pitch, with the offset that puts its straps on the block's. pdngen stops its straps short of the
# block and may drop a piece that it finds too short, so each strap over a block's core is drawn again over
# the whole outline and a little beyond, where it lies on the block's supply pin and meets pdngen's pieces.
set core_x [[[block] getCoreArea] xMin]
set block_x [[lindex [block_insts] 0] getOrigin]
set first_strap [expr {[microns [lindex $block_x 0]] + $strap_core_margin + $strap_pitch / 4}]
set mesh_offset [expr {fmod($first_strap - [microns $core_x], $strap_pitch)}]
# The M5 strap pairs keep 1 um clear of the block's M5 pins, so that each pin's wire can leave the edge on its
# own track: the first offset from 0.3 um on, in M5 track steps, that leaves every pin that room.
set m5_pitch 10.8
set m5_pair [expr {0.12 + 0.072 + 0.12}]
set m5_centres {}
foreach inst [block_insts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] eq "M5"} {
      set box [$iterm getBBox]
      lappend m5_centres [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [microns $core_x]}]
    }
  }
}
set m5_offset {}
for {set candidate 0.3} {$candidate < 0.3 + $m5_pitch} {set candidate [expr {$candidate + 0.048}]} {
  set clear 1
  foreach centre $m5_centres {
    set from_start [expr {fmod($centre - $candidate + 100 * $m5_pitch, $m5_pitch)}]
    if {$from_start < $m5_pair + 1.0 || $from_start > $m5_pitch - 1.0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set m5_offset [format %.3f $candidate]
    break
  }
}
if {$m5_offset eq ""} {
  error "no M5 strap offset leaves 1 um beside each of the [llength $m5_centres] M5 pins"
}
puts "M5 strap offset $m5_offset um from the core, clear of [llength $m5_centres] M5 pins"
define_pdn_grid -name parent -voltage_domains CORE
add_pdn_stripe -grid parent -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid parent -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid parent -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid parent -layer M9 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid parent -layers {M1 M5}
add_pdn_connect -grid parent -layers {M5 M6}
add_pdn_connect -grid parent -layers {M6 M9}
pdngen -skip_trim

set m9 [[ord::get_db_tech] findLayer M9]
set reach [dbu 3.0]
set margin [dbu $strap_core_margin]
set half [expr {[dbu $strap_width] / 2}]
set straps 0
set joined 0
foreach inst [block_insts] {
  set outline [$inst getBBox]
  foreach name {VDD VSS} shift {0.25 0.75} {
    set net [[block] findNet $name]
    set swire [lindex [$net getSWires] 0]
    for {set centre [expr {[$outline xMin] + $margin + [dbu [expr {$shift * $strap_pitch}]]}]} \
        {$centre + $half <= [$outline xMax] - $margin} {incr centre [dbu $strap_pitch]} {
      set y1 [expr {[$outline yMin] - $reach}]
      set y2 [expr {[$outline yMax] + $reach}]
      odb::dbSBox_create $swire $m9 [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2 STRIPE
      incr straps
      set ends 0
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMin] == $centre - $half \
            && ([$box yMax] >= $y1 && [$box yMax] < [$outline yMin] || [$box yMin] <= $y2 && [$box yMin] > [$outline yMax])} {
          incr ends
        }
      }
      if {$ends == 2} {
        incr joined
      }
    }
  }
}
puts "mesh offset [format %.3f $mesh_offset] um from the core, $straps straps drawn over the blocks, $joined of them met by the mesh on both sides"

save_stage 1_floorplan.odb
