# The wide-memory derivative, func mode: the standard block's constraints, with the SRAM derate on the
# derivative's macro, fakeram7_256x256. The ring clock keeps the standard grade's 943 ps.
set block_sram fakeram7_256x256
source [file join [file dirname [info script]] monkfish_ring_func.sdc]
unset block_sram
