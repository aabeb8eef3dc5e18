source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl
source flow/view_reference.tcl

# One corner a session: with several corners loaded, write_timing_model gives every corner's view the slow
# clock-to-output. The shift mode has a session of its own, so that no functional constraint is left behind.
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set views $env(FLOW_OUT)/views
file mkdir $views

read_db [stage_path 6_final.odb]
read_timing_views $corner

# reference register
# The constraints pick the register nearest the mean clock arrival, which a rebuild can move to another register
# by a picosecond's change. The views count from the named register instead.
if {[llength [get_cells -quiet $reference_register]] != 1} {
  error "reference register '$reference_register' of flow/view_reference.tcl is not in the final layout\
    (make reference-register ranks the candidates)"
}
if {[string match spare_* $reference_register]} {
  error "reference register '$reference_register' is a spare cell"
}
set reference_pin [get_pins -quiet $reference_register/CLK]
if {[llength $reference_pin] != 1 || [lsearch -exact [all_registers -clock_pins] $reference_pin] < 0} {
  error "reference register '$reference_register' has no register clock pin CLK"
}

# constraints of a mode with the reference register in place of at_mean_arrival
# at_mean_arrival also propagates the clocks once the tree is built, so the copy propagates them itself.
proc view_constraints {mode path {drop ""}} {
  set source [open constraints/${::design}_$mode.sdc]
  set text [read $source]
  close $source
  set pick {set outside [at_mean_arrival clk]}
  set found 0
  set copy [open $path w]
  foreach line [split [string trimright $text \n] \n] {
    if {[string trim $line] eq $pick} {
      set line "set_propagated_clock \[all_clocks\]\nset outside \[list -clock clk -reference_pin\
        \[get_pins {$::reference_register/CLK}\]\]"
      incr found
    }
    if {$drop eq "" || ![string match $drop $line]} {
      puts $copy $line
    }
  }
  close $copy
  if {$found != 1} {
    error "constraints/${::design}_$mode.sdc: expected the line '$pick' once, found it $found times"
  }
}

# The model is written without the inputs' driving cell, which write_timing_model would add to every arc.
view_constraints $mode $views/model_${mode}_$corner.sdc set_driving_cell*

# constraints and parasitics in sign-off order
set clock_tree_built 1
read_spef [stage_path 6_final.spef]
read_sdc $views/model_${mode}_$corner.sdc
read_spef [stage_path 6_final.spef]
if {![[lindex [get_clocks clk] 0] is_propagated]} {
  error "clk is not propagated in $views/model_${mode}_$corner.sdc"
}

# The shift session writes only the model that the functional one takes the scan_en arcs from. Its timing is
# brought up to date first, as in the functional session, because write_timing_model on a fresh session gave
# clock-to-output arcs up to 28 ps short at SS.
if {$mode eq "shift"} {
  worst_slack -max
  write_timing_model -library_name ${design}_$corner $views/model_shift_$corner.lib.partial
  file rename -force $views/model_shift_$corner.lib.partial $views/model_shift_$corner.lib
  exit
}
set reference [lindex [$reference_pin vertices] 0]
set reference_name [get_full_name $reference_pin]

# early and late insertion at the reference register
worst_slack -max
set insertion {}
foreach edge {rise fall} {
  foreach side {min max} {
    set found {}
    dict for {key time} [::clock_arrival::edges $reference $edge $side] {
      lassign $key clock - source_edge
      if {$clock eq "clk" && $source_edge eq $edge} {
        lappend found $time
      }
    }
    if {[llength $found] != 1} {
      error "$reference_name: expected one $side arrival of the $edge edge of clk, found [llength $found]"
    }
    dict set insertion $side $edge [format %.5f [expr {[lindex $found 0] * 1e12}]]
  }
}
puts "reference register $reference_name"
dict for {side edges} $insertion {
  puts "insertion $side rise [dict get $edges rise] fall [dict get $edges fall] ps"
}

set lib_path $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_path.partial

proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces in the group at character $start"
}

proc one_match {pattern text what} {
  set count [regexp -all $pattern $text]
  if {$count != 1} {
    error "expected one $what, found $count"
  }
  return [regexp -indices -inline $pattern $text]
}

proc read_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

