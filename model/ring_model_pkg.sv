`timescale 1ns/1ps

package ring_model_pkg;

  // RING CONSTANTS
  localparam int STOPS = 8;
  localparam int HOP_CYCLES = 3;
  localparam int REVOLUTION = STOPS * HOP_CYCLES;
  localparam int QUEUE_ENTRIES = 128;
  localparam int CLASS3_FILL = 102;

  typedef logic [255:0] record_t;

  // Hops from the inserting stop to the consuming one. A record for its own stop goes once round.
  function automatic int hops(int source, int dest);
    int distance = (dest - source + STOPS) % STOPS;
    return distance == 0 ? STOPS : distance;
  endfunction

  // Whether a record from source to dest crosses the link out of stop link.
  function automatic bit crosses(int source, int dest, int link);
    return ((link - source + STOPS) % STOPS) < hops(source, dest);
  endfunction

  // Occupancy class that a stop reports for its fill, outside draining.
  function automatic int class_of_fill(int fill, int class2_fill);
    if (fill >= CLASS3_FILL)
      return 3;
    if (fill >= class2_fill)
      return 2;
    if (fill >= 1)
      return 1;
    return 0;
  endfunction

  // ONE RECORD
  class ring_record;
    int unsigned serial;
    int          source;
    int          dest;
    int unsigned pair_index;
    longint      ingress_cycle;
    record_t     expected;
    bit          discardable;
  endclass

  // SCOREBOARD
  class ring_model;
    ring_record  outstanding[int unsigned];
    bit          retired[int unsigned];
    bit          discarded[int unsigned];
    bit          issued[int unsigned];
    int unsigned pair_sent[STOPS][STOPS];
    longint      pair_last[STOPS][STOPS];
    int unsigned accepted_count[STOPS];
    int unsigned delivered_count[STOPS];
    int unsigned pair_delivered[STOPS][STOPS];
    int unsigned discarded_count;
    int unsigned error_count;
    bit          strict_order;
    bit          restarted;
    int          max_errors_printed = 20;

    function new();
      strict_order = 1;
      restarted = 1;
      foreach (pair_last[s, d])
        pair_last[s][d] = -1;
    endfunction

    function void fail(string text);
      error_count++;
      if (error_count <= max_errors_printed)
        $display("BENCH ERROR model: %s", text);
    endfunction

    // Engine's tdata for a new record. Every payload bit is random, so that a stuck or swapped data bit
    // anywhere shows, and bits 31:0 are drawn again until they name no record seen before. Header bits
    // that the stop overwrites are filled with noise.
    function record_t make_tdata(int source, int dest);
      record_t     data;
      int unsigned serial;
      for (int w = 0; w < 8; w++)
        data[w * 32 +: 32] = $urandom;
      do
        serial = $urandom;
      while (serial == 0 || issued.exists(serial));
      issued[serial] = 1'b1;
      data[254:252] = dest[2:0];
      data[31:0] = serial;
      return data;
    endfunction

    // Ingress handshake on engine port source
    function void accept(int source, record_t tdata, longint cycle);
      ring_record item = new();
      int dest = tdata[254:252];
      item.serial = tdata[31:0];
      item.source = source;
      item.dest = dest;
      item.ingress_cycle = cycle;
      item.pair_index = pair_sent[source][dest];
      item.expected = tdata;
      item.expected[255] = 1'b0;
      item.expected[251:249] = source[2:0];
      item.expected[248] = 1'b0;
      item.discardable = !restarted;
      pair_sent[source][dest]++;
      accepted_count[source]++;
      if (outstanding.exists(item.serial) || retired.exists(item.serial))
        fail($sformatf("serial %0d offered twice by the bench", item.serial));
      outstanding[item.serial] = item;
    endfunction

    // Egress handshake on engine port engine; returns the record's hop count, or -1
    function int deliver(int engine, record_t tdata, longint cycle);
      int unsigned serial = tdata[31:0];
      ring_record item;
      if (!outstanding.exists(serial)) begin
        if (discarded.exists(serial))
          fail($sformatf("cycle %0d engine %0d: record %0d from before a reset delivered after the restart", cycle,
                         engine, serial));
        else if (retired.exists(serial))
          fail($sformatf("cycle %0d engine %0d: record %0d delivered twice", cycle, engine, serial));
        else
          fail($sformatf("cycle %0d engine %0d: unknown record %h", cycle, engine, tdata));
        return -1;
      end
      item = outstanding[serial];
      if (engine != item.dest)
        fail($sformatf("cycle %0d: record %0d for stop %0d delivered at engine %0d", cycle, serial, item.dest, engine));
      if (tdata !== item.expected)
        fail($sformatf("cycle %0d engine %0d: record %0d is %h, expected %h", cycle, engine, serial, tdata, item.expected));
      if (!item.discardable) begin
        if (strict_order && longint'(item.pair_index) <= pair_last[item.source][item.dest])
          fail($sformatf("cycle %0d: record %0d (%0d to %0d, index %0d) after index %0d", cycle, serial, item.source,
                         item.dest, item.pair_index, pair_last[item.source][item.dest]));
        if (longint'(item.pair_index) > pair_last[item.source][item.dest])
          pair_last[item.source][item.dest] = item.pair_index;
      end
      delivered_count[engine]++;
      pair_delivered[item.source][item.dest]++;
      retired[serial] = 1;
      outstanding.delete(serial);
      return hops(item.source, item.dest);
    endfunction

    function longint ingress_of(record_t tdata);
      int unsigned serial = tdata[31:0];
      if (outstanding.exists(serial))
        return outstanding[serial].ingress_cycle;
      return -1;
    endfunction

    // A reset or a memory test starts: everything in flight may vanish until the ring restarts.
    function void discard_in_flight();
      foreach (outstanding[serial])
        outstanding[serial].discardable = 1;
      restarted = 0;
    endfunction

    // The ring runs again: records from before may no longer appear.
    function void restart();
      int unsigned serials[$];
      foreach (outstanding[serial])
        if (outstanding[serial].discardable)
          serials.push_back(serial);
      foreach (serials[i]) begin
        retired[serials[i]] = 1;
        discarded[serials[i]] = 1;
        outstanding.delete(serials[i]);
        discarded_count++;
      end
      restarted = 1;
    endfunction

    function int pending();
      return outstanding.num();
    endfunction

    function int pending_for(int dest);
      int count = 0;
      foreach (outstanding[serial])
        if (outstanding[serial].dest == dest)
          count++;
      return count;
    endfunction

    function int pending_from(int source);
      int count = 0;
      foreach (outstanding[serial])
        if (outstanding[serial].source == source)
          count++;
      return count;
    endfunction

    function int pending_pair(int source, int dest);
      int count = 0;
      foreach (outstanding[serial])
        if (outstanding[serial].source == source && outstanding[serial].dest == dest)
          count++;
      return count;
    endfunction

    function void final_check(string when);
      int shown = 0;
      foreach (outstanding[serial]) begin
        if (shown < 8)
          $display("BENCH ERROR model: %s: record %0d (%0d to %0d, ingress cycle %0d) never delivered", when, serial,
                   outstanding[serial].source, outstanding[serial].dest, outstanding[serial].ingress_cycle);
        shown++;
      end
      if (shown > 0)
        fail($sformatf("%s: %0d records lost", when, shown));
    endfunction

    // CAPACITY BOUND
    // Largest records per cycle that each stop can send and receive when every source offers its mix at the
    // same rate. weight[s][d] is the share of source s's records that go to d. Each stop takes and delivers
    // at most one record a cycle, and each link carries at most one.
    function void capacity_bound(input real weight[STOPS][STOPS], output real per_dest[STOPS],
                                 output real per_source[STOPS]);
      real scale = 1.0e9;
      real load;
      for (int s = 0; s < STOPS; s++) begin
        load = 0.0;
        for (int d = 0; d < STOPS; d++)
          load += weight[s][d];
        if (load > 0.0 && 1.0 / load < scale)
          scale = 1.0 / load;
      end
      for (int d = 0; d < STOPS; d++) begin
        load = 0.0;
        for (int s = 0; s < STOPS; s++)
          load += weight[s][d];
        if (load > 0.0 && 1.0 / load < scale)
          scale = 1.0 / load;
      end
      for (int link = 0; link < STOPS; link++) begin
        load = 0.0;
        for (int s = 0; s < STOPS; s++)
          for (int d = 0; d < STOPS; d++)
            if (crosses(s, d, link))
              load += weight[s][d];
        if (load > 0.0 && 1.0 / load < scale)
          scale = 1.0 / load;
      end
      for (int d = 0; d < STOPS; d++) begin
        per_dest[d] = 0.0;
        for (int s = 0; s < STOPS; s++)
          per_dest[d] += weight[s][d] * scale;
      end
      for (int s = 0; s < STOPS; s++) begin
        per_source[s] = 0.0;
        for (int d = 0; d < STOPS; d++)
          per_source[s] += weight[s][d] * scale;
      end
    endfunction
  endclass

endpackage
