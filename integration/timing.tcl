source integration/settings.tcl

# The routed layout is timed with its extracted parasitics. A tree stage (INTEGRATION_TIMING_STAGE, 2_cts.odb
# or 2_cts_control.odb) is timed with placement estimates, and its items carry INTEGRATION_LABEL.
set corner $::env(INTEGRATION_CORNER)
set layout [expr {[info exists ::env(INTEGRATION_TIMING_STAGE)] ? $::env(INTEGRATION_TIMING_STAGE) : "3_route.odb"}]
set label [expr {[info exists ::env(INTEGRATION_LABEL)] ? $::env(INTEGRATION_LABEL) : "e."}]
set tag [expr {$layout eq "3_route.odb" ? "" : "_[file rootname $layout]"}]
read_db [stage $layout]
read_views $corner
set budgets [parent_constraints]
set_propagated_clock [all_clocks]
if {$layout eq "3_route.odb"} {
  read_spef [stage 3_route.spef]
} else {
  layer_rc
  estimate_parasitics -placement
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# latest arrival of an edge at a pin, over every path that reaches it
proc pin_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no $edge arrival at [get_full_name $pin]"
  }
  return $latest
}

# boundary paths
# Into the block: from the parent registers to the block's input pins, which carry the timing model's setup and
# hold arcs. Out of the block: from its clock pin through its output pins to the parent registers.
set block [lindex [block_insts] 0]
set inputs {}
set outputs {}
foreach iterm [$block getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match {[sm]_axis_*} $name]} {
    continue
  }
  set pin [get_pins [$block getName]/$name]
  if {[$iterm isInputSignal]} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}

# The block's timing model has no arc on a pin that it drives constant.
set channel [open [lindex [liberty_files $corner] end]]
set liberty [read $channel]
close $channel

proc has_arcs {name} {
  set quoted [string map {[ {\[} ] {\]}} $name]
  return [expr {![regexp [format {pin\("%s"\)\s*\x7b[^\x7b\x7d]*\x7d} $quoted] $::liberty]}]
}

# Each path is read as soon as it is found, since the next search frees it: {direction, block pin, endpoint,
# slack, data arrival, startpoint, setup or hold time}.
proc paths {direction side} {
  set found {}
  if {$direction eq "in"} {
    set ends [find_timing_paths -to $::inputs -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -through $::outputs -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set path [$end path]
    set pin ""
    foreach candidate [$path pins] {
      if {[lsearch -exact [concat $::inputs $::outputs] $candidate] >= 0} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "no block pin on the path to [get_full_name [$path pin]]"
    }
    set edge [expr {[$path edge] eq "v" ? "fall" : "rise"}]
    lappend found [list $direction [get_full_name $pin] [get_full_name [$path pin]] [ps [$end slack]] \
      [ps [$end data_arrival_time]] [get_full_name [[$path start_path] pin]] [ps [$end margin]] $edge]
  }
  return $found
}

proc boundary {side} {
  set found [concat [paths in $side] [paths out $side]]
  set reached [lsort -unique [lmap entry $found {lindex $entry 1}]]
  foreach pin [concat $::inputs $::outputs] {
    set name [get_full_name $pin]
    if {[lsearch -exact $reached $name] < 0 && [has_arcs [lindex [split $name /] end]]} {
      error "no boundary path at $name"
    }
  }
  return $found
}

# setup and hold
set boundary_max {}
foreach {side check} {max setup min hold} {
  set entries [boundary $side]
  if {$side eq "max"} {
    set boundary_max $entries
  }
  set worst [lindex [lsort -real -index 3 $entries] 0]
  lassign $worst direction pin endpoint slack
  figure ${check}_wns_ps_$corner$tag [format %.1f $slack]
  result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$label $check at $corner" \
    [format "worst boundary slack %.1f ps over %d paths, at %s through %s" $slack [llength $entries] $endpoint $pin]
  set report [stage timing_${check}_$corner$tag.txt]
  report_checks -path_delay $side -to $inputs -group_path_count 3 -format full_clock_expanded > $report
  report_checks -path_delay $side -through $outputs -group_path_count 3 -format full_clock_expanded >> $report
}

# parent share of the port budgets
# The block's SDC gives each port's delay outside the block, counted from its reference register. The parent's
# share is counted from its own register's clock edge: launch clock to the block's input pin, or the block's
# output pin to the capturing register's data pin with its setup time.
set over {}
set worst_share ""
foreach entry $boundary_max {
  lassign $entry direction pin endpoint slack arrival start setup edge
  set port [lindex [split $pin /] end]
  if {$direction eq "in"} {
    set launch [get_pins -quiet [file dirname $start]/CLK]
    if {![llength $launch]} {
      error "no clock pin on the launching register of $pin ($start)"
    }
    set share [expr {$arrival - [ps [pin_arrival $launch rise]]}]
    set limits [dict get $budgets input]
  } else {
    set share [expr {$arrival - [ps [pin_arrival [get_pins $pin] $edge]] + $setup}]
    set limits [dict get $budgets output]
  }
  if {![dict exists $limits $port]} {
    error "no budget for $port in $block_sdc"
  }
  set limit [dict get $limits $port]
  set margin [expr {$limit - $share}]
  if {$worst_share eq "" || $margin < [lindex $worst_share 0]} {
    set worst_share [list $margin $port $share $limit]
  }
  if {$margin < 0} {
    lappend over [format "%s %.1f of %.0f ps" $port $share $limit]
  }
}
lassign $worst_share margin port share limit
figure budget_margin_ps_$corner$tag [format %.1f $margin]
result [expr {[llength $over] ? "FAIL" : "PASS"}] "$label port budgets at $corner" \
  [format "least margin %.1f ps at %s (%.1f ps of %.0f)%s" $margin $port $share $limit \
    [expr {[llength $over] ? ", over: [join [lrange $over 0 3] {, }]" : ""}]]

# clock arrival at the block against its neighbours
# The block's clock-tree path arcs give its insertion to the reference register. The neighbours should see the
# edge when that register does.
foreach kind {min max} {
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^\x7d]*?cell_rise\(scalar\)\s*\x7b\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $liberty -> insertion_$kind]} {
    error "no ${kind}_clock_tree_path rise arc in the block's $corner view"
  }
}
set block_clock [ps [pin_arrival [get_pins [$block getName]/clk] rise]]
set neighbours {}
foreach inst [[block] getInsts] {
  if {[regexp {^(color|sharp)_} [$inst getName]]} {
    lappend neighbours [ps [pin_arrival [get_pins [$inst getName]/CLK] rise]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]
set reference [expr {$block_clock + ($insertion_min + $insertion_max) / 2}]
figure clock_latency_$corner$tag [format "block pin %.1f ps, insertion %.1f to %.1f ps, reference register %.1f ps, neighbours %.1f to %.1f ps (mean %.1f, %+.1f ps from the reference)" \
  $block_clock $insertion_min $insertion_max $reference [tcl::mathfunc::min {*}$neighbours] \
  [tcl::mathfunc::max {*}$neighbours] $mean [expr {$mean - $reference}]]
