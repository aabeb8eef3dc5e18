source flow/settings.tcl
source flow/lib.tcl

read_db [stage_path 3_3_place.odb]

# cells and macros, without supplies or taps
set height [microns [[[block] getDieArea] dy]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {{Nets/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Instances/Physical/*} false} \
  [stage_path place.png]
