# An inverter pair in front of the D pin of the decision stage's deliver register. The logic is unchanged.
set register {u_decision.decision_deliver$_SDFF_PP0_}
set source [eco_net_of $register D]

eco_gate inv A eco_deliver_n Y eco_deliver
eco_gate inv A $source Y eco_deliver_n
eco_connect $register D eco_deliver
