# The first NAND2 of the netlist becomes a NOR2 with the same pins.
0,/^  NAND2x1_ASAP7_75t_R /s//  NOR2x1_ASAP7_75t_R /
