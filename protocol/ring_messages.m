-- SIZES
const
  STOPS: 3;
  POOL_DEPTH: 2;              -- injection queue head and slot buffer
  EGRESS_DEPTH: 1;
  QUEUE_DEPTH: 3;
  STAGING_DEPTH: 2;           -- spill credits
  REFILL_DEPTH: 1;            -- refills in flight
  AGE_LIMIT: 2;
  HOLD_OFF: 2;                -- reserved slots let pass, STOPS - 1
  WRITE_DELAY: 2;             -- spill to credit return, cycles
  REFILL_DELAY: 2;            -- refill request to egress, cycles
  CLASS2_FILL: 1;
  CLASS3_FILL: 2;
  WAIT_BOUND: 20;              -- AGE_LIMIT + POOL_DEPTH * STOPS * (HOLD_OFF + 1)
  STALL_STOP: 1;
  STALL_LENGTH: 3;
  RESUME_BOUND: 17;
  FREE_RECORDS: 5;

type
  stop_t: 0..STOPS-1;
  offer_t: 0..STOPS;          -- STOPS is no offer
  class_t: 0..3;
  tag_t: 0..2;                -- 0 untagged, 1 first, 2 second of one pair
  age_t: 0..AGE_LIMIT;
  wait_t: 0..WAIT_BOUND+1;
  scenario_t: enum { FREE, STARVE, STALLED, DRAIN };
  offer_vector_t: array[stop_t] of offer_t;
  ready_vector_t: array[stop_t] of boolean;

  slot_t: record
    valid: boolean;
    dest: stop_t;
    reserve: boolean;
    freer: stop_t;            -- source field of an empty reserved slot
    tag: tag_t;
    token: array[stop_t] of class_t;
  end;

  entry_t: record
    dest: stop_t;
    age: age_t;
    wait: wait_t;
    tag: tag_t;
  end;

  timed_t: record
    tag: tag_t;
    timer: 0..2;
  end;

  stop_state_t: record
    pool: array[0..POOL_DEPTH-1] of entry_t;
    pool_count: 0..POOL_DEPTH;
    egress: array[0..EGRESS_DEPTH-1] of tag_t;
    egress_count: 0..EGRESS_DEPTH;
    staging: array[0..STAGING_DEPTH-1] of timed_t;
    staging_count: 0..STAGING_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of tag_t;
    queue_count: 0..QUEUE_DEPTH;
    refill: array[0..REFILL_DEPTH-1] of timed_t;
    refill_count: 0..REFILL_DEPTH;
    hold: 0..HOLD_OFF;
    draining: boolean;
  end;

var
  scenario: scenario_t;
  ring: array[stop_t] of slot_t;   -- slot at each stop's decision stage
  stop: array[stop_t] of stop_state_t;

  -- tagged pair, for loss, duplication and order
  tag_phase: 0..2;
  tag_source: stop_t;
  tag_dest: stop_t;
  first_done: boolean;
  second_done: boolean;
  pair_round: boolean;

  -- issue of a short stall
  stall_left: 0..STALL_LENGTH;
  stall_used: boolean;
  resume_wait: 0..RESUME_BOUND+1;
  budget: 0..FREE_RECORDS;

-- HELPERS
function fill(s: stop_t): 0..QUEUE_DEPTH+STAGING_DEPTH+REFILL_DEPTH;
begin
  return stop[s].staging_count + stop[s].queue_count + stop[s].refill_count;
end;

-- A short stall on the real ring stays far below both thresholds, so the
-- neighbour-traffic scenario leaves them out and sees the draining rule alone.
function class_of(s: stop_t): class_t;
begin
  if stop[s].draining then
    return 3;
  elsif scenario != DRAIN & fill(s) >= CLASS3_FILL then
    return 3;
  elsif scenario != DRAIN & fill(s) >= CLASS2_FILL then
    return 2;
  elsif fill(s) > 0 then
    return 1;
  else
    return 0;
  end;
end;

