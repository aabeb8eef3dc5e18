source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl

# clock spread report
# Where the registers' clock latency spread comes from, and how much of it lies between launch and capture of
# the worst setup and hold paths. Reads a stage from the tree on (SPREAD_STAGE, default 6_final) with the slow
# and fast views, its SPEF where the stage has one, and the functional constraints. Latency is the midpoint of
# early and late arrival, as sign-off's port budgets take it. Writes reports/clock_spread_STAGE.txt.
set stage [expr {[info exists ::env(SPREAD_STAGE)] ? $::env(SPREAD_STAGE) : "6_final"}]
set path_count 100
open_corners $stage.odb
routing_setup
set clock_tree_built 1
set spef [stage_path $stage.spef]
if {[file exists $spef]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  read_mode func
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  set parasitics "from [file tail $spef]"
} else {
  read_built_constraints -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

proc is_clock_buffer {inst} {
  return [regexp {^(BUFx|CKINV|INVx|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the clock path of a pin, back to the port: {gate buffers chain_buffers names}
# A chain buffer drives one load only, which is another buffer: it adds delay without splitting the tree.
proc clock_path {iterm} {
  set gate ""
  set buffers 0
  set chain 0
  set names {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_clock_buffer $inst]} {
      incr buffers
      set loads [input_loads $net]
      if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
        incr chain
      }
      lappend names [$inst getName]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gate $buffers $chain $names]
}

proc ps_of {seconds} {
  return [expr {$seconds * 1e12}]
}

proc stats {values} {
  if {![llength $values]} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d, %.1f / %.1f / %.1f ps (min / mean / max)" [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines {}
lappend lines "clock spread on $stage, parasitics $parasitics, latency = midpoint of early and late arrival"

# latency of each register clock pin at both corners
set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set by_class {}
set rows {}
set gate_delay {}
set gate_latency {}
dict for {pin by_corner} $latency {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [clock_path $iterm] gate buffers chain names
  set slow [ps_of [dict get $by_corner slow]]
  set fast [ps_of [dict get $by_corner fast]]
  set class [expr {$gate eq "" ? "free-running" : "gated"}]
  dict lappend by_class $class $slow
  dict lappend by_class "$class fast" $fast
  lappend rows [list [get_full_name $pin] $slow $fast $class [expr {$gate eq "" ? "-" : [$gate getName]}] $buffers $chain]
  if {$gate ne "" && ![dict exists $gate_delay [$gate getName]]} {
    set clock_pin [pin_of [$gate findITerm CLK]]
    set out_pin [pin_of [$gate findITerm GCLK]]
    set times_in [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    set times_out [::clock_arrival::at_vertex [lindex [$out_pin vertices] 0] rise]
    if {[dict exists $times_in clk slow] && [dict exists $times_out clk slow]} {
      dict set gate_delay [$gate getName] [ps_of [expr {[dict get $times_out clk slow] - [dict get $times_in clk slow]}]]
      dict set gate_latency [$gate getName] [ps_of [dict get $times_in clk slow]]
    }
  }
}
set all_slow [lmap row $rows {lindex $row 1}]
set all_fast [lmap row $rows {lindex $row 2}]
set low [tcl::mathfunc::min {*}$all_slow]
set high [tcl::mathfunc::max {*}$all_slow]
set mean [expr {[tcl::mathop::+ {*}$all_slow] / [llength $all_slow]}]
lappend lines [format "registers at SS: %s, spread %.1f ps" [stats $all_slow] [expr {$high - $low}]]
lappend lines [format "registers at FF: %s, spread %.1f ps" [stats $all_fast] \
  [expr {[tcl::mathfunc::max {*}$all_fast] - [tcl::mathfunc::min {*}$all_fast]}]]
foreach class {free-running gated} {
  if {[dict exists $by_class $class]} {
    lappend lines "  $class at SS: [stats [dict get $by_class $class]]"
  }
}
lappend lines "  clock gates: [dict size $gate_delay], CLK to GCLK at SS [stats [dict values $gate_delay]]"
lappend lines "  clock gate CLK pins at SS: [stats [dict values $gate_latency]]"

# histogram at SS, 20 ps bins
set bins {}
foreach row $rows {
  lassign $row name slow fast class
  set bin [expr {int(floor($slow / 20.0)) * 20}]
  dict incr bins "$bin $class"
}
lappend lines "histogram at SS (20 ps bins from the bin's low edge): free-running / gated"
for {set bin [expr {int(floor($low / 20.0)) * 20}]} {$bin <= $high} {incr bin 20} {
  set free [expr {[dict exists $bins "$bin free-running"] ? [dict get $bins "$bin free-running"] : 0}]
  set gated [expr {[dict exists $bins "$bin gated"] ? [dict get $bins "$bin gated"] : 0}]
  lappend lines [format "  %4d ps  %5d  %5d" $bin $free $gated]
}

# the tails: registers more than 60 ps from the mean, by gate and by path
foreach {label test} [list "late (more than 60 ps over the mean)" {$slow > $mean + 60} \
    "early (more than 60 ps under the mean)" {$slow < $mean - 60}] {
  set groups {}
  foreach row $rows {
    lassign $row name slow fast class gate buffers chain
    if $test {
      dict lappend groups "$gate $buffers $chain" $slow
    }
  }
  set count 0
  dict for {key values} $groups {
    incr count [llength $values]
  }
  lappend lines "registers $label: $count, by clock gate (- for none), clock buffers, chain buffers on the path"
  foreach key [lsort -command {apply {{a b} {
      upvar groups groups
      expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}}}} [dict keys $groups]] {
    lappend lines "  $key: [stats [dict get $groups $key]]"
  }
}

# chains ahead of free-running leaves
set chain_counts {}
foreach row $rows {
  lassign $row name slow fast class gate buffers chain
  dict lappend chain_counts "$class $chain" $slow
}
lappend lines "registers by branch and number of chain buffers on the path"
foreach key [lsort [dict keys $chain_counts]] {
  lappend lines "  $key: [stats [dict get $chain_counts $key]]"
}

# SRAM leads: the mean latency of each SRAM's read registers (the flops that its read data reaches, through
# buffers) less the latency of its clock pin
set everything [dict get [::clock_arrival::latencies] clk]
foreach inst [macros] {
  set clock_pin [pin_of [$inst findITerm clk]]
  if {![dict exists $everything $clock_pin]} {
    lappend lines "SRAM [$inst getName]: no clock latency"
    continue
  }
  set sums {slow 0.0 fast 0.0}
  set count 0
  foreach data [$inst getITerms] {
    if {![$data isOutputSignal] || [$data getNet] eq "NULL"} {
      continue
    }
    set pending [list [$data getNet]]
    set loads {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [input_loads $net] {
        if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
          lappend pending [[[$load getInst] findITerm Y] getNet]
        } else {
          lappend loads $load
        }
      }
    }
    foreach load $loads {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [dict exists $latency [pin_of $clock]]} {
        foreach corner {slow fast} {
          dict set sums $corner [expr {[dict get $sums $corner] + [dict get $latency [pin_of $clock] $corner]}]
        }
        incr count
      }
    }
  }
  if {!$count} {
    lappend lines "SRAM [$inst getName]: no read register found"
    continue
  }
  set text "SRAM [$inst getName]: $count read registers, lead"
  foreach corner {slow fast} {
    append text [format " %.1f ps %s" [ps_of [expr {[dict get $sums $corner] / $count - [dict get $everything $clock_pin $corner]}]] $corner]
  }
  lappend lines $text
}

# skew between launch and capture of the worst paths
# Skew is the capture register's latency less the launch register's, at the corner of the check. A negative
# skew costs a setup path slack, a positive one costs a hold path.
foreach {kind corner side} {setup slow max hold fast min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -corner $corner]
  set skews {}
  set slacks {}
  set pairs {}
  set ported 0
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[$start is_top_level_port] || [$finish is_top_level_port]} {
      incr ported
      continue
    }
    set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {![llength $launch]} {
      set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/clk]
    }
    set capture [get_pins -quiet [get_full_name [get_cells -of_objects $finish]]/CLK]
    if {![llength $capture]} {
      set capture [get_pins -quiet [get_full_name [get_cells -of_objects $finish]]/clk]
    }
    set launch_time [::clock_arrival::at_vertex [lindex [$launch vertices] 0] rise]
    set capture_time [::clock_arrival::at_vertex [lindex [$capture vertices] 0] rise]
    if {![dict exists $launch_time clk $corner] || ![dict exists $capture_time clk $corner]} {
      incr ported
      continue
    }
    set skew [ps_of [expr {[dict get $capture_time clk $corner] - [dict get $launch_time clk $corner]}]]
    lappend skews $skew
    lappend slacks [get_property $end slack]
    set from [lindex [clock_path [sta::sta_to_db_pin $launch]] 0]
    set to [lindex [clock_path [sta::sta_to_db_pin $capture]] 0]
    dict lappend pairs "[expr {$from eq {} ? {-} : [$from getName]}] to [expr {$to eq {} ? {-} : [$to getName]}]" $skew
  }
  set against [expr {$kind eq "setup" ? [lsearch -all -inline -regexp $skews {^-}] : [lsearch -all -inline -not -regexp $skews {^-}]}]
  set cost [expr {[llength $against] ? abs([tcl::mathop::+ {*}$against]) / [llength $against] : 0.0}]
  lappend lines [format "worst %d %s paths at %s, register to register %d (from or to a port, or without a clock pin: %d): slack %s" \
    $path_count $kind $corner [llength $skews] $ported [stats $slacks]]
  lappend lines [format "  capture less launch latency: %s; against the check on %d paths, by %.1f ps on average" \
    [stats $skews] [llength $against] $cost]
  lappend lines "  by launch and capture clock gate (- for none), latency difference:"
  foreach key [lrange [lsort -command {apply {{a b} {
      upvar pairs pairs
      expr {[llength [dict get $pairs $b]] - [llength [dict get $pairs $a]]}}}} [dict keys $pairs]] 0 7] {
    lappend lines "    $key: [stats [dict get $pairs $key]]"
  }
}

set channel [open [report_path clock_spread_$stage.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
