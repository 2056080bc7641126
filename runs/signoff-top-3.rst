signoff-top-3: the block of top-route-3 without the bench
==========================================================

``signoff run signoff/monkfish_ring.toml -j 10 -D build=build --only ...`` with every check but the
bench, coverage, mutants, gatesim and record, on the block of top-route-3, while the bench was being
changed. It took 24 minutes.

::

    PASS  electrical   25 of 25 items passed
    PASS  slack        90 of 90 items passed
    PASS  drc          3 of 3 items passed
    FAIL  crossings    22 of 25 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_23 (fab_clk) to
            u_tile5.scan_in[2] (ring_clk), scan_lockup_25 (fab_clk) to u_tile5.scan_in[3] (ring_clk)
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 5.8489 % (at most 1.8), 40.9 mV at port_buffer_966 (110.619, 297.54)
    ERROR goals        0 of 1 items passed
            error bench_throughput_pct: this run measured no figure bench_throughput_pct

- The engine port buffers cleared the electrical check.
- Chains 22 and 23 now end their top segment on fab_clk flops and enter tile 5 through a fab_clk lockup
  latch. The tile takes the bit only while scan_en is 1, which is 0 in these modes, and in shift the
  two clocks are one synchronous pair. The crossing is listed with that reason.
- The drop on VSS came from the edge bands. The M7 straps ended at their last crossing over a tile, and
  the VSS straps in the band above the upper tiles were fed only from the channels, 57 um apart. The rail
  on the die's edge also had few vias, and the port buffers in the outermost row drew their current along
  it. The M7 straps now run to the die edge and the outermost rows are taken out. Our scan shift check
  had read 1.23% on the same block, under its limit, since shift power is 65 mW against the workload's
  148 mW.
- goals needs the bench's throughput figure, which this run did not measure.
