signoff-top-1: the block's first sign-off run
==============================================

``signoff run signoff/monkfish_ring.toml -j 8`` on the routed block of top-route-1, with every check but
the bench, coverage, mutants, drc, frozen and faults. It is the block's first sign-off run, and it
failed ten checks. It ran for 33 minutes, most of them in the four modes' timing.

::

    FAIL  structure    2 of 6 items passed
            fail latch: 34 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
            fail undriven: 19 undriven nets and pins ...: hold36855.A, port_buffer_0.A, ...
            fail drivers: 19 nets with drivers that can fight ...: ahb_haddr[0], ...
    FAIL  crossings    4 of 8 items passed
            scheme = "?"; from = ["u_mbist.state_q"]; to = ["u_registers.u_busy_sync.meta_q"]
    FAIL  equiv        3 of 6 items passed
            fail registers: 6639 of 6847 registers' next states differ from the synthesised netlist
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to _10697_ to _10711_ to _10741_, VSS to _06882_ to ...
    FAIL  electrical   12 of 25 items passed
            fail slew/func/SS: 23 pins over; worst u_tile4/test_mode 1.043 ns (at most 0.32)
    FAIL  slack        88 of 90 items passed
            fail hold/shift/SS: -0.016192 ns (at least 0), scan_in[22] to u_registers.phase_q[0]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 28 pin shapes on M9; ...
    FAIL  levels       0 of 1 items passed
            fail ring_tile: no run of its own has judged this GDS

Causes and fixes
----------------

- The router's shorts (routing, lvs) are top-route-1's 78 violations at the tiles' west and east M6
  pins. The block's M6 straps ended 0.1 um from the tile edge in the west column, where the pins have
  no way in. The block grid now stops its M5 and M6 straps 2 um short of every tile (top-route-2).
- The undriven nets and fighting drivers came from the port buffers: the buffer's output net kept the
  port's name, so the netlist joined the port to it. The port now keeps its net, and the cells move to
  a new one behind the buffer.
- ``test_mode`` had one port buffer for all eight tiles. Repair now buffers the nets behind the port
  buffers, and the ECO stage repairs slew on the extracted wires with a 20% margin.
- The crossing search found ``busy``, a decode of the sequencer's state, feeding a synchronizer in the
  fab_clk domain. It could glitch low between HOLD and RUN, which differ in both bits. The RTL now
  registers it. The rest of the crossings, the lockup latches, the unread AHB bits and the scan that
  layout inserts were missing from the configuration and now stand in ``signoff/monkfish_ring_logic.toml``.
- ir passed only because the block was fed over all its M9 pins. The bump feed points that the grid
  stage writes are now committed as ``signoff/monkfish_ring_bumps.toml`` and included, with a rebuilt
  check against the built copy.
- levels needs a run of the tile on the GDS that the block merges. The GDS script wrote time stamps,
  so every stream differed; it no longer does.

The hold miss on ``scan_in[22]`` in shift at SS is left to the ECO stage. Nothing in this run was judged
against the bench, the deck or the mutants.
