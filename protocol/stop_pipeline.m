-- SIZES
const
  EGRESS_DEPTH: 2;
  ROWS: 3;                    -- queue rows per stop
  CREDITS: 2;                 -- staging FIFO entries
  REFILLS: 2;                 -- refills in flight per stop
  REFILL_BOUND: 6;
  RECORDS: 5;                 -- arrivals per stop
  PIPE_LATENCY: 4;            -- refill_req to refill register with no wait at the port
  FILL_UNTIL_EGRESS: true;    -- a refill counts in the fill until it enters the egress

type
  side_t: 0..1;               -- upper and lower stop of the bank
  row_t: 0..ROWS-1;
  wait_t: 0..REFILL_BOUND-PIPE_LATENCY+1;

  tile_t: record
    link_in: boolean;         -- only records for this stop are modelled
    decision: boolean;
    link_out_class: 0..3;     -- own token field written at link-out
    spill: boolean;           -- spill_valid register
    credits: 0..CREDITS;
    written: 0..ROWS;         -- refillable records
    fill: 0..ROWS;
    refill_req: boolean;
    inflight_count: 0..REFILLS;   -- requested, not yet in the egress
    refill: boolean;          -- refill register, feeds the delivery leg
    egress_count: 0..EGRESS_DEPTH;
  end;

  bank_side_t: record
    request: boolean;         -- bank's request register
    waits: array[0..REFILLS-1] of wait_t;   -- cycles each read has waited for the port
    pending: 0..REFILLS;
    staging_count: 0..CREDITS;
    rows: array[row_t] of boolean;    -- written and not yet read
    write_pointer: row_t;
    read_pointer: row_t;
    spill_credit: boolean;
    refill_valid: boolean;    -- macro output valid for this stop
  end;

var
  tile: array[side_t] of tile_t;
  bank: array[side_t] of bank_side_t;
  read_priority: side_t;      -- wins the next read tie
  write_priority: side_t;
  passed: boolean;            -- a record went round
  budget: array[side_t] of 0..RECORDS;

-- HELPERS
function class_of(f: 0..ROWS): 0..3;
begin
  if f = 0 then
    return 0;
  elsif f >= ROWS - 1 then
    return 3;
  else
    return 1;
  end;
end;

procedure push_egress(var t: tile_t);
begin
  if t.egress_count >= EGRESS_DEPTH then
    error "egress overflow";
  end;
  t.egress_count := t.egress_count + 1;
end;