function eligible(s: stop_t; i: 0..POOL_DEPTH-1; c: class_t): boolean;
begin
  if i >= stop[s].pool_count then
    return false;
  end;
  for j: 0..POOL_DEPTH-1 do
    if j < i & stop[s].pool[j].dest = stop[s].pool[i].dest then
      return false;
    end;
  end;
  if c = 3 then
    return false;
  elsif c = 2 then
    return stop[s].pool[i].age >= AGE_LIMIT;
  else
    return true;
  end;
end;

procedure clear_slot(var x: slot_t);
begin
  x.valid := false;
  undefine x.dest;
  x.reserve := false;
  undefine x.freer;
  undefine x.tag;
end;

procedure deliver(s: stop_t; t: tag_t);
begin
  if t = 1 then
    if tag_phase = 0 | first_done | tag_dest != s then
      error "first tagged record delivered unexpectedly";
    end;
    first_done := true;
  elsif t = 2 then
    if tag_phase != 2 | second_done | tag_dest != s then
      error "second tagged record delivered unexpectedly";
    end;
    if !first_done & !pair_round then
      error "records of one pair delivered out of order";
    end;
    second_done := true;
  end;

  if (tag_phase = 1 & first_done) | (tag_phase = 2 & first_done & second_done) then
    tag_phase := 0;
    undefine tag_source;
    undefine tag_dest;
    first_done := false;
    second_done := false;
    pair_round := false;
  end;
end;

function tagged_copies(t: tag_t): 0..32;
var n: 0..32;
begin
  n := 0;
  for s: stop_t do
    if ring[s].valid & ring[s].tag = t then n := n + 1; end;
    for i: 0..POOL_DEPTH-1 do
      if i < stop[s].pool_count & stop[s].pool[i].tag = t then n := n + 1; end;
    end;
    for i: 0..EGRESS_DEPTH-1 do
      if i < stop[s].egress_count & stop[s].egress[i] = t then n := n + 1; end;
    end;
    for i: 0..STAGING_DEPTH-1 do
      if i < stop[s].staging_count & stop[s].staging[i].tag = t then n := n + 1; end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < stop[s].queue_count & stop[s].queue[i] = t then n := n + 1; end;
    end;
    for i: 0..REFILL_DEPTH-1 do
      if i < stop[s].refill_count & stop[s].refill[i].tag = t then n := n + 1; end;
    end;
  end;
  return n;
end;

function records_for(d: stop_t): 0..64;
var n: 0..64;
begin
  n := fill(d) + stop[d].egress_count;
  for s: stop_t do
    if ring[s].valid & ring[s].dest = d then n := n + 1; end;
    for i: 0..POOL_DEPTH-1 do
      if i < stop[s].pool_count & stop[s].pool[i].dest = d then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ONE RING CYCLE
procedure cycle(offer: offer_vector_t; ready: ready_vector_t; tag_first: boolean);
var
  next_ring: array[stop_t] of slot_t;
  classes: array[stop_t] of class_t;
  fills: array[stop_t] of 0..QUEUE_DEPTH+STAGING_DEPTH+REFILL_DEPTH;
  x: slot_t;
  elig: array[0..POOL_DEPTH-1] of boolean;
  pick: 0..POOL_DEPTH;      -- POOL_DEPTH is none
  oldest: 0..POOL_DEPTH;
  consumed: boolean;
  marked_free: boolean;
  free_slot: boolean;
  reserved: boolean;
  starving: boolean;
  t: tag_t;
  nxt: stop_t;
