source integration/settings.tcl

# picture of the routed trial: the block, the parent's cells and every routed layer, without the supply
read_db [stage 3_route.odb]
set height [microns [[[block] getDieArea] dy]]
save_image -resolution [expr {$height / 600.0}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  [stage trial.png]