proc pin_span {text name} {
  set pattern [string map [list NAME $name] {pin\("NAME"\)\s*\{}]
  set start [lindex [one_match $pattern $text "pin(\"$name\") group"] 0 0]
  return [list $start [group_end $text $start]]
}

set text [read_text $lib_path.partial]

# scan_en arcs of the shift mode
# The functional mode holds scan_en, so its model has no arc there. The shift model must equal it everywhere
# else, within the rebuilt check's 1% or 0.5 ps, and gives the arcs, so that one set serves both modes.
set shift_text [read_text $views/model_shift_$corner.lib]
lassign [pin_span $text scan_en] func_first func_last
lassign [pin_span $shift_text scan_en] shift_first shift_last
if {[regexp {\ytiming\(\)} [string range $text $func_first $func_last]]} {
  error "the functional model has arcs on scan_en"
}
set shift_pin [string range $shift_text $shift_first $shift_last]
set arcs {}
foreach start [regexp -all -indices -inline {timing\(\)\s*\{} $shift_pin] {
  set first [lindex $start 0]
  lappend arcs [string range $shift_pin $first [group_end $shift_pin $first]]
}
set kinds [lsort [lmap arc $arcs {lindex [regexp -inline {timing_type\s*:\s*(\w+)\s*;} $arc] 1}]]
if {$kinds ne {hold_rising setup_rising} || [llength [lsearch -all -regexp $arcs {related_pin\s*:\s*"clk"}]] != 2} {
  error "expected a setup and a hold arc from clk on scan_en in the shift model, found [join $kinds {, }]"
}
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set func_rest [string replace $text $func_first $func_last]
set shift_rest [string replace $shift_text $shift_first $shift_last]
if {[regsub -all $number $func_rest 0] ne [regsub -all $number $shift_rest 0]} {
  error "the shift model differs from the functional one in more than scan_en"
}
foreach old [regexp -all -inline $number $func_rest] new [regexp -all -inline $number $shift_rest] {
  if {abs([scan $new %g] - [scan $old %g]) > max(0.01 * abs([scan $old %g]), 0.5)} {
    error "the shift model differs from the functional one in more than scan_en ($new against $old)"
  }
}
set text [string replace $text $func_last $func_last "  [join $arcs "\n      "]\n    \}"]
puts "scan_en: [join $kinds { and }] arcs of the shift mode"

# clock-tree path arcs at the reference register
# write_timing_model gives the earliest and the latest of all sinks, SRAMs included, but the parent is to
# balance the clk pin with the insertion of the registers the port budgets count from.
if {[regexp -all {clock_tree_path} $text] != 2} {
  error "expected two clock-tree path arcs in the model, found [regexp -all {clock_tree_path} $text]"
}
set pin_start [lindex [one_match {pin\("clk"\)\s*\{} $text {pin("clk") group}] 0 0]
set pin_end [group_end $text $pin_start]
set edits {}
foreach side {min max} {
  set arcs {}
  foreach start [regexp -all -indices -inline {timing\(\)\s*\{} [string range $text $pin_start $pin_end]] {
    set first [expr {$pin_start + [lindex $start 0]}]
    set last [group_end $text $first]
    if {[regexp "\\ytiming_type\\s*:\\s*${side}_clock_tree_path\\s*;" [string range $text $first $last]]} {
      lappend arcs [list $first $last]
    }
  }
  if {[llength $arcs] != 1} {
    error "expected one ${side}_clock_tree_path arc on clk, found [llength $arcs]"
  }
  lassign [lindex $arcs 0] first last
  set arc [string range $text $first $last]
  foreach {table edge} {cell_rise rise cell_fall fall} {
    set match [one_match "\\y$table\\(scalar\\)\\s*\\{\\s*values\\(\"(\[^\"\]*)\"\\)\\s*;\\s*\\}" $arc \
      "$table table in the ${side}_clock_tree_path arc"]
    lassign [lindex $match 1] value_first value_last
    set old [string range $arc $value_first $value_last]
    if {![string is double -strict $old]} {
      error "${side}_clock_tree_path $table value '$old' is not a number"
    }
    set new [dict get $insertion $side $edge]
    puts "${side}_clock_tree_path $table $old -> $new"
    lappend edits [list [expr {$first + $value_first}] [expr {$first + $value_last}] $new]
  }
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set text [string replace $text {*}$edit]
}

set copy [open $lib_path.partial w]
puts $copy "/* generated by make views (flow/views.tcl) from the final layout, with the shift mode's arcs on scan_en */"
puts -nonewline $copy $text
close $copy
file rename -force $lib_path.partial $lib_path

# hand-off constraints
proc write_mode_sdc {path} {
  write_sdc -no_timestamp $path.partial
  set source [open $path.partial]
  set text [read $source]
  close $source
  set copy [open $path w]
  puts $copy "# generated by make views (flow/views.tcl) from the final layout"
  puts -nonewline $copy $text
  close $copy
  file delete $path.partial
}

if {$corner eq "SS"} {
  view_constraints func $views/view_func.sdc
  read_sdc $views/view_func.sdc
  write_mode_sdc $views/${design}_func.sdc

  # The functional mode's case analysis on scan_en outlasts the read of the shift mode, which times scan_en
  # as an input, so it is taken off before the shift SDC is written.
  view_constraints shift $views/view_shift.sdc
  read_sdc $views/view_shift.sdc
  unset_case_analysis [get_ports scan_en]
  write_mode_sdc $views/${design}_shift.sdc
}