begin
  for s: stop_t do
    classes[s] := class_of(s);
    fills[s] := fill(s);
  end;

  for s: stop_t do
    alias st: stop[s] do

    -- egress to engine
    if ready[s] & st.egress_count > 0 then
      t := st.egress[0];
      for i: 0..EGRESS_DEPTH-1 do
        if i + 1 < st.egress_count then
          st.egress[i] := st.egress[i+1];
        end;
      end;
      st.egress_count := st.egress_count - 1;
      undefine st.egress[st.egress_count];
      deliver(s, t);
      if fills[s] > 0 then
        st.draining := true;
      end;
    end;

    -- rule 1 and 2: consume or pass
    x := ring[s];
    consumed := false;
    marked_free := false;
    if x.valid & x.dest = s then
      if st.egress_count + st.refill_count < EGRESS_DEPTH & fills[s] = 0 then
        st.egress[st.egress_count] := x.tag;
        st.egress_count := st.egress_count + 1;
        consumed := true;
      elsif st.staging_count < STAGING_DEPTH & fills[s] < QUEUE_DEPTH then
        st.staging[st.staging_count].tag := x.tag;
        st.staging[st.staging_count].timer := WRITE_DELAY;
        st.staging_count := st.staging_count + 1;
        consumed := true;
      else
        if x.tag != 0 then
          pair_round := true;
        end;
      end;
      if consumed then
        marked_free := x.reserve;
        clear_slot(x);
      end;
    end;

    -- rule 8: reservation back at its freeing stop
    if !x.valid & x.reserve & !marked_free then
      if isundefined(x.freer) then
        error "reserved slot without a freeing stop";
      end;
      if x.freer = s then
        x.reserve := false;
        undefine x.freer;
      end;
    end;
    reserved := !x.valid & x.reserve;

    -- oldest eligible waiting record
    oldest := POOL_DEPTH;
    for i: 0..POOL_DEPTH-1 do
      if i < st.pool_count then
        elig[i] := eligible(s, i, x.token[st.pool[i].dest]);
      else
        elig[i] := false;
      end;
      if elig[i] & oldest = POOL_DEPTH then
        oldest := i;
      end;
    end;

    -- rules 3, 6 and 7: insert
    pick := POOL_DEPTH;
    free_slot := !x.valid & !reserved & !marked_free;
    if oldest != POOL_DEPTH then
      if free_slot then
        pick := oldest;
      elsif (marked_free | reserved) & st.hold = 0 & st.pool[oldest].age >= AGE_LIMIT then
        pick := oldest;
        st.hold := HOLD_OFF;
      end;
    end;

    -- rule 5: starving stop marks passing records
    starving := oldest != POOL_DEPTH & pick = POOL_DEPTH;
    if starving then
      starving := st.pool[oldest].age >= AGE_LIMIT;
    end;
    if starving & x.valid then
      x.reserve := true;
    end;

    -- rule 6: freed marked slot leaves reserved
    if marked_free & pick = POOL_DEPTH then
      x.reserve := true;
      x.freer := s;
    end;

    -- rule 7: hold-off counts reserved slots that pass
    if reserved & pick = POOL_DEPTH & st.hold > 0 then
      st.hold := st.hold - 1;
    end;

    -- waiting records
    for i: 0..POOL_DEPTH-1 do
      if elig[i] & i != pick & scenario = STARVE then
        if st.pool[i].wait <= WAIT_BOUND then
          st.pool[i].wait := st.pool[i].wait + 1;
        end;
      end;
      if i < st.pool_count & st.pool[i].age < AGE_LIMIT then
        st.pool[i].age := st.pool[i].age + 1;
      end;
    end;

    if pick != POOL_DEPTH then
      x.valid := true;
      x.dest := st.pool[pick].dest;
      x.tag := st.pool[pick].tag;
      x.reserve := false;
      undefine x.freer;
      for i: 0..POOL_DEPTH-1 do
        if i >= pick & i + 1 < st.pool_count then
          st.pool[i] := st.pool[i+1];
        end;
      end;
      st.pool_count := st.pool_count - 1;
      undefine st.pool[st.pool_count];
    end;

    -- own token field
    x.token[s] := classes[s];
    -- a stop never reads its own field, so it is idle until rewritten
    nxt := (s + 1) % STOPS;
    undefine x.token[nxt];
    next_ring[nxt] := x;

    -- refill arrives in the egress
    for i: 0..REFILL_DEPTH-1 do
      if i < st.refill_count then
        st.refill[i].timer := st.refill[i].timer - 1;
      end;
    end;
    if st.refill_count > 0 then
      if st.refill[0].timer = 0 then
        if st.egress_count >= EGRESS_DEPTH then
          error "refill arrived with no egress room";
        end;
        st.egress[st.egress_count] := st.refill[0].tag;
        st.egress_count := st.egress_count + 1;
        for i: 0..REFILL_DEPTH-1 do
          if i + 1 < st.refill_count then
            st.refill[i] := st.refill[i+1];
          end;
        end;
        st.refill_count := st.refill_count - 1;
        undefine st.refill[st.refill_count];
      end;
    end;

    -- spill written, credit returns
    for i: 0..STAGING_DEPTH-1 do
      if i < st.staging_count then
        st.staging[i].timer := st.staging[i].timer - 1;
      end;
    end;
    if st.staging_count > 0 then
      if st.staging[0].timer = 0 then
        if st.queue_count >= QUEUE_DEPTH then
          error "spill write with the queue full";
        end;
        st.queue[st.queue_count] := st.staging[0].tag;
        st.queue_count := st.queue_count + 1;
        for i: 0..STAGING_DEPTH-1 do
          if i + 1 < st.staging_count then
            st.staging[i] := st.staging[i+1];
          end;
        end;
        st.staging_count := st.staging_count - 1;
        undefine st.staging[st.staging_count];
      end;
    end;

    -- refill request
    if st.queue_count > 0 & st.refill_count < REFILL_DEPTH & st.egress_count + st.refill_count < EGRESS_DEPTH then
      st.refill[st.refill_count].tag := st.queue[0];
      st.refill[st.refill_count].timer := REFILL_DELAY;
      st.refill_count := st.refill_count + 1;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < st.queue_count then
          st.queue[i] := st.queue[i+1];
        end;
      end;
      st.queue_count := st.queue_count - 1;
      undefine st.queue[st.queue_count];
    end;

    if fill(s) = 0 then
      st.draining := false;
    end;

    -- ingress
    if offer[s] != STOPS & st.pool_count < POOL_DEPTH then
      alias e: st.pool[st.pool_count] do
        e.dest := offer[s];
        e.age := 0;
        if scenario = STARVE then
          e.wait := 0;
        end;
        e.tag := 0;
        if s = 0 & tag_first then
          if tag_phase = 0 then
            e.tag := 1;
            tag_phase := 1;
            tag_source := s;
            tag_dest := offer[s];
          elsif tag_phase = 1 & tag_dest = offer[s] & !first_done then
            e.tag := 2;
            tag_phase := 2;
          end;
        end;
      end;
      st.pool_count := st.pool_count + 1;
    end;

    end;
  end;

  ring := next_ring;
