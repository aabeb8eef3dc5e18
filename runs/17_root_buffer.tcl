# Trial of a coupling fix on a scratch copy of run 16's final database (runs/17_release.rst): a BUFx24 at the
# clk pin, on the die's south edge, takes the net clk's loads, so that the parent's driver (BUFx4 in the
# constraints) drives a short stub and the 62 um run up to the root buffer is driven by the new buffer. The edit
# runs inside the flow's ECO stage (make ECO=1 ECO_FROM=... ECO_EDIT=runs/17_root_buffer.tcl). The trial is not
# released.
set port [[ord::get_db_block] findBTerm clk]
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net clk -location [list $x 4.0] -buffer_name clkbuf_port_clk \
  -net_name clknet_port_clk
# insert_buffer appends a number to the names that it is given
set inst NULL
foreach candidate [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_port_clk* [$candidate getName]]} {
    set inst $candidate
  }
}
if {$inst eq "NULL"} {
  error "the buffer at the clk pin was not inserted"
}
[[$inst findITerm Y] getNet] setSigType CLOCK
puts "root buffer [$inst getName] at [$inst getLocation], net clk: [llength [[[ord::get_db_block] findNet clk] getITerms]] pin"
