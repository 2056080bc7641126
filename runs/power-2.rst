power-2: where Release 1.2's power goes
=======================================

Release 1.2 draws 10.14 mW per tile and 149.25 mW for the block over the saturated window of the
``workload`` run (777.3 to 4,549.3 ns), at TT with extracted parasitics, as release-4's sign-off runs give
it. We split both figures by group with ``make power-breakdown``, from each run's ``report.json``, its
instance table ``power/instances.tsv`` and the power session's own list of clock and register cells
(``power/clocks.log``). Every row of the table is counted in exactly one group, and the groups must add
up to the run's ``power_mw`` within 0.01 mW.

How the block's figure is made
------------------------------

The block's 149.252 mW is composed as follows:

- 36.123 mW from its instance table, which holds the spine's own cells (12.271 mW) and the eight SRAMs at
  their Liberty power (2.981 mW each, 23.852 mW). The table gives the tiles no power.
- 32.000 mW from the configuration's ``macro_mw`` of 4 mW, which sign-off adds to each SRAM's Liberty
  figure.
- 81.129 mW for the eight tiles, each at the 10.141 mW of the tile's own run.

Each SRAM therefore counts 6.98 mW. The requirements ask to count 4 mW per macro. If that is meant as
the macro's whole power, the block's figure is 23.85 mW (16%) high. That reading is for the
specification's owner to settle; the limits file is locked and we changed nothing.

The groups
----------

===============================  =========  =====  ==========  =====
group                            tile (mW)  share  block (mW)  share
===============================  =========  =====  ==========  =====
clock network                    1.548      15.3%  1.588       1.1%
registers                        5.074      50.0%  2.174       1.5%
spare flops (in registers)       0.056      0.6%   0.159       0.1%
combinational logic              2.859      28.2%  7.716       5.2%
port buffers (in combinational)  0.491      4.8%   2.942       2.0%
setup repair buffers (same)      0.749      7.4%   4.734       3.2%
spare gates (same)               0.000      0.0%   0.000       0.0%
synthesized logic (same)         1.619      16.0%  0.040       0.0%
hold buffers                     0.660      6.5%   0.793       0.5%
SRAMs at their Liberty power                       23.852      16.0%
SRAMs, ``macro_mw``                                32.000      21.4%
tiles                                              81.129      54.4%
total                            10.141     100%   149.252     100%
===============================  =========  =====  ==========  =====

The clock network is the clock tree buffers (``clkbuf*``), the clock gates and the other cells that the
power session counts on clock nets: at the block the ten ``fab_clk_delay*`` buffers and one TCK inverter.
Setup repair buffers are ``rebuffer*``, ``wire*``, ``load_slew*`` and ``max_length*``. Taps and fill draw
nothing. The run's own clock, register and combinational figures equal ours, with the hold buffers
counted into combinational logic.

What the tile's power is
------------------------

Half of it is the registers. The 832 link registers draw 1.87 mW (2.25 uW each), the egress buffer's
1,031 draw 1.25 mW, the injection queue's 1,091 draw 0.87 mW, and the slot buffer's 1,915 draw 0.67 mW
(0.35 uW each, behind their clock gates). The clock tree's 499 buffers draw 1.49 mW. Of the 0.660 mW of
hold buffers, the engine input buffers draw 0.406 mW and the ring input buffers 0.195 mW. They sit on
the record data, which changes in most cycles of saturated traffic. The 802 scan shift buffers draw
0.044 mW.

Five percent of the tile is 0.51 mW. The groups that could give it back:

- The engine and ring input hold buffers, 0.60 mW. holdbuf-2 finds that the block does not use about
  27 ps of the engine input hold budget, and that the ring inputs keep at least 34 ps at the block.
- The setup repair buffers, 0.75 mW over 666 cells, 92 of them BUFx8.
- The 790 port buffers, 0.49 mW.

What the block's own power is
-----------------------------

The spine's own cells draw 12.27 mW, 8.2% of the block. The 16,607 ``rebuffer*`` cells draw 3.94 mW and
the 4,147 port buffers 2.94 mW, between them more than half of the spine's own power. Of the 0.793 mW of
hold buffers, 0.791 mW is in the 1,990 buffers behind the tiles' engine outputs, which holdbuf-2 traces
to the port reference of the flow's two-corner stages and finds unneeded at sign-off. Of the 2.174 mW of
registers, the ring registers draw 1.246 mW and the MBIST 0.289 mW, while each bank controller draws
under 0.1 mW. The synthesized logic draws 0.04 mW over 10,622 cells. We did not look into why it
toggles so little.

Four percent of the block is 5.97 mW. A tile saving counts eight times, so the tile's 5% would bring
4.06 mW. The rest could come from the tile engine output hold buffers (0.79 mW) and the repair and port
buffers of the spine (6.88 mW together), which likely follow the wire length between the tiles and the
engine ports. We did not trace them.

Runs
----

::

    make holdbuf-breakdown BREAKDOWN_TOP_DB=build/eco/monkfish_ring/final.odb \
        BREAKDOWN_TOP_RUN=build/signoff/monkfish_ring_eco
    make power-breakdown BREAKDOWN_TOP_RUN=build/signoff/monkfish_ring_eco
    make power-breakdown-bad BREAKDOWN_TOP_RUN=build/signoff/monkfish_ring_eco

The build folder held copies of release-4's sign-off runs of the tile and of the revised block
(``report.json``, ``power/``). With the hold breakdown run first, the script also splits the hold buffers
by holdbuf-2's classes, and it sums the registers by module in every case. The bad target dropped the
tile's root clock buffer (0.023 mW) from one copy of the tile's table and one SRAM from a copy of the
block's, and the script refused both::

    power: ring_tile FAIL, the groups add up to 10.118 mW, not the run's 10.141 mW
    power: monkfish_ring FAIL, the groups add up to 142.270 mW, not the run's 149.252 mW

Not checked
-----------

- The power is the sign-off run's, at TT, from a simulation without cell delays, so glitch power is left
  out. The SRAM figures rest on the macro's typical view and ``macro_mw`` and are estimates.
- The register counts per module (832 link registers and so on) were read from the same table in a
  session of our own. The script gives each module's power, not its count.
