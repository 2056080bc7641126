source constraints/ring_tile_func.sdc

# A port that the tile does not have.
set_input_delay -clock ring_clk 100 [get_ports ring_in_parity]

# The fill figure loses its output budget, so its bits become unconstrained endpoints.
unset_output_delay -clock ring_clk [get_ports stat_fill*]
