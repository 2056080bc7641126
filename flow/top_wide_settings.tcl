source flow/top_settings.tcl

# FLOORPLAN
# One macro a bank, with the whole record. The tiles of a column meet the bank across the whole column
# width (the upper stop's spill pins on the west half of its edge and its refill pins on the east half,
# the lower stop mirrored), so they favour neither side of the bank. The MBIST port and the clock trunk
# come from the centre block, so the bank logic stands on the bank's side towards it, and the macro on
# the outer side with its pin edge facing the logic: banks 0 and 1 mirrored, banks 2 and 3 upright.
set sram_macro fakeram7_256x256
set bank_macros {u_sram outer}

# POWER GRID
# The macro is 33.25 um wide, so at the standard's 0.70 um a sixteenth strap pair would begin 0.09 um
# inside the east edge, beside the pins of the mirrored macros. At 1.40 um the fifteen pairs stand 1.34 um
# clear of either edge.
set sram_strap_offset 1.40

# TIMING REPAIR
# On global routes, hold is repaired only where it fails, and the ECO stage pads every end under
# eco_hold_margin on the extracted wires. The tiles' flops lie 8 to 15 ps before the block's own at FF
# there, and almost all the padded ends fail outright: 2,918 buffers, against 2,980 with the tree
# stage's margin (wide-hold-1). A margin of 0 at the tree stage as well moved the tree's last aim, and
# the stage stopped with u_tile0 20.9 ps early at FF.
set route_hold_margin 0

# ROUTING
# The ECO stage's hold margin is the hold goal of 12.1 ps, the 0.6 ps by which sign-off read the block's
# worst FF hold below the router's session at FF on its first layout (13.1 against 13.7 ps, wide-so-1), and
# 1 ps to spare. The ports' reference registers of the two timers lay 0.5 ps apart there.
set eco_hold_margin 13.7        ;# ps
