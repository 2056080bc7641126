place-3: block placement with the reset-gated ports
===================================================

The RTL changes of bench-1 made three ports fall the moment their reset asserts: the tiles' ready and
valid, gated by ``ring_rst_early``, and ``ahb_hreadyout``, gated by the fabric reset. The first
placement after them failed in func and mbist:

::

    timing: mode func, worst setup slack -419.4 ps, TNS -419.4 ps, worst hold slack -5.0 ps
    path: slack -419.4 ps, levels 4, from fab_rst_n to ahb_hreadyout

The reset pins were bounded by one ring period, and this path also carries the AHB output budget of
1,250 ps, so no layout could meet it. The master reads ``ahb_hreadyout`` at its next ``fab_clk`` edge,
so the path now has one fabric period (2,500 ps) with the output budget in it, and the other reset paths
keep one ring period.

::

    timing: mode func, worst setup slack 58.2 ps, TNS 0.0 ps, worst hold slack -5.0 ps
    path: slack 58.2 ps, levels 20, from u_ring_registers.count_q[288] to u_ring_registers.count_q[315]
    timing: mode shift, worst setup slack 528.6 ps, TNS 0.0 ps, worst hold slack -5.0 ps
    ci: clean in mode func / shift / capture / mbist
    check: floorplan and scan of the block hold in build/monkfish_ring/place.def

=====================  ========  ==================  =======
mode                   place-2   place-3, first run  place-3
=====================  ========  ==================  =======
func, capture, mbist   +63.7     -419.4 (func)       +58.2
shift                  +543.6    +380.8              +528.6
=====================  ========  ==================  =======

The tile reads as in place-2 (+31.0 ps in func and capture). The worst block paths are again the 32-bit
event counters.
