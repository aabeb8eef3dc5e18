# register that the port budgets of the hand-off views count from (make reference-register ranks them)
set reference_register {u_window.column_luma[389]$_DFF_P_}
