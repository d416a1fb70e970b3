-- Vector memory pipeline model

const
  PRIME: 2;
  BANKS: 4;
  ROWS: 1;
  ADDRS: 4;
  LANES: 3;
  SLOTS: 2;
  MAX_COUNT: 2;
  FIFO_DEPTH: 1;
  STEAL_AGE: 1;
  -- Cycles a head slot can wait past STEAL_AGE: one for the pulse, up to
  -- LANES - 1 low ready cycles of a replay, two for the bubble to reach S
  -- (the checker finds a counterexample at one less)
  STEAL_SLACK: LANES + 2;
  AGE_LIMIT: STEAL_AGE + STEAL_SLACK;
  QUEUE: 6;
  -- Job kinds explored; make model checks one kind per run
  FILL_JOBS: true;
  DRAIN_JOBS: true;
  STRIDE_ONE_JOBS: true;
  STRIDE_ZERO_JOBS: true;
  STRIDES: 3;
  -- Store patterns: the data of the highest lane on address 0, which
  -- lower lanes on that address write inverted
  PATTERNS: 2;
  VECTOR_CHOICES: 1 + ADDRS * STRIDES * (1 + PATTERNS);

type
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  addr_t: 0..ADDRS-1;
  bit_t: 0..1;
  pass_count_t: 1..LANES;
  hold_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  word_index_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  age_t: 0..AGE_LIMIT+1;
  due_t: 0..LANES+3;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pattern_t: 0..PATTERNS-1;

  -- A word read from a bank: its address, the data bit of address 0, and
  -- the lane or DMA word that read it (reference only)
  word_t: record
    addr: addr_t;
    bit: bit_t;
    lane: lane_t;
    index: word_index_t;
  end;

  request_t: record
    write: boolean;
    base: addr_t;
    stride: addr_t;
    passes: pass_count_t;
    strobe: array[lane_t] of boolean;
    data: array[lane_t] of bit_t;
  end;

  owner_t: enum { NOBODY, LANE, SLOT };

  read_t: record
    owner: owner_t;
    word: word_t;
  end;

  slot_state_t: enum { WAITING, READING, HOLDING };

  slot_rec_t: record
    state: slot_state_t;
    index: word_index_t;
    word: word_t;
  end;

  bank_window_t: record
    used: fill_t;
    slot: array[slot_t] of slot_rec_t;
    age: age_t;
  end;

  load_t: record
    base: addr_t;
    stride: addr_t;
    known: boolean;
    bit: bit_t;
    due: due_t;
  end;

var
  -- request unit
  ready: boolean;
  hold: hold_t;
  steal_pending: boolean;
  r_valid: boolean;
  r_req: request_t;
  a_valid: boolean;
  a_req: request_t;
  a_mask: array[lane_t] of boolean;

  -- read path after the SRAM edge
  macro_out: array[bank_t] of read_t;
  macro_last: boolean;
  dout: array[bank_t] of read_t;
  dout_last: boolean;
  reorder: array[lane_t] of word_t;

  -- memory contents at address 0
  mem0: bit_t;

  -- DMA job, FIFO and window
  job_active: boolean;
  job_fill: boolean;
  job_start: addr_t;
  job_stride: addr_t;
  job_count: count_t;
  job_steal: 0..STEAL_AGE;
  window_next: count_t;
  fabric_count: count_t;
  done_count: count_t;
  written: array[word_index_t] of boolean;
  fifo: array[0..FIFO_DEPTH-1] of word_t;
  window: array[bank_t] of bank_window_t;
  steal_request: boolean;
  steal_wait: boolean;

  -- reference
  ref_bit: bit_t;
  ref_known: boolean;
  loads: array[queue_index_t] of load_t;
  load_count: queue_count_t;
  bubble_line: array[0..2] of boolean;

function lane_addr(base: addr_t; stride: addr_t; lane: lane_t): addr_t;
begin
  return (base + lane * stride) % ADDRS;
end;

function bank_of(addr: addr_t): bank_t;
begin
  return addr % BANKS;
end;

function job_addr(index: word_index_t): addr_t;
begin
  return (job_start + index * job_stride) % ADDRS;
end;

-- Pass count from the stride alone, as the request register computes it
function pass_count(stride: addr_t): pass_count_t;
begin
  if stride % BANKS = 0 then
    return LANES;
  elsif stride % PRIME = 0 then
    return (LANES + PRIME - 1) / PRIME;
  else
    return 1;
  end;
