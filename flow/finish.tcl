source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

read_db [stage_path $env(FINISH_FROM)]

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires on M1. The placer
# wants fillers of each threshold voltage's implant.
set fillers {}
foreach vt $vt_list {
  foreach base $fill_masters {
    lappend fillers [cell_name $base $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# taps on every row
# Every row of the core must hold a tap, the short rows beside the SRAMs included.
set taps {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows hold no tap"
}

# final views, written before any extraction
proc masters_matching {pattern} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

save_stage 6_final.odb
write_def [stage_path 6_final.def]
set physical [concat [masters_matching FILLER*] [masters_matching TAPCELL*] [masters_matching DECAP*]]
write_verilog -remove_cells $physical [stage_path 6_final.v]

# routed layout
set height [microns [[[block] getDieArea] dy]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  [stage_path 6_final.png]

# parasitics for the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_path 6_final.spef]
