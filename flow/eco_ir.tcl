# ECO edit of the flow: clock buffers moved next to a supply stack
# Sign-off's static IR check on run 12 found VSS 1.03% low (limit 1%) at clkbuf_leaf_3_clk, a BUFx16f leaf
# buffer at the west end of the channel between SRAM banks 4 and 5, above delaybuf_28_clk (BUFx24), the buffer that
# clocks banks 4 and 5, on the same VSS rail. The channel's rows meet the M8 straps' via stacks only under the M9 strap at x = 118.8
# to 120.4 um, so the two buffers drew their current through 3 um of M1 and M2 rail (runs/12_layout.rst). Each
# is moved over the stack in its own row; detailed placement legalises them with every other cell held.
set moves {
  clkbuf_leaf_3_clk {115.884 79.920 118.700}
  delaybuf_28_clk   {115.884 79.650 118.500}
}
dict for {name place} $moves {
  lassign $place x y to_x
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_ir: $name is not in the routed database"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != [dbu $x] || $at_y != [dbu $y]} {
    error "eco_ir: $name stands at [microns $at_x] [microns $at_y] um, not at $x $y um as in run 12"
  }
  $inst setLocation [dbu $to_x] $at_y
  puts "eco_ir: $name moved from $x to $to_x um in the row at $y um"
}
