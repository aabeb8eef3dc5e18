# spare buffer into a net
# The spare's input leaves its tie net for the net of the load, and the load moves to a new net on the
# spare's output. No cell is added or moved, so the change is in the wires alone. The buffer is dont_touch
# as a spare and is freed once it carries logic; the tie net stays dont_touch for the other spares.
proc wire_spare_buffer {spare load_inst load_pin} {
  set buffer [[block] findInst $spare]
  set load [[block] findInst $load_inst]
  if {$buffer eq "NULL" || $load eq "NULL"} {
    error "spare $spare or load $load_inst not found"
  }
  set input [$buffer findITerm A]
  set output [$buffer findITerm Y]
  set load_iterm [$load findITerm $load_pin]
  set tie [$input getNet]
  if {$load_iterm eq "NULL" || ![$load_iterm isInputSignal]} {
    error "$load_inst/$load_pin is not an input"
  }
  if {$tie eq "NULL" || ![string match spare_*_lo [$tie getName]] || [$output getNet] ne "NULL"} {
    error "$spare is not a free spare: input on [expr {$tie eq "NULL" ? "nothing" : [$tie getName]}]"
  }
  set driven [$load_iterm getNet]

  $buffer setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  $input connect $driven
  set net [odb::dbNet_create [block] ${spare}_out]
  $load_iterm disconnect
  $load_iterm connect $net
  $output connect $net
  puts "spare $spare between [$driven getName] and $load_inst/$load_pin on [$net getName]"
}
