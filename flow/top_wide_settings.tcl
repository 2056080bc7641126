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

# ROUTING
# The ECO stage's hold margin is the hold goal of 12.1 ps and the amount by which sign-off reads the
# ports' hold below a session of the router at FF, which follows from the two timers' port reference
# registers on this layout and must be measured on it with sign-off's timing run. Until it is, the
# derivative has no margin of its own, and its ECO stage stops.
unset eco_hold_margin
