# register that the port budgets of the hand-off views count from (make reference-register ranks them)
set reference_register {gen_lane[19].u_lane.stage3_cr_triple[11]$_DFF_P_}
