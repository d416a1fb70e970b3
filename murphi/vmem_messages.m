-- Vector memory message model

const
  PRIME: 2;
  BANKS: 4;
  ADDRS: 4;
  LANES: 3;
  SLOTS: 2;
  MAX_COUNT: 3;
  FIFO_DEPTH: 1;
  PASS_DEPTH: 1;
  STEAL_AGE: 1;
  -- Bank cycles a head slot can wait past STEAL_AGE: the pass already in
  -- the channel and the rest of a replay go first (the checker finds a
  -- counterexample at one less)
  STEAL_SLACK: PASS_DEPTH + LANES - 1;
  AGE_LIMIT: STEAL_AGE + STEAL_SLACK;
  QUEUE: 2;
  STRIDES: 3;
  PATTERNS: 2;
  VECTOR_CHOICES: ADDRS * STRIDES * (1 + PATTERNS);

type
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  addr_t: 0..ADDRS-1;
  bit_t: 0..1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  word_index_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  age_t: 0..AGE_LIMIT+1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pass_index_t: 0..PASS_DEPTH-1;
  pass_count_t: 0..PASS_DEPTH;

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
    strobe: array[lane_t] of boolean;
    data: array[lane_t] of bit_t;
  end;

  -- Request unit to banks: one pass, or the empty cycle of a steal
  pass_kind_t: enum { PASS, BUBBLE };

  pass_msg_t: record
    kind: pass_kind_t;
    req: request_t;
    lanes: array[lane_t] of boolean;
    last: boolean;
  end;

  -- OWING: replay done, the bubble of a steal goes before the next credit
  unit_state_t: enum { FREE, BUSY, OWING };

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
  end;

var
  -- core side of the vector port
  credit: boolean;
  req_msg: request_t;
  rsp_full: boolean;
  rsp_msg: array[lane_t] of word_t;

  -- request unit
  unit_state: unit_state_t;
  unit_req: request_t;
  unit_mask: array[lane_t] of boolean;
  steal_full: boolean;
  steal_pending: boolean;
  pass_count: pass_count_t;
  passes: array[pass_index_t] of pass_msg_t;

  -- banks and reorder register
  mem0: bit_t;
  reorder: array[lane_t] of word_t;

  -- DMA job, FIFO and window
  job_active: boolean;
  job_fill: boolean;
  job_start: addr_t;
  job_stride: addr_t;
  job_steal: 0..STEAL_AGE;
  window_next: count_t;
  fabric_count: count_t;
  done_count: count_t;
  written: array[word_index_t] of boolean;
  fifo: array[0..FIFO_DEPTH-1] of word_t;
  window: array[bank_t] of bank_window_t;
  steal_wait: boolean;

  -- reference
  ref_bit: bit_t;
  ref_known: boolean;
  loads: array[queue_index_t] of load_t;
  load_count: queue_count_t;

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
  return choice / (STRIDES * (1 + PATTERNS));
end;

function choice_stride(choice: 0..VECTOR_CHOICES-1): addr_t;
begin
  return stride_value((choice / (1 + PATTERNS)) % STRIDES);
end;

function choice_kind(choice: 0..VECTOR_CHOICES-1): 0..PATTERNS;
begin
  return choice % (1 + PATTERNS);
end;

function fifo_used(): count_t;
begin
  if job_fill then
    return fabric_count - window_next;
  else
    return done_count - fabric_count;
  end;
end;

procedure pop_slot(b: bank_t);
begin
  if window[b].used = 2 then
    window[b].slot[0] := window[b].slot[1];
  end;
  undefine window[b].slot[window[b].used - 1];
  window[b].used := window[b].used - 1;
end;

procedure clear_window();
begin
  for b: bank_t do
    undefine window[b];
    window[b].used := 0;
  end;
end;

function mid_replay(): boolean;
begin
  return unit_state = BUSY & exists l: lane_t do !unit_mask[l] end;
end;

procedure end_job();
begin
  for b: bank_t do
    assert window[b].used = 0 "job ends with words in the window";
  end;
  if job_fill then
    for j: word_index_t do
      assert written[j] "fill job ends with a word not written";
    end;
  end;
  job_active := false;
  undefine job_fill;
  undefine job_start;
  undefine job_stride;
  undefine job_steal;
  undefine window_next;
  undefine fabric_count;
  undefine done_count;
  undefine written;
  undefine fifo;
  clear_window();
  steal_wait := false;
