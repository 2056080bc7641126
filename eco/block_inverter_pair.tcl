# An inverter pair in front of the D pin of the register block's dirty flag, on the fabric clock. The
# logic is unchanged.
set register {u_registers.dirty_q$_DFFE_PP_}
set source [eco_net_of $register D]

eco_gate inv A eco_dirty_n Y eco_dirty
eco_gate inv A $source Y eco_dirty_n
eco_connect $register D eco_dirty
