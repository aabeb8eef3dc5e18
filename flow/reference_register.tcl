source flow/settings.tcl
source flow/lib.tcl
source flow/backend.tcl
source flow/view_reference.tcl

set corners {slow SS typical TT fast FF}
set shown 20
open_corners 6_final.odb

proc read_parasitics {} {
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner [stage_path 6_final.spef]
  }
}
set clock_tree_built 1
read_parasitics
read_mode func
read_parasitics

# registers by their worst distance from the mean arrival over the corners
# The ranking is at_mean_arrival's, midway between early and late arrival of the rising edge, but spare cells
# are left out of it because an ECO may take them.
lassign [::clock_arrival::measure clk] clock pins means
if {![dict size $means]} {
  error "clk has no propagated arrival at any register"
}
set ranked {}
dict for {pin by_corner} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    continue
  }
  set offsets {}
  set worst 0.0
  dict for {corner mean} $means {
    set offset [expr {[dict get $rising $clock $corner] - $mean}]
    lappend offsets $offset
    set worst [expr {max($worst, abs($offset))}]
  }
  set name [get_full_name $pin]
  lappend ranked [list $worst [string range $name 0 [string last / $name]-1] $offsets]
}
set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]

proc offset_words {offsets} {
  return [lmap offset $offsets {format %+.2f [expr {$offset * 1e12}]}]
}

set lines {}
lappend lines "mean arrival of clk (ps): [join [lmap {corner mean} $means {format "%s %.2f" $corner [expr {$mean * 1e12}]}] {, }]"
set picked [lmap key [array names ::clock_arrival::chosen $clock,*] {string range $key [string length $clock,] end}]
lappend lines "at_mean_arrival picks: [join $picked {, }]"

set rank 0
set named ""
set candidates {}
foreach row $ranked {
  lassign $row worst register offsets
  if {[string match spare_* $register]} {
    continue
  }
  incr rank
  if {$register eq $reference_register} {
    set named "$reference_register (flow/view_reference.tcl): rank $rank, worst [format %.2f [expr {$worst * 1e12}]] ps,\
      offsets [join [offset_words $offsets] { }] ps"
  }
  if {$rank <= $shown} {
    lappend candidates [format "%4d %8.2f %s  %s" $rank [expr {$worst * 1e12}] [join [lmap word [offset_words $offsets] {format %8s $word}] { }] $register]
  }
}
lappend lines "registers of clk: [dict size $pins], of which [expr {[dict size $pins] - $rank}] spare cells or inverted clocks are not ranked"
if {$named eq ""} {
  set named "$reference_register (flow/view_reference.tcl): not among the ranked registers"
}
lappend lines "named: $named"
lappend lines ""
lappend lines [format "%4s %8s %s  %s" rank worst [join [lmap corner [dict keys $means] {format %8s $corner}] { }] register]
lappend lines {*}$candidates
write_figures reference_register.txt $lines
