# The wide-memory derivative, shift mode: the standard block's constraints, with the SRAM derate on the
# derivative's macro, fakeram7_256x256. The ring clock keeps the standard grade's 943 ps.
set block_sram fakeram7_256x256
source [file join [file dirname [info script]] monkfish_ring_shift.sdc]
unset block_sram