-- ONE CYCLE
-- All registers are read as they stand at the start of the cycle and written at its end.
ruleset arrive0: boolean; arrive1: boolean; ready0: boolean; ready1: boolean do
  rule "cycle"
    (!arrive0 | budget[0] > 0) & (!arrive1 | budget[1] > 0)
  ==>
  var
    nt: array[side_t] of tile_t;
    nb: array[side_t] of bank_side_t;
    arrive: array[side_t] of boolean;
    ready: array[side_t] of boolean;
    room: boolean;
    leg_busy: boolean;
    reader: 0..2;             -- 2 is none
    writer: 0..2;
  begin
    nt := tile;
    nb := bank;
    arrive[0] := arrive0;
    arrive[1] := arrive1;
    ready[0] := ready0;
    ready[1] := ready1;

    -- BANK PORT
    -- reads before writes, a tie between reads alternates
    reader := 2;
    if bank[0].pending > 0 & bank[1].pending > 0 then
      reader := read_priority;
      read_priority := 1 - read_priority;
    elsif bank[0].pending > 0 then
      reader := 0;
    elsif bank[1].pending > 0 then
      reader := 1;
    end;

    writer := 2;
    if reader = 2 then
      if bank[0].staging_count > 0 & bank[1].staging_count > 0 then
        writer := write_priority;
        write_priority := 1 - write_priority;
      elsif bank[0].staging_count > 0 then
        writer := 0;
      elsif bank[1].staging_count > 0 then
        writer := 1;
      end;
    end;

    for s: side_t do
      alias b: bank[s] do
      alias n: nb[s] do

      -- request register into the arbiter
      n.request := tile[s].refill_req;
      for i: 0..REFILLS-1 do
        if i < b.pending then
          if b.waits[i] <= REFILL_BOUND - PIPE_LATENCY then
            n.waits[i] := b.waits[i] + 1;
          end;
        end;
      end;

      -- macro read, data valid in the next cycle
      n.refill_valid := false;
      if reader = s then
        if !b.rows[b.read_pointer] then
          error "read of an unwritten row";
        end;
        n.refill_valid := true;
        n.rows[b.read_pointer] := false;
        n.read_pointer := (b.read_pointer + 1) % ROWS;
        if b.waits[0] > REFILL_BOUND - PIPE_LATENCY then
          error "refill later than its bound";
        end;
        for i: 0..REFILLS-1 do
          if i + 1 < b.pending then
            n.waits[i] := n.waits[i+1];
          end;
        end;
        n.pending := n.pending - 1;
        undefine n.waits[n.pending];
      end;

      if b.request then
        if n.pending >= REFILLS then
          error "more reads pending than refills in flight";
        end;
        n.waits[n.pending] := 0;
        n.pending := n.pending + 1;
      end;

      -- macro write, credit returns in the next cycle
      n.spill_credit := false;
      if writer = s then
        if b.rows[b.write_pointer] then
          error "write over an unread row";
        end;
        n.rows[b.write_pointer] := true;
        n.write_pointer := (b.write_pointer + 1) % ROWS;
        n.staging_count := n.staging_count - 1;
        n.spill_credit := true;
      end;

      -- staging FIFO takes the spill port
      if tile[s].spill then
        if n.staging_count >= CREDITS then
          error "spill with the staging FIFO full";
        end;
        n.staging_count := n.staging_count + 1;
      end;

      end;
      end;
    end;

    -- TILES
    for s: side_t do
      alias t: tile[s] do
      alias n: nt[s] do

      -- egress pop, driven by tready in the same cycle
      if ready[s] & t.egress_count > 0 then
        n.egress_count := n.egress_count - 1;
      end;

      -- delivery leg: refill register into the egress
      leg_busy := false;
      if t.refill then
        leg_busy := true;
        push_egress(n);
        if t.inflight_count = 0 then
          error "refill with none in flight";
        end;
        n.inflight_count := n.inflight_count - 1;
        if FILL_UNTIL_EGRESS then
          n.fill := n.fill - 1;
        end;
      end;

      -- decision stage; the egress count is taken before the pop, to keep tready out of the select
      room := t.egress_count + t.inflight_count < EGRESS_DEPTH;
      n.spill := false;
      if t.decision then
        if t.fill = 0 & room then
          if leg_busy then
            error "consume and refill meet on the delivery leg";
          end;
          push_egress(n);
        elsif t.credits > 0 & t.fill < ROWS then
          n.spill := true;
          n.credits := n.credits - 1;
          n.fill := n.fill + 1;
        else
          passed := true;
        end;
      end;
      n.link_out_class := class_of(t.fill);

      -- refill request
      n.refill_req := false;
      if t.written > 0 & t.inflight_count < REFILLS & room then
        n.refill_req := true;
        n.written := n.written - 1;
        n.inflight_count := n.inflight_count + 1;
      end;

      -- refill register takes the bank's read data
      n.refill := bank[s].refill_valid;
      if bank[s].refill_valid & !FILL_UNTIL_EGRESS then
        n.fill := n.fill - 1;
      end;

      -- credit port, counted in the same register
      if bank[s].spill_credit then
        if n.credits >= CREDITS then
          error "spill credit with no spill outstanding";
        end;
        n.credits := n.credits + 1;
        n.written := n.written + 1;
      end;

      -- link-in to decision, and a new arrival
      n.decision := t.link_in;
      n.link_in := arrive[s];
      if arrive[s] then
        budget[s] := budget[s] - 1;
      end;

      end;
      end;
    end;

    tile := nt;
    bank := nb;
  end;
end;

-- START
startstate "reset"
begin
  undefine tile;
  undefine bank;
  for s: side_t do
    tile[s].link_in := false;
    tile[s].decision := false;
    tile[s].link_out_class := 0;
    tile[s].spill := false;
    tile[s].credits := CREDITS;
    tile[s].written := 0;
    tile[s].fill := 0;
    tile[s].refill_req := false;
    tile[s].inflight_count := 0;
    tile[s].refill := false;
    tile[s].egress_count := 0;
    bank[s].request := false;
    bank[s].pending := 0;
    bank[s].staging_count := 0;
    for r: row_t do
      bank[s].rows[r] := false;
    end;
    bank[s].write_pointer := 0;
    bank[s].read_pointer := 0;
    bank[s].spill_credit := false;
    bank[s].refill_valid := false;
  end;
  read_priority := 0;
  write_priority := 0;
  passed := false;
  for s: side_t do
    budget[s] := RECORDS;
  end;
end;

-- PROPERTIES
invariant "refill within its bound"
  forall s: side_t do forall i: 0..REFILLS-1 do
    i >= bank[s].pending | bank[s].waits[i] + PIPE_LATENCY <= REFILL_BOUND
  end end;

invariant "fill matches the records held for the stop"
  forall s: side_t do
    tile[s].fill + (!FILL_UNTIL_EGRESS & tile[s].refill ? 1 : 0)
      = (tile[s].spill ? 1 : 0) + bank[s].staging_count + (bank[s].spill_credit ? 1 : 0)
        + tile[s].written + tile[s].inflight_count
  end;

invariant "credits match the spills outstanding"
  forall s: side_t do
    tile[s].credits + (tile[s].spill ? 1 : 0) + bank[s].staging_count + (bank[s].spill_credit ? 1 : 0) = CREDITS
  end;

liveness "the queue empties"
  forall s: side_t do tile[s].fill = 0 end;