end;

procedure send_pass(kind: pass_kind_t; lanes_last: boolean);
begin
  assert pass_count < PASS_DEPTH "pass channel overrun";
  undefine passes[pass_count];
  passes[pass_count].kind := kind;
  passes[pass_count].last := lanes_last;
  pass_count := pass_count + 1;
end;

startstate "reset"
begin
  credit := true;
  undefine req_msg;
  rsp_full := false;
  undefine rsp_msg;
  unit_state := FREE;
  undefine unit_req;
  undefine unit_mask;
  steal_full := false;
  steal_pending := false;
  pass_count := 0;
  undefine passes;
  mem0 := 0;
  undefine reorder;
  job_active := false;
  undefine job_fill;
  undefine job_start;
  undefine job_stride;
  undefine job_steal;
  undefine window_next;
  undefine fabric_count;
  undefine done_count;
  undefine written;
  undefine fifo;
  clear_window();
  steal_wait := false;
  ref_bit := 0;
  ref_known := true;
  undefine loads;
  load_count := 0;
end;

-- Core sends a request on its credit
ruleset choice: 0..VECTOR_CHOICES-1 do
  rule "core request"
    credit & load_count < QUEUE
    & (choice_kind(choice) <= 1 | lanes_on_zero(choice_base(choice), choice_stride(choice)) > 0)
  ==>
  var
    base: addr_t;
    stride: addr_t;
    kind: 0..PATTERNS;
    last_enabled: lane_t;
  begin
    base := choice_base(choice);
    stride := choice_stride(choice);
    kind := choice_kind(choice);
    undefine req_msg;
    req_msg.write := kind > 0;
    req_msg.base := base;
    req_msg.stride := stride;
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
            req_msg.strobe[l] := true;
            req_msg.data[l] := (kind - 1) % 2;
          else
            req_msg.strobe[l] := true;
            req_msg.data[l] := 1 - (kind - 1) % 2;
          end;
          if req_msg.strobe[l] then
            ref_bit := req_msg.data[l];
            ref_known := true;
          else
            undefine req_msg.data[l];
          end;
        end;
      end;
    else
      loads[load_count].base := base;
      loads[load_count].stride := stride;
      loads[load_count].known := ref_known;
      if ref_known then
        loads[load_count].bit := ref_bit;
      end;
      load_count := load_count + 1;
    end;
    credit := false;
    -- the request unit takes it at once
    switch unit_state
      case FREE:
        unit_state := BUSY;
        unit_req := req_msg;
        for l: lane_t do
          unit_mask[l] := true;
        end;
      else
        error "request arrives while the request unit holds another";
    end;
    undefine req_msg;
  end;
end;

-- Request unit takes a steal request
rule "request unit takes a steal"
  steal_full & (unit_state != FREE | pass_count < PASS_DEPTH)
==>
begin
  switch unit_state
    case FREE:
      send_pass(BUBBLE, false);
    case BUSY:
      steal_pending := true;
    case OWING:
      -- the owed bubble serves every waiting slot, so a second steal merges
  end;
  steal_full := false;
end;

-- Request unit issues the next pass: the lowest unserved lane of every bank
rule "request unit issues a pass"
  unit_state = BUSY & pass_count < PASS_DEPTH & !steal_full
==>
var
  bank_used: array[bank_t] of boolean;
  b: bank_t;
  a: addr_t;
  last: boolean;
begin
  undefine passes[pass_count];
  for bb: bank_t do
    bank_used[bb] := false;
  end;
  for l: lane_t do
    passes[pass_count].lanes[l] := false;
    if unit_mask[l] then
      a := lane_addr(unit_req.base, unit_req.stride, l);
      b := bank_of(a);
      if !bank_used[b] then
        -- lane order on one address
        for m: lane_t do
          if m < l & lane_addr(unit_req.base, unit_req.stride, m) = a then
            assert !unit_mask[m] "lane served ahead of a lower lane on its address";
          end;
        end;
        bank_used[b] := true;
        passes[pass_count].lanes[l] := true;
      end;
    end;
  end;
  for l: lane_t do
    if passes[pass_count].lanes[l] then
      unit_mask[l] := false;
    end;
  end;
  last := forall l: lane_t do !unit_mask[l] end;
  passes[pass_count].kind := PASS;
  passes[pass_count].req := unit_req;
  passes[pass_count].last := last;
  pass_count := pass_count + 1;
  if last then
    undefine unit_req;
    undefine unit_mask;
    if steal_pending then
      steal_pending := false;
      unit_state := OWING;
    else
      unit_state := FREE;
      assert !credit "credit returned twice";
      credit := true;
    end;
  end;
