source flow/settings.tcl
source flow/lib.tcl

read_db [stage_path 2_1_floorplan.odb]

# reset synchronizer
# Its two flops are found from rst_n, through inverters or buffers, and keep their plain masters, so that no
# chain passes through them or ends on them.
proc flop_fed_by {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [string match ${::flop_master}_* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
      set found [flop_fed_by [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set first [flop_fed_by [[[block] findBTerm rst_n] getNet]]
if {$first eq "" || ![string match $reset_sync_instance.* [$first getName]]} {
  error "the first flop of $reset_sync_instance was not found from rst_n"
}
set second [flop_fed_by [[$first findITerm QN] getNet]]
if {$second eq ""} {
  error "the second flop of $reset_sync_instance was not found from the first"
}
set kept [list [$first getName] [$second getName]]

# scan flops in place of plain ones
set scan_master [[ord::get_db] findMaster [cell_name $scan_flop_master]]
set scan_enable [[[block] findBTerm scan_en] getNet]
set replaced 0
foreach inst [[block] getInsts] {
  if {![string match ${flop_master}_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {$name in $kept} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set channel [open [report_path scan_replace.txt] w]
puts $channel "scan_flops $replaced"
puts $channel "plain_flops [join $kept { }]"
close $channel
puts "replaced $replaced flops by [$scan_master getName], kept [join $kept { }]"

save_stage 2_2_scan.odb
