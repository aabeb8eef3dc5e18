set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(INTEGRATION_VIEWS)
set out $::env(INTEGRATION_OUT)
set block_master esfahan_cnr

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set site asap7sc7p5t
set rcx_rules $platform/rcx_patterns.rules

# block views
set block_lef $views/esfahan_cnr.lef
set block_sdc $views/esfahan_cnr_func.sdc

# block supply straps
# The integration notes give 1.6 um straps at a 5.4 um pitch for each net. VDD sits a quarter pitch into the
# block's core, which starts 2.16 um inside the outline, and VSS half a pitch further.
set strap_width 1.6
set strap_pitch 5.4
set strap_core_margin 2.16

# reserved tracks
set reserved_layer M7
set reserved_every 3

# parent rows and routing
set core_margin 2.16
set rail_width 0.018
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4

# boundary registers
set boundary_distance 50.0
set boundary_range {40.0 60.0}

proc liberty_files {corner} {
  set dir $::platform/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib \
    $::views/esfahan_cnr_${corner}.lib]
}

proc read_views {corner} {
  foreach file [liberty_files $corner] {
    if {![file exists $file]} {
      error "missing view $file"
    }
    read_liberty $file
  }
}

proc cell {base} {
  return ${base}_ASAP7_75t_R
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc stage {name} {
  return $::out/$name
}

proc save_stage {name} {
  write_db [stage $name].partial
  file rename -force [stage $name].partial [stage $name]
}

proc block_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::block_master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $::block_master"
  }
  return $found
}

# The control runs write their items to a file of their own (INTEGRATION_RESULTS), which the summary judges as
# one item.
set results_file [expr {[info exists ::env(INTEGRATION_RESULTS)] ? $::env(INTEGRATION_RESULTS) : "results.txt"}]

proc result {verdict item text} {
  puts "$verdict $item: $text"
  set channel [open $::out/$::results_file a]
  puts $channel "$verdict $item: $text"
  close $channel
}

proc figure {name value} {
  puts "figure $name $value"
  set channel [open $::out/figures.txt a]
  puts $channel "$name $value"
  close $channel
}

# block constraints
# The clock, uncertainty, derates and port delays are taken from the block's own SDC view, as written by its
# sign-off flow. A line of an expected kind that does not parse stops the run.
proc block_constraints {} {
  set found [dict create input {} output {}]
  set channel [open $::block_sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    set line [string trim $line]
    switch -regexp -matchvar match -- $line {
      {^create_clock .*-period ([0-9.]+)} {
        dict set found period [lindex $match 1]
      }
      {^set_clock_uncertainty -(setup|hold) ([0-9.]+)} {
        dict set found uncertainty_[lindex $match 1] [lindex $match 2]
      }
      {^set_timing_derate -(early|late) ([0-9.]+)$} {
        dict set found derate_[lindex $match 1] [lindex $match 2]
      }
      {^set_(input|output)_delay ([0-9.]+) .*-max .*get_ports \{([^\}]+)\}} {
        dict set found [lindex $match 1] [lindex $match 3] [lindex $match 2]
      }
      {^set_(input|output)_delay .*-max } -
      {^set_clock_uncertainty } -
      {^create_clock } {
        error "$::block_sdc: unparsed constraint: $line"
      }
    }
  }
  foreach key {period uncertainty_setup uncertainty_hold derate_early derate_late} {
    if {![dict exists $found $key]} {
      error "$::block_sdc: no $key"
    }
  }
  return $found
}

proc parent_constraints {} {
  set block [block_constraints]
  create_clock -name clk -period [dict get $block period] [get_ports clk]
  set_clock_uncertainty -setup [dict get $block uncertainty_setup] [get_clocks clk]
  set_clock_uncertainty -hold [dict get $block uncertainty_hold] [get_clocks clk]
  foreach side {early late} {
    set_timing_derate -$side -cell_delay [dict get $block derate_$side]
    set_timing_derate -$side -net_delay [dict get $block derate_$side]
  }
  return $block
}

proc layer_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