end;

-- Request unit sends the owed bubble, then the credit
rule "request unit issues a bubble"
  unit_state = OWING & pass_count < PASS_DEPTH
==>
begin
  send_pass(BUBBLE, false);
  unit_state := FREE;
  assert !credit "credit returned twice";
  credit := true;
end;

-- One bank cycle: the oldest pass, or an empty cycle when none waits.
-- A replay's passes reach the banks in consecutive cycles, so no slot
-- access falls between two lanes on one address.
rule "bank cycle"
  !rsp_full
  & (pass_count = 0 -> !mid_replay())
==>
var
  msg: pass_msg_t;
  have_pass: boolean;
  bank_lane: array[bank_t] of boolean;
  grant: array[bank_t] of boolean;
  head: array[bank_t] of slot_t;
  a: addr_t;
  b: bank_t;
  k: word_index_t;
  s: slot_t;
  aged: boolean;
  all_served: boolean;
  entry: load_t;
begin
  have_pass := pass_count > 0;
  if have_pass then
    msg := passes[0];
    for i: pass_index_t do
      if i + 1 < pass_count then
        passes[i] := passes[i + 1];
      end;
    end;
    undefine passes[pass_count - 1];
    pass_count := pass_count - 1;
  else
    undefine msg;
  end;

  -- Lanes of the pass
  for bb: bank_t do
    bank_lane[bb] := false;
  end;
  if have_pass then
    if msg.kind = PASS then
      for l: lane_t do
        if msg.lanes[l] then
          b := bank_of(lane_addr(msg.req.base, msg.req.stride, l));
          assert !bank_lane[b] "two lanes on one bank in one pass";
          bank_lane[b] := true;
        end;
      end;
    end;
  end;

  -- Each bank serves its oldest waiting slot when no lane uses it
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

  -- Lane accesses
  if have_pass then
    if msg.kind = PASS then
      for l: lane_t do
        if msg.lanes[l] then
          a := lane_addr(msg.req.base, msg.req.stride, l);
          if msg.req.write then
            if a = 0 then
              if msg.req.strobe[l] then
                mem0 := msg.req.data[l];
              end;
            end;
          else
            assert isundefined(reorder[l].addr) "lane read twice for one load";
            reorder[l].addr := a;
            reorder[l].lane := l;
            if a = 0 then
              reorder[l].bit := mem0;
            end;
          end;
        end;
      end;
      if !msg.req.write & msg.last then
        rsp_msg := reorder;
        undefine reorder;
        rsp_full := true;
      end;
    end;
  end;

  -- Slot accesses
  for bb: bank_t do
    if grant[bb] then
      s := head[bb];
      k := window[bb].slot[s].index;
      a := job_addr(k);
      assert bank_of(a) = bb "slot word in the wrong bank";
      if job_fill then
        assert s = 0 "fill slot served out of order";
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
      else
        undefine window[bb].slot[s].word;
        window[bb].slot[s].word.addr := a;
        window[bb].slot[s].word.index := k;
        if a = 0 then
          window[bb].slot[s].word.bit := mem0;
        end;
        window[bb].slot[s].state := HOLDING;
      end;
    end;
  end;

  -- Age the oldest waiting slot of every bank and raise a steal
  if job_active then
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
      if aged & !steal_wait then
        assert !steal_full "steal raised while the last one is unread";
        steal_full := true;
        steal_wait := true;
      end;
    end;
    if job_fill & done_count = MAX_COUNT then
      end_job();
    end;
  end;
end;

-- Core takes a response
rule "core takes a response"
  rsp_full
==>
var
  entry: load_t;
  a: addr_t;
