# The revision's codes: ID reads 0x4D4B_5202 and IDCODE 0x24D5_2001. Against 1.1's codes only bits 0
# and 1 of ID and bits 28 and 29 of IDCODE change, so each bit is corrected where the old value leaves
# its logic, and the rest of the read and capture logic stays as it is. The nets named here are those of
# 1.1's synthesized netlist, which the frozen layout keeps.

# ID READ
# The read of ID is selected with ring_q and every bit of index_q low. _12294_ is low exactly when ring_q
# and index_q[1:0] are low, and _12283_ carries index_q[2].
eco_gate or2 A [eco_net _12294_] B [eco_net _12283_] Y eco_id_read_n
eco_gate nor2 A [eco_net _12294_] B [eco_net _12283_] Y eco_id_read

# Bit 0 falls and bit 1 rises on an ID read. The fix takes each bit after its output inverter, whose
# output net lies on M3 and below, since the nets ahead of the inverters reach M5 and M6.
set bit0 [eco_net_of _22708_ Y]
eco_gate and2 A $bit0 B eco_id_read_n Y eco_hrdata_0
foreach load [eco_loads $bit0] {
    eco_connect {*}$load eco_hrdata_0
}
set bit1 [eco_net_of _22717_ Y]
eco_gate or2 A $bit1 B eco_id_read Y eco_hrdata_1
foreach load [eco_loads $bit1] {
    eco_connect {*}$load eco_hrdata_1
}

# IDCODE CAPTURE
# The code is loaded in Capture-DR with instruction_q at 0001. _21700_ is low in Capture-DR, _21708_ is
# low with instruction_q[2:0] at 001, and the QN of instruction_q[3] is high with its bit low.
set instruction_3_n [eco_net_of {u_tap.instruction_q[3]$_DFFE_PN0P_} QN]
eco_gate nor2 A [eco_net _21700_] B [eco_net _21708_] Y eco_capture_code
eco_gate nand2 A eco_capture_code B $instruction_3_n Y eco_capture_idcode_n

# Bit 28 is cleared and bit 29 set when IDCODE is captured. The nets into the registers' D pins reach
# M5 and M6, so the fix acts one gate earlier. _32223_ is an OAI21 whose B input forces bit 28 low, and
# _32225_ an inverter in front of bit 29.
eco_gate ao21 A1 eco_capture_code A2 $instruction_3_n B [eco_net_of _32223_ B] Y eco_idcode_28
eco_connect _32223_ B eco_idcode_28
eco_gate and2 A [eco_net_of _32225_ A] B eco_capture_idcode_n Y eco_idcode_29_n
eco_connect _32225_ A eco_idcode_29_n
