checks-2: our own checks on the final levels of signoff-4 and signoff-top-5
===========================================================================

``make -k TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final signoff-own signoff-own-bad``
on the final netlists and databases of signoff-4 and signoff-top-5. The netlist simulations now run in
the team's simulator, in four states from X (tools/README.rst gives the times against the earlier runs).
The first call failed both scan shift checks: the simulation runs in its own folder, and the scan flop
count read the netlist by a relative path, so it counted none. With the count on the absolute path, both
passed, and the bad tile was refused on its missing flop. Every other check passed, and every bad input
was refused.

==============================  ===========================================  ===========================
check                           figure                                       limit
==============================  ===========================================  ===========================
scan shift, tile                4 chains of 1,390 to 1,391 flops, 5,561      every flop on a chain
scan shift, block               32 chains of 1,597 to 1,599 cells, 51,128    every flop on a chain
MBIST on the final netlist      5,239 ring cycles, every macro passing       20,000
MBIST with a stuck bit          macro 5 alone, first failing address 0       must fail
reset in four states            no unknown control output                    none
throughput, SLOT_DEPTH 4 and 7  100% and 100%                                99%
SLVT share                      0% at both levels                            32%
hold buffers                    tile 6.23%, block 2.01% of own cell area     8%
IR drop in scan shift           tile 0.067%, block 0.413%, 0.480% together   0.6%, 1.8%
shift power                     tile 3.15 mW, block 65.2 mW                  none
flat timing, 8 sessions         flat-3                                       flat-3
==============================  ===========================================  ===========================

The block's drop in shift rose from 0.300% (checks-1) to 0.413% on VSS, at a repair buffer of the spine
(65.2, 192.8 um). The chains and the port budgets are unchanged, so we read it as the new clock and
repair buffers of the relayout near that strap; it was not traced further.
