proc design_block {} {
  return [ord::get_db_block]
}

proc to_microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc srams {} {
  set found {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)[0-9x]} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$master findMTerm CLK] ne "NULL"
                && [$master findMTerm GCLK] eq "NULL"}]
}

# loads behind buffers and inverters
# Returns {terminal parity} pairs: input pins of other cells and output ports, each with the number of
# inversions (mod 2) on the way from the net.
proc trace_loads {net {parity 0}} {
  set found {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      set output [output_iterm $inst]
      if {$kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend found [list $iterm $parity]
        continue
      }
      lappend pending [list [$output getNet] [expr {$parity ^ ($kind eq "inverter")}]]
    }
  }
  return $found
}

proc terminal_name {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    return [$terminal getName]
  }
  return [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
}

proc port_net {name} {
  set bterm [[design_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

# scan chains
# Each chain is followed from scan_in[i] through the SI pins and flop outputs to a scan output port. A
# result holds the chain's end port, its flops in shift order, its inversion parity and any fault seen.
proc trace_chain {chain} {
  set flops {}
  set parity 0
  set end ""
  set fault ""
  set net [port_net scan_in\[$chain\]]
  while {1} {
    if {$net eq "NULL"} {
      set fault "open after [llength $flops] flops"
      break
    }
    set next {}
    foreach pair [trace_loads $net $parity] {
      lassign $pair terminal pin_parity
      if {[string match *dbBTerm* $terminal]} {
        if {[string match scan_out* [$terminal getName]]} {
          lappend next $pair
        }
      } elseif {[[$terminal getMTerm] getName] eq "SI" && [is_scan_flop [$terminal getInst]]} {
        lappend next $pair
      }
    }
    if {[llength $next] != 1} {
      set names [lmap pair [lrange $next 0 3] {terminal_name [lindex $pair 0]}]
      set fault [expr {[llength $next] ? "fork after [llength $flops] flops to [join $names {, }]" \
                                       : "open after [llength $flops] flops"}]
      break
    }
    lassign [lindex $next 0] terminal parity
    if {[string match *dbBTerm* $terminal]} {
      set end [$terminal getName]
      break
    }
    set inst [$terminal getInst]
    if {[dict exists $flops $inst]} {
      set fault "loop back to [$inst getName] after [dict size $flops] flops"
      break
    }
    dict set flops $inst 1
    set output [output_iterm $inst]
    if {$output eq "NULL"} {
      set fault "[$inst getName] has no output"
      break
    }
    if {[[$output getMTerm] getName] eq "QN"} {
      set parity [expr {!$parity}]
    }
    set net [$output getNet]
  }
  return [dict create end $end flops [dict keys $flops] parity $parity fault $fault]
}

# reset synchronizer
# Its flops are found from rst_n, through buffers and inverters, to the first flop's D and on to the second,
# and by the instance name the settings give.
proc reset_sync_flops {instance_name} {
  set found {}
  set net [port_net rst_n]
  for {set stage 0} {$stage < 2 && $net ne "NULL"} {incr stage} {
    set flop ""
    foreach pair [trace_loads $net] {
      set terminal [lindex $pair 0]
      if {[string match *dbITerm* $terminal] && [[$terminal getMTerm] getName] eq "D" && [is_flop [$terminal getInst]]} {
        set flop [$terminal getInst]
        break
      }
    }
    if {$flop eq ""} {
      break
    }
    lappend found $flop
    set net [[output_iterm $flop] getNet]
  }
  foreach inst [[design_block] getInsts] {
    if {[string match $instance_name.* [$inst getName]] && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

# spare cells stand outside the chains and the logic
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_flops {} {
  set found {}
  foreach inst [[design_block] getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}