end;

-- Strides: one pass, the partial class with lanes 0 and 2 on one address,
-- and the full replay with every lane on one address
function stride_value(choice: 0..STRIDES-1): addr_t;
begin
  switch choice
    case 0: return 1;
    case 1: return PRIME;
    else return 0;
  end;
end;

function lanes_on_zero(base: addr_t; stride: addr_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if lane_addr(base, stride, l) = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function choice_base(choice: 0..VECTOR_CHOICES-1): addr_t;
begin
  return (choice - 1) / (STRIDES * (1 + PATTERNS));
end;

function choice_stride(choice: 0..VECTOR_CHOICES-1): addr_t;
begin
  return stride_value(((choice - 1) / (1 + PATTERNS)) % STRIDES);
end;

-- 0 for a load, 1 + pattern for a store
function choice_kind(choice: 0..VECTOR_CHOICES-1): 0..PATTERNS;
begin
  return (choice - 1) % (1 + PATTERNS);
end;

function fill_word_on_zero(): boolean;
begin
  return job_active & job_fill & fabric_count < job_count & job_addr(fabric_count) = 0;
end;

function fifo_used(): count_t;
begin
  if job_fill then
    return fabric_count - window_next;
  else
    return done_count - fabric_count;
  end;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.owner := NOBODY;
end;

procedure clear_window();
begin
  for b: bank_t do
    undefine window[b];
    window[b].used := 0;
  end;
end;

-- Remove the oldest slot of a bank
procedure pop_slot(b: bank_t);
begin
  if window[b].used = 2 then
    window[b].slot[0] := window[b].slot[1];
  end;
  undefine window[b].slot[window[b].used - 1];
  window[b].used := window[b].used - 1;
end;

startstate "reset"
begin
  ready := true;
  hold := 0;
  steal_pending := false;
  r_valid := false;
  undefine r_req;
  a_valid := false;
  undefine a_req;
  undefine a_mask;
  for b: bank_t do
    clear_read(macro_out[b]);
    clear_read(dout[b]);
  end;
  macro_last := false;
  dout_last := false;
  undefine reorder;
  mem0 := 0;
  job_active := false;
  undefine job_fill;
  undefine job_start;
  undefine job_stride;
  undefine job_count;
  undefine job_steal;
  undefine window_next;
  undefine fabric_count;
  undefine done_count;
  undefine written;
  undefine fifo;
  clear_window();
  steal_request := false;
  steal_wait := false;
  ref_bit := 0;
  ref_known := true;
  undefine loads;
  load_count := 0;
  for i: 0..2 do
    bubble_line[i] := false;
  end;
end;

-- Start a job between two core cycles
ruleset stride_choice: 0..2; count_choice: 0..1; fill: boolean do
  rule "dma go"
    !job_active
    & stride_choice != 1
    & (fill -> FILL_JOBS) & (!fill -> DRAIN_JOBS)
    & (count_choice = 1 & stride_choice = 0 -> STRIDE_ONE_JOBS)
    & (count_choice = 1 & stride_choice = 2 -> STRIDE_ZERO_JOBS)
    & (count_choice = 0 -> (stride_choice = 0 & fill))
  ==>
  begin
    -- COUNT 0 ends at once
    if count_choice = 1 then
      job_active := true;
      job_fill := fill;
      -- address 0 is word 1 of a stride-1 job and no word of a stride-0 job
      job_start := ADDRS - 1;
      job_stride := stride_value(stride_choice);
      job_count := MAX_COUNT;
      job_steal := STEAL_AGE;
      window_next := 0;
      fabric_count := 0;
      done_count := 0;
      for k: word_index_t do
        written[k] := false;
      end;
      if job_steal > 0 then
        for b: bank_t do
          window[b].age := 0;
        end;
      end;
    end;
  end;
end;

-- One core cycle: the combinational work of the cycle, then its edge
ruleset choice: 0..VECTOR_CHOICES-1; fabric: 0..2 do
  rule "core cycle"
    (choice = 0 | choice_kind(choice) <= 1
     | lanes_on_zero(choice_base(choice), choice_stride(choice)) > 0)
    & (fabric > 0 -> job_active)
    & (fabric = 2 -> fill_word_on_zero())
    & (fill_word_on_zero() -> fabric > 0)
    & (fabric = 1 & job_active -> (!job_fill | fill_word_on_zero()))
  ==>
  var
    base: addr_t;
    stride: addr_t;
    kind: 0..PATTERNS;
    served: array[lane_t] of boolean;
    bank_lane: array[bank_t] of boolean;
    grant: array[bank_t] of boolean;
    head: array[bank_t] of slot_t;
    users: 0..LANES+1;
    accept: boolean;
    new_req: request_t;
    next_hold: 0..LANES;
    last_pass: boolean;
    last_enabled: lane_t;
    entry: load_t;
    a: addr_t;
    k: word_index_t;
    b: bank_t;
    s: slot_t;
    aged: boolean;
    all_served: boolean;
    new_macro: array[bank_t] of read_t;
    a_addr: array[lane_t] of addr_t;
  begin
    if a_valid then
      for l: lane_t do
        a_addr[l] := lane_addr(a_req.base, a_req.stride, l);
      end;
    end;

    -- S: lowest unserved lane of every bank
    for l: lane_t do
      served[l] := false;
    end;
    for bb: bank_t do
      bank_lane[bb] := false;
    end;
    if a_valid then
      for l: lane_t do
        if a_mask[l] then
          b := bank_of(a_addr[l]);
          if !bank_lane[b] then
            bank_lane[b] := true;
            served[l] := true;
          end;
        end;
      end;
    end;

    -- Check the bubble of a forced steal
    if bubble_line[2] then
      assert forall l: lane_t do !served[l] end "steal bubble reaches S with a lane in it";
    end;
    bubble_line[2] := bubble_line[1];
    bubble_line[1] := bubble_line[0];
    bubble_line[0] := false;

    -- Check lane order on one address
    if a_valid then
      for l: lane_t do
        if served[l] then
          for m: lane_t do
            if m < l then
              if a_addr[m] = a_addr[l] then
                assert !a_mask[m] "lane served ahead of a lower lane on its address";
              end;
            end;
          end;
        end;
      end;
    end;

    -- Slot grants on banks that no lane uses
    for bb: bank_t do
      grant[bb] := false;
      undefine head[bb];
      for ss: slot_t do
        if isundefined(head[bb]) & ss < window[bb].used then
          if window[bb].slot[ss].state = WAITING then
            head[bb] := ss;
          end;
        end;
      end;
      if !isundefined(head[bb]) & !bank_lane[bb] then
        grant[bb] := true;
      end;
    end;

    -- Check one access per bank
    for bb: bank_t do
      users := 0;
      if grant[bb] then
        users := 1;
      end;
      for l: lane_t do
        if served[l] then
          if bank_of(a_addr[l]) = bb then
            users := users + 1;
          end;
        end;
      end;
      assert users <= 1 "two accesses to one bank in one cycle";
    end;

    -- Age the load references by one cycle
    for q: queue_index_t do
      if q < load_count then
        assert loads[q].due > 0 "load response missing at its latency";
        loads[q].due := loads[q].due - 1;
      end;
    end;

    -- X: read crossbar into the reorder register and the drain slots
    for bb: bank_t do
      if dout[bb].owner = LANE then
        reorder[dout[bb].word.lane] := dout[bb].word;
      elsif dout[bb].owner = SLOT then
        k := dout[bb].word.index;
        undefine s;
        for ss: slot_t do
          if ss < window[bb].used then
            if window[bb].slot[ss].index = k & window[bb].slot[ss].state = READING then
              s := ss;
            end;
          end;
        end;
        assert !isundefined(s) "drain data for a slot that is not reading";
        window[bb].slot[s].state := HOLDING;
        window[bb].slot[s].word := dout[bb].word;
      end;
    end;
    if dout_last then
      -- Check the response against the oldest load
      assert load_count > 0 "response with no load outstanding";
      entry := loads[0];
      assert entry.due = 0 "response before its latency";
      for l: lane_t do
        assert !isundefined(reorder[l].addr) "response lane not collected";
        a := lane_addr(entry.base, entry.stride, l);
        assert reorder[l].addr = a & reorder[l].lane = l "response lane carries another lane's word";
        if a = 0 & entry.known then
          assert reorder[l].bit = entry.bit "load returns stale data";
        end;
        for m: lane_t do
          if a = 0 & lane_addr(entry.base, entry.stride, m) = 0 then
            assert reorder[l].bit = reorder[m].bit "lanes on one address return different words";
          end;
        end;
      end;
      for q: queue_index_t do
        if q + 1 < load_count then
          loads[q] := loads[q + 1];
        end;
      end;
      undefine loads[load_count - 1];
      load_count := load_count - 1;
      undefine reorder;
    end;

    -- D: DOUT registers take the macro outputs
    dout := macro_out;
    dout_last := macro_last;

    -- SRAM edge: reads first, then writes
    for bb: bank_t do
      clear_read(new_macro[bb]);
    end;
    if a_valid & !a_req.write then
      for l: lane_t do
        if served[l] then
          a := a_addr[l];
          b := bank_of(a);
          new_macro[b].owner := LANE;
          new_macro[b].word.addr := a;
          new_macro[b].word.lane := l;
          if a = 0 then
            new_macro[b].word.bit := mem0;
          end;
        end;
      end;
    end;
    for bb: bank_t do
      if grant[bb] & !job_fill then
        s := head[bb];
        k := window[bb].slot[s].index;
        a := job_addr(k);
        new_macro[bb].owner := SLOT;
        new_macro[bb].word.addr := a;
        new_macro[bb].word.index := k;
        if a = 0 then
          new_macro[bb].word.bit := mem0;
        end;
        window[bb].slot[s].state := READING;
      end;
    end;
    if a_valid & a_req.write then
      for l: lane_t do
        if served[l] & a_addr[l] = 0 then
          if a_req.strobe[l] then
            mem0 := a_req.data[l];
          end;
        end;
      end;
    end;
    for bb: bank_t do
      if grant[bb] & job_fill then
        assert head[bb] = 0 "fill slot served out of order";
        k := window[bb].slot[0].index;
        a := job_addr(k);
        assert bank_of(a) = bb "fill word in the wrong bank";
        assert !written[k] "fill word written twice";
        for j: word_index_t do
          if j < k & job_addr(j) = a then
            assert written[j] "fill words on one address written out of order";
          end;
        end;
        written[k] := true;
        if a = 0 then
          mem0 := window[bb].slot[0].word.bit;
          -- DMA and vector accesses to one address are not ordered
          ref_known := false;
          for q: queue_index_t do
            if q < load_count then
              loads[q].known := false;
              undefine loads[q].bit;
            end;
          end;
        end;
        pop_slot(bb);
        done_count := done_count + 1;
      end;
    end;
    macro_out := new_macro;

    -- A: next pass of the replay, or the request register moves on
    last_pass := true;
    if a_valid then
      for l: lane_t do
        if a_mask[l] & !served[l] then
          last_pass := false;
        end;
      end;
    end;
    macro_last := a_valid & !a_req.write & last_pass;
    if a_valid & !last_pass then
      for l: lane_t do
        if served[l] then
          a_mask[l] := false;
        end;
      end;
      assert !r_valid "request register overrun during a replay";
    elsif r_valid then
      a_valid := true;
      a_req := r_req;
      for l: lane_t do
        a_mask[l] := true;
      end;
    else
      a_valid := false;
      undefine a_req;
      undefine a_mask;
    end;

    -- R: accept from the port
    accept := ready & choice > 0;
    if accept then
      base := choice_base(choice);
      stride := choice_stride(choice);
      kind := choice_kind(choice);
      undefine new_req;
      new_req.write := kind > 0;
      new_req.base := base;
      new_req.stride := stride;
      new_req.passes := pass_count(stride);
      if kind > 0 then
        undefine last_enabled;
        for l: lane_t do
          if lane_addr(base, stride, l) = 0 then
            last_enabled := l;
          end;
        end;
        for l: lane_t do
          if lane_addr(base, stride, l) = 0 then
            if l = last_enabled then
              new_req.strobe[l] := true;
              new_req.data[l] := (kind - 1) % 2;
            else
              new_req.strobe[l] := true;
              new_req.data[l] := 1 - (kind - 1) % 2;
            end;
            if new_req.strobe[l] then
              ref_bit := new_req.data[l];
              ref_known := true;
            else
              undefine new_req.data[l];
            end;
          end;
        end;
      else
        assert load_count < QUEUE "too many loads outstanding";
        entry.base := base;
        entry.stride := stride;
        entry.known := ref_known;
        if ref_known then
          entry.bit := ref_bit;
        else
          undefine entry.bit;
        end;
        entry.due := new_req.passes + 3;
        loads[load_count] := entry;
        load_count := load_count + 1;
      end;
      r_valid := true;
      r_req := new_req;
    else
      r_valid := false;
      undefine r_req;
    end;

    -- Ready: low for the extra passes, then once for a pending steal
    if steal_request then
      steal_pending := true;
    end;
    if accept then
      next_hold := r_req.passes - 1;
    else
      next_hold := hold;
    end;
    if next_hold > 0 then
      ready := false;
      hold := next_hold - 1;
    elsif steal_pending then
      ready := false;
      hold := 0;
      steal_pending := false;
      bubble_line[0] := true;
    else
      ready := true;
      hold := 0;
    end;

    if job_active then
      -- Age the oldest waiting slot of every bank
      if job_steal > 0 then
        all_served := true;
        aged := false;
        for bb: bank_t do
          if !isundefined(head[bb]) & !grant[bb] then
            all_served := false;
            if window[bb].age <= AGE_LIMIT then
              window[bb].age := window[bb].age + 1;
            end;
          else
            window[bb].age := 0;
          end;
          if window[bb].age >= job_steal then
            aged := true;
          end;
        end;
        if steal_wait & all_served then
          steal_wait := false;
        end;
        if aged & !steal_wait & !steal_request then
          steal_request := true;
          steal_wait := true;
        else
          steal_request := false;
        end;
      end;

      if job_fill then
        -- Fabric pushes a fill word whenever the FIFO has room
        if fabric_count < job_count & fifo_used() < FIFO_DEPTH then
          k := fabric_count;
          undefine fifo[k % FIFO_DEPTH];
          fifo[k % FIFO_DEPTH].addr := job_addr(k);
          fifo[k % FIFO_DEPTH].index := k;
          if job_addr(k) = 0 then
            fifo[k % FIFO_DEPTH].bit := fabric - 1;
          end;
          fabric_count := fabric_count + 1;
        end;
        -- Window takes the FIFO head into its bank
        if window_next < fabric_count then
          k := window_next;
          b := bank_of(job_addr(k));
          if window[b].used < SLOTS then
            s := window[b].used;
            window[b].slot[s].state := WAITING;
            window[b].slot[s].index := k;
            window[b].slot[s].word := fifo[k % FIFO_DEPTH];
            undefine fifo[k % FIFO_DEPTH];
            window[b].used := window[b].used + 1;
            window_next := window_next + 1;
          end;
        end;
        if done_count = job_count then
          job_active := false;
        end;
      else
        -- Fabric takes a drain word
        if fabric > 0 & fifo_used() > 0 then
          k := fabric_count;
          assert fifo[k % FIFO_DEPTH].index = k & fifo[k % FIFO_DEPTH].addr = job_addr(k)
            "drain word out of address order";
          undefine fifo[k % FIFO_DEPTH];
          fabric_count := fabric_count + 1;
        end;
        -- Oldest drain word enters the FIFO
        if done_count < window_next & fifo_used() < FIFO_DEPTH then
          k := done_count;
          b := bank_of(job_addr(k));
          assert window[b].used > 0 & window[b].slot[0].index = k "drain window lost address order";
          if window[b].slot[0].state = HOLDING then
            fifo[k % FIFO_DEPTH] := window[b].slot[0].word;
            pop_slot(b);
            done_count := done_count + 1;
          end;
        end;
        -- Window takes the next drain address
        if window_next < job_count then
          k := window_next;
          b := bank_of(job_addr(k));
          if window[b].used < SLOTS then
            s := window[b].used;
            window[b].slot[s].state := WAITING;
            window[b].slot[s].index := k;
            window[b].used := window[b].used + 1;
            window_next := window_next + 1;
          end;
        end;
        if fabric_count = job_count then
          job_active := false;
        end;
      end;

      -- Job end
      if !job_active then
        for bb: bank_t do
          assert window[bb].used = 0 "job ends with words in the window";
        end;
        if job_fill then
          for j: word_index_t do
            assert written[j] "fill job ends with a word not written";
          end;
        end;
        undefine job_fill;
        undefine job_start;
        undefine job_stride;
        undefine job_count;
        undefine job_steal;
        undefine window_next;
        undefine fabric_count;
        undefine done_count;
        undefine written;
        undefine fifo;
        clear_window();
        steal_request := false;
        steal_wait := false;
      end;
    end;
  end;
end;

invariant "a forced steal serves every waiting slot in time"
  forall b: bank_t do
    isundefined(window[b].age) | window[b].age <= AGE_LIMIT
  end;
