# register that the port budgets of the hand-off views count from (make reference-register ranks them)
set reference_register {u_input.gen_level[3].gen_word[2].weight_word_q[4]$_DFF_P_}
