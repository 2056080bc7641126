rtl-freeze: the RTL is frozen
==============================

The RTL is frozen at the commit "Register the MBIST busy level before it crosses into fab_clk". Both
levels have since been taken to GDS and through whole sign-off runs on it (signoff-3, signoff-top-4).
From now on an RTL change needs a reason from a report, a review or a failing test, and the record of
the run that gave it.

The last changes before the freeze came from the first runs of the whole flow:

- ``busy`` of the MBIST sequencer became a register, after the block's crossing search found a decode
  of the sequencer's state feeding a synchronizer in the fabric domain (signoff-top-1).
- The ports go idle the moment their reset asserts, after the bench found the tiles running from their
  power-up state until the clocked reset stages reached them (bench-1, design review D1).

Outline at the freeze
---------------------

========================  ===========================  ================================================
level                     outline                      from
========================  ===========================  ================================================
``ring_tile``             56.97 x 84.51 um die, core   2,612.3 um2 of cells at ``SLOT_DEPTH`` 7 with
                          54.81 x 82.35 um (1:1.502)   scan twins, at 58% (57.9% at the floorplan)
``monkfish_ring``         281.88 x 297.54 um,          two rows of four tiles, a 100 um spine, 10 um
                          83,871 um2                   channels, 12 um turn channels and 4.16 um edge
                                                       bands (the plan, Block floorplan)
========================  ===========================  ================================================

The plan derives both in its sections Tile size and Block floorplan. The edge bands grew from 2 um to
4.16 um in top-route-3, to hold the engine ports' buffers between the block edge and the tiles. That
changed the floorplan, not the RTL.