end;

-- ENVIRONMENT
-- Offers are relative: 0 none, 1 to the next stop, 2 to the one after.
function target(s: stop_t; a: 0..2): offer_t;
begin
  if a = 0 then
    return STOPS;
  else
    return (s + a) % STOPS;
  end;
end;

procedure step(a0: 0..2; a1: 0..2; a2: 0..2; r0: boolean; r1: boolean; r2: boolean; tag_first: boolean);
var
  offer: offer_vector_t;
  ready: ready_vector_t;
begin
  offer[0] := target(0, a0);
  offer[1] := target(1, a1);
  offer[2] := target(2, a2);
  ready[0] := r0;
  ready[1] := r1;
  ready[2] := r2;
  cycle(offer, ready, tag_first);
end;

-- Every stop sends anywhere and engines 1 and 2 may hold off, but only FREE_RECORDS records enter.
ruleset a0: 0..2; a1: 0..2; a2: 0..2; r1: boolean; r2: boolean; tag_first: boolean do
  rule "free traffic"
    scenario = FREE & (!tag_first | a0 != 0)
    & (a0 != 0 ? 1 : 0) + (a1 != 0 ? 1 : 0) + (a2 != 0 ? 1 : 0) <= budget
  ==>
  begin
    budget := budget - ((a0 != 0 ? 1 : 0) + (a1 != 0 ? 1 : 0) + (a2 != 0 ? 1 : 0));
    step(a0, a1, a2, true, r1, r2, tag_first);
  end;