begin
  if load_count = 0 then
    error "response with no load outstanding";
  end;
  entry := loads[0];
  for l: lane_t do
    assert !isundefined(rsp_msg[l].addr) "response lane not collected";
    a := lane_addr(entry.base, entry.stride, l);
    assert rsp_msg[l].addr = a & rsp_msg[l].lane = l "response lane carries another lane's word";
    if a = 0 & entry.known then
      assert rsp_msg[l].bit = entry.bit "load returns stale data";
    end;
    for m: lane_t do
      if a = 0 & lane_addr(entry.base, entry.stride, m) = 0 then
        assert rsp_msg[l].bit = rsp_msg[m].bit "lanes on one address return different words";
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
  rsp_full := false;
  undefine rsp_msg;
end;

-- Start a job
ruleset start_choice: 0..1; stride_choice: 0..2; fill: boolean; steal_choice: 0..1 do
  rule "dma go"
    !job_active & stride_choice != 1
  ==>
  begin
    job_active := true;
    job_fill := fill;
    job_start := (ADDRS - start_choice) % ADDRS;
    job_stride := stride_value(stride_choice);
    job_steal := steal_choice * STEAL_AGE;
    window_next := 0;
    fabric_count := 0;
    done_count := 0;
    if fill then
      for k: word_index_t do
        written[k] := false;
      end;
    end;
    if job_steal > 0 then
      for b: bank_t do
        window[b].age := 0;
      end;
    end;
  end;
end;

-- Fabric pushes a fill word into the FIFO
ruleset bit: bit_t do
  rule "fabric sends a fill word"
    job_active & job_fill & fabric_count < MAX_COUNT & fifo_used() < FIFO_DEPTH
    & (bit = 1 -> job_addr(fabric_count) = 0)
  ==>
  var
    k: word_index_t;
  begin
    k := fabric_count;
    undefine fifo[k % FIFO_DEPTH];
    fifo[k % FIFO_DEPTH].addr := job_addr(k);
    fifo[k % FIFO_DEPTH].index := k;
    if job_addr(k) = 0 then
      fifo[k % FIFO_DEPTH].bit := bit;
    end;
    fabric_count := fabric_count + 1;
  end;
end;

-- Window takes the FIFO head into a slot of its bank
rule "window takes a fill word"
  job_active & job_fill & window_next < fabric_count
  & window[bank_of(job_addr(window_next))].used < SLOTS
==>
var
  k: word_index_t;
  b: bank_t;
  s: slot_t;
begin
  k := window_next;
  b := bank_of(job_addr(k));
  s := window[b].used;
  window[b].slot[s].state := WAITING;
  window[b].slot[s].index := k;
  window[b].slot[s].word := fifo[k % FIFO_DEPTH];
  undefine fifo[k % FIFO_DEPTH];
  window[b].used := window[b].used + 1;
  window_next := window_next + 1;
end;

-- Window takes the next drain address
rule "window takes a drain address"
  job_active & !job_fill & window_next < MAX_COUNT
  & window[bank_of(job_addr(window_next))].used < SLOTS
==>
var
  b: bank_t;
  s: slot_t;
begin
  b := bank_of(job_addr(window_next));
  s := window[b].used;
  window[b].slot[s].state := WAITING;
  window[b].slot[s].index := window_next;
  window[b].used := window[b].used + 1;
  window_next := window_next + 1;
end;

-- Oldest drain word enters the FIFO in address order
rule "window retires a drain word"
  job_active & !job_fill & done_count < window_next & fifo_used() < FIFO_DEPTH
==>
var
  k: word_index_t;
  b: bank_t;
begin
  k := done_count;
  b := bank_of(job_addr(k));
  assert window[b].used > 0 & window[b].slot[0].index = k "drain window lost address order";
  if window[b].slot[0].state = HOLDING then
    fifo[k % FIFO_DEPTH] := window[b].slot[0].word;
    pop_slot(b);
    done_count := done_count + 1;
  end;
end;

-- Fabric takes a drain word
rule "fabric takes a drain word"
  job_active & !job_fill & fifo_used() > 0
==>
var
  k: word_index_t;
begin
  k := fabric_count;
  assert fifo[k % FIFO_DEPTH].index = k & fifo[k % FIFO_DEPTH].addr = job_addr(k)
    "drain word out of address order";
  undefine fifo[k % FIFO_DEPTH];
  fabric_count := fabric_count + 1;
  if fabric_count = MAX_COUNT then
    end_job();
  end;
end;

invariant "a forced steal serves every waiting slot in time"
  forall b: bank_t do
    isundefined(window[b].age) | window[b].age <= AGE_LIMIT
  end;
