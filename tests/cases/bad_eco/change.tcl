# Asks for a kind of gate that no spare cluster holds.
set register {u_decision.decision_deliver$_SDFF_PP0_}
set source [eco_net_of $register D]

eco_gate mux2 A $source Y eco_deliver
eco_connect $register D eco_deliver