end;

-- Stops 1 and 2 exchange records, so every slot reaching stop 0 is occupied.
ruleset a0: 0..2; tag_first: boolean do
  rule "starvation pattern"
    scenario = STARVE & (!tag_first | a0 != 0)
  ==>
  begin
    step(a0, 1, 2, true, true, true, tag_first);
  end;
end;

ruleset a0: 0..2; a2: 0..2 do
  rule "engine stalled for good"
    scenario = STALLED
  ==>
  begin
    step(a0, 0, a2, STALL_STOP != 0, STALL_STOP != 1, STALL_STOP != 2, false);
  end;
end;

-- Every stop sends to the next one, and one engine stalls once, briefly.
ruleset stall_now: boolean; tag_first: boolean do
  rule "neighbour traffic"
    scenario = DRAIN & (!stall_now | !stall_used)
  ==>
  begin
    if stall_now then
      stall_used := true;
      stall_left := STALL_LENGTH;
    end;

    step(1, 1, 1, STALL_STOP != 0 | stall_left = 0, STALL_STOP != 1 | stall_left = 0, STALL_STOP != 2 | stall_left = 0, tag_first);

    if stall_left > 0 then
      stall_left := stall_left - 1;
    elsif stall_used & fill(STALL_STOP) > 0 then
      if resume_wait <= RESUME_BOUND then
        resume_wait := resume_wait + 1;
      end;
    else
      resume_wait := 0;
    end;
  end;
end;

-- START
ruleset sc: scenario_t do
  startstate "reset"
  begin
    scenario := sc;
    for s: stop_t do
      clear_slot(ring[s]);
      for d: stop_t do
        if d != s then
          ring[s].token[d] := 0;
        end;
      end;
      undefine stop[s];
      stop[s].pool_count := 0;
      stop[s].egress_count := 0;
      stop[s].staging_count := 0;
      stop[s].queue_count := 0;
      stop[s].refill_count := 0;
      stop[s].hold := 0;
      stop[s].draining := false;
    end;
    tag_phase := 0;
    undefine tag_source;
    undefine tag_dest;
    first_done := false;
    second_done := false;
    pair_round := false;
    stall_left := 0;
    stall_used := false;
    resume_wait := 0;
    budget := (sc = FREE ? FREE_RECORDS : 0);
  end;
end;

-- PROPERTIES
invariant "first tagged record neither lost nor duplicated"
  tagged_copies(1) = ((tag_phase >= 1 & !first_done) ? 1 : 0);

invariant "second tagged record neither lost nor duplicated"
  tagged_copies(2) = ((tag_phase = 2 & !second_done) ? 1 : 0);

invariant "queue bound"
  forall s: stop_t do fill(s) <= QUEUE_DEPTH end;

invariant "egress never overbooked"
  forall s: stop_t do stop[s].egress_count + stop[s].refill_count <= EGRESS_DEPTH end;

invariant "eligible wait bound"
  forall s: stop_t do forall i: 0..POOL_DEPTH-1 do
    scenario != STARVE | i >= stop[s].pool_count | stop[s].pool[i].wait <= WAIT_BOUND
  end end;

invariant "delivery resumes after a short stall"
  resume_wait <= RESUME_BOUND;

liveness "every record can be delivered"
  scenario != FREE | forall d: stop_t do records_for(d) = 0 end;

liveness "live stops keep delivering with one engine stalled"
  scenario != STALLED | forall d: stop_t do d = STALL_STOP | records_for(d) = 0 end;

liveness "starving stop inserts"
  scenario != STARVE | stop[0].pool_count = 0;

liveness "direct delivery resumes"
  scenario != DRAIN | (stall_used & stall_left = 0 & fill(STALL_STOP) = 0);
