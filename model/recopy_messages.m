-- ============================================================================
-- recopy_messages.m -- re-copy protocol message model
-- ============================================================================

const
  PAGES:      2;
  LINES:      2;
  WRITES:     3;
  MARK_LIMIT: 1;
  RING:       2;
  FAR_DEPTH:  4;
  OUT_DEPTH:  2;
  FLUSHES:    0;

  -- Broken variants for the failure runs. 0 is the design; the run script
  -- rewrites this line to select another.
  MUTANT:     0;

type
  page_t:    scalarset(PAGES);
  line_t:    0..LINES-1;
  data_t:    0..WRITES;
  pointer_t: 0..LINES;
  marks_t:   0..MARK_LIMIT+1;
  ring_n:    0..RING;
  far_n:     0..FAR_DEPTH;
  out_n:     0..OUT_DEPTH;
  fifo_n:    0..WRITES;
  gen_t:     0..1;

  slot_state: enum { FREE, REQUEST, WAIT, COPY, ABORT };
  out_kind:   enum { VERDICT, GRANT_REQ, DONE, ABORTED };

  host_event: record
    page: page_t;
    line: line_t;
    data: data_t;
  end;

  -- data 0 is the page's initial contents, n is host write n
  out_message: record
    kind:     out_kind;
    page:     page_t;
    line:     line_t;
    data:     data_t;
    hit:      boolean;
    buffered: boolean;
    gen:      gen_t;
    covered:  boolean;
  end;

  far_write: record
    page:      page_t;
    line:      line_t;
    data:      data_t;
    writeback: boolean;
    covered:   boolean;
  end;

  -- page is the page actually read, kept to check the slot table lookup
  ring_entry: record
    line:     line_t;
    page:     page_t;
    captured: boolean;
    data:     data_t;
    orphan:   boolean;
  end;

  slot_record: record
    state:       slot_state;
    page:        page_t;
    gen:         gen_t;
    granted:     boolean;
    answer_due:  boolean;
    primed:      boolean;
    guard_done:  boolean;
    next_line:   pointer_t;
    mark:        array [line_t] of boolean;
    marks:       marks_t;
    outstanding: ring_n;
  end;

var
  -- host side
  writes_left: data_t;
  host_fifo:   array [0..WRITES-1] of host_event;
  host_count:  fifo_n;

  -- block
  slot:        slot_record;
  next_gen:    gen_t;
  out_queue:   array [0..OUT_DEPTH-1] of out_message;
  out_count:   out_n;
  ring:        array [0..RING-1] of ring_entry;
  ring_count:  ring_n;
  far_up:      boolean;
  flushes_left: 0..FLUSHES;

  -- controller
  resident:    array [page_t] of boolean;
  granted:     array [page_t] of boolean;
  near:        array [page_t] of array [line_t] of data_t;
  applied:     array [page_t] of array [line_t] of data_t;
  last_id:     data_t;
  request_due: boolean;
  request_page: page_t;
  answer_valid: boolean;
  answer_ok:   boolean;
  closed_valid: boolean;
  closed_gen:  gen_t;

  -- far tier
  far:         array [page_t] of array [line_t] of data_t;
  far_queue:   array [0..FAR_DEPTH-1] of far_write;
  far_count:   far_n;

-- ============================================================================
-- Queue operations
-- ============================================================================

procedure push_out(kind: out_kind; page: page_t; line: line_t; data: data_t;
                   hit: boolean; buffered: boolean; gen: gen_t);
begin
  assert out_count < OUT_DEPTH "model: output queue overflow";
  out_queue[out_count].kind     := kind;
  out_queue[out_count].page     := page;
  out_queue[out_count].line     := line;
  out_queue[out_count].data     := data;
  out_queue[out_count].hit      := hit;
  out_queue[out_count].buffered := buffered;
  out_queue[out_count].gen      := gen;
  out_queue[out_count].covered  := false;
  out_count := out_count + 1;
end;

-- Notices in the order-breaking variant jump ahead of queued verdicts.
procedure push_notice(kind: out_kind; page: page_t; gen: gen_t);
begin
  if MUTANT = 10 & kind != GRANT_REQ & out_count > 0 then
    for i := OUT_DEPTH-1 to 1 by -1 do
      if i <= out_count then
        out_queue[i] := out_queue[i-1];
      end;
    end;
    undefine out_queue[0];
    out_queue[0].kind     := kind;
    out_queue[0].page     := page;
    out_queue[0].gen      := gen;
    out_queue[0].hit      := false;
    out_queue[0].buffered := false;
    out_queue[0].covered  := false;
    out_count := out_count + 1;
  else
    push_out(kind, page, 0, 0, false, false, gen);
    undefine out_queue[out_count-1].line;
    undefine out_queue[out_count-1].data;
  end;
end;

procedure pop_out();
begin
  for i := 0 to OUT_DEPTH-2 do
    out_queue[i] := out_queue[i+1];
  end;
  undefine out_queue[OUT_DEPTH-1];
  out_count := out_count - 1;
end;

procedure pop_host();
begin
  for i := 0 to WRITES-2 do
    host_fifo[i] := host_fifo[i+1];
  end;
  undefine host_fifo[WRITES-1];
  host_count := host_count - 1;
end;

procedure push_far(page: page_t; line: line_t; data: data_t;
                   writeback: boolean; covered: boolean);
begin
  assert far_count < FAR_DEPTH "model: far write queue overflow";
  far_queue[far_count].page      := page;
  far_queue[far_count].line      := line;
  far_queue[far_count].data      := data;
  far_queue[far_count].writeback := writeback;
  far_queue[far_count].covered   := covered;
  far_count := far_count + 1;
end;

procedure pop_far();
begin
  for i := 0 to FAR_DEPTH-2 do
    far_queue[i] := far_queue[i+1];
  end;
  undefine far_queue[FAR_DEPTH-1];
  far_count := far_count - 1;
end;

procedure pop_ring();
begin
  for i := 0 to RING-2 do
    ring[i] := ring[i+1];
  end;
  undefine ring[RING-1];
  ring_count := ring_count - 1;
end;

-- ============================================================================
-- Slot operations
-- ============================================================================

procedure free_slot();
begin
  for i := 0 to RING-1 do
    if i < ring_count then
      ring[i].orphan := true;
    end;
  end;
  undefine slot;
  slot.state := FREE;
end;

-- Guard restart. Every write forwarded or decided before this point
-- reaches the far tier before the guard time runs out.
procedure restart_guard();
begin
  slot.guard_done := false;
  for i := 0 to FAR_DEPTH-1 do
    if i < far_count then
      far_queue[i].covered := true;
    end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      if out_queue[i].kind = VERDICT then
        out_queue[i].covered := true;
      end;
    end;
  end;
end;

function covered_pending(): boolean;
begin
  for i := 0 to FAR_DEPTH-1 do
    if i < far_count then
      if far_queue[i].covered then
        return true;
      end;
    end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      if out_queue[i].kind = VERDICT then
        if out_queue[i].covered then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function writeback_pending(page: page_t): boolean;
begin
  for i := 0 to FAR_DEPTH-1 do
    if i < far_count then
      if far_queue[i].writeback & far_queue[i].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function far_pending(page: page_t): boolean;
begin
  for i := 0 to FAR_DEPTH-1 do
    if i < far_count then
      if far_queue[i].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_mark(): boolean;
begin
  for l: line_t do
    if slot.mark[l] then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Host and controller
-- ============================================================================

-- Host write. The controller holds it until its verdict.
ruleset p: page_t; l: line_t do
  rule "host write"
    writes_left > 0
  ==>
  begin
    host_fifo[host_count].page := p;
    host_fifo[host_count].line := l;
    host_fifo[host_count].data := WRITES - writes_left + 1;
    host_count  := host_count + 1;
    writes_left := writes_left - 1;
  end;
end;

-- Controller takes the next verdict, request or notice
-- A full far write queue holds the controller back, which only stretches
-- the forwarding delay.
rule "controller takes output"
  out_count > 0
  & (out_queue[0].kind != VERDICT | resident[out_queue[0].page]
     | far_count < FAR_DEPTH)
==>
var message: out_message;
begin
  message := out_queue[0];
  pop_out();

  if message.kind != VERDICT | message.hit then
    if closed_valid & message.gen != closed_gen then
      closed_valid := false;
    end;
  end;

  switch message.kind
  case VERDICT:
    assert message.data = last_id + 1 "order: verdict out of order";
    last_id := message.data;
    if message.hit then
      assert !(closed_valid & message.gen = closed_gen) "order: hit verdict after the notice of its page";
    end;

    -- Verdict rule. A write whose verdict arrives after its page's
    -- completion notice goes to the near tier, any other to the far tier.
    if resident[message.page] then
      near[message.page][message.line] := message.data;
    else
      push_far(message.page, message.line, message.data, false, message.covered);
    end;
    applied[message.page][message.line] := message.data;

  case GRANT_REQ:
    assert !request_due & !answer_valid "unexpected: second grant request outstanding";
    request_due  := true;
    request_page := message.page;

  case DONE:
    assert granted[message.page] "unexpected: completion notice for a page not granted";
    granted[message.page]  := false;
    resident[message.page] := true;
    closed_valid := true;
    closed_gen   := message.gen;

  case ABORTED:
    assert granted[message.page] "unexpected: abort notice for a page not granted";
    granted[message.page] := false;
    closed_valid := true;
    closed_gen   := message.gen;
  end;
end;

-- Grant only a page that is not resident and has no write-back on the way
rule "controller grants"
  request_due
  & !resident[request_page]
  & !granted[request_page]
  & (MUTANT = 5 | !writeback_pending(request_page))
==>
begin
  granted[request_page] := true;
  request_due  := false;
  answer_valid := true;
  answer_ok    := true;
  undefine request_page;
end;

rule "controller refuses"
  request_due
==>
begin
  request_due  := false;
  answer_valid := true;
  answer_ok    := false;
  undefine request_page;
end;

ruleset p: page_t do
  rule "controller evicts"
    resident[p] & far_count + LINES <= FAR_DEPTH
  ==>
  begin
    for l: line_t do
      push_far(p, l, near[p][l], true, false);
    end;
    resident[p] := false;
  end;
end;

rule "far tier takes a write"
  far_count > 0
==>
begin
  far[far_queue[0].page][far_queue[0].line] := far_queue[0].data;
  pop_far();
end;

-- ============================================================================
-- Block
-- ============================================================================

ruleset p: page_t do
  rule "allocate slot"
    slot.state = FREE
  ==>
  begin
    slot.state       := REQUEST;
    slot.page        := p;
    slot.gen         := next_gen;
    next_gen         := 1 - next_gen;
    slot.granted     := false;
    slot.answer_due  := false;
    slot.primed      := (MUTANT = 1);
    slot.next_line   := 0;
    slot.marks       := 0;
    slot.outstanding := 0;
    for l: line_t do
      slot.mark[l] := false;
    end;
    restart_guard();
    if MUTANT = 1 then
      slot.guard_done := true;
    end;
  end;
end;

rule "send grant request"
  slot.state = REQUEST & out_count < OUT_DEPTH
==>
begin
  push_notice(GRANT_REQ, slot.page, slot.gen);
  slot.state      := WAIT;
  slot.answer_due := true;
end;

rule "grant answer"
  answer_valid
==>
begin
  answer_valid := false;
  assert slot.state != FREE & slot.answer_due "unexpected: grant answer with no request";
  slot.answer_due := false;
  if answer_ok then
    slot.granted := true;
    if slot.state = WAIT then
      slot.state := COPY;
    end;
  elsif slot.state = WAIT then
    free_slot();
  end;
  undefine answer_ok;
end;

rule "guard time passes"
  slot.state != FREE & !slot.guard_done & !covered_pending()
==>
begin
  slot.guard_done := true;
  slot.primed     := true;
end;

-- Checker. Decision and verdict are one step here.
rule "check host event"
  host_count > 0 & out_count < OUT_DEPTH
==>
var event: host_event;
var hit: boolean;
var buffered: boolean;
var gen: gen_t;
begin
  event := host_fifo[0];
  pop_host();
  hit      := slot.state != FREE & slot.page = event.page;
  buffered := false;
  gen      := 0;
  if hit then
    gen      := slot.gen;
    buffered := slot.next_line > event.line;
  end;
  push_out(VERDICT, event.page, event.line, event.data, hit, buffered, gen);

  if hit then
    if MUTANT != 2 | buffered then
      slot.mark[event.line] := true;
    end;
    if slot.marks <= MARK_LIMIT then
      slot.marks := slot.marks + 1;
    end;
    if MUTANT != 3 then
      restart_guard();
    end;
    if slot.marks > MARK_LIMIT then
      if slot.state = WAIT then
        slot.state := ABORT;
      elsif slot.state = REQUEST | slot.state = COPY then
        slot.state := ABORT;
      end;
    end;
  end;
end;

rule "send first read"
  slot.state = COPY & slot.primed & slot.next_line < LINES
  & far_up & ring_count < RING
==>
begin
  ring[ring_count].line     := slot.next_line;
  ring[ring_count].page     := slot.page;
  ring[ring_count].captured := false;
  ring[ring_count].orphan   := false;
  ring_count       := ring_count + 1;
  slot.next_line   := slot.next_line + 1;
  slot.outstanding := slot.outstanding + 1;
end;

ruleset l: line_t do
  rule "send re-copy read"
    slot.state = COPY & slot.next_line = LINES & slot.mark[l]
    & slot.guard_done & far_up & ring_count < RING
  ==>
  begin
    ring[ring_count].line     := l;
    ring[ring_count].page     := slot.page;
    ring[ring_count].captured := false;
    ring[ring_count].orphan   := false;
    ring_count       := ring_count + 1;
    slot.mark[l]     := false;
    slot.outstanding := slot.outstanding + 1;
  end;
end;

-- Far tier answers reads in order with its data at that moment
rule "far tier reads a line"
  exists i: 0..RING-1 do i < ring_count & !ring[i].captured end
==>
var first: ring_n;
begin
  first := RING;
  for i := RING-1 to 0 by -1 do
    if i < ring_count then
      if !ring[i].captured then
        first := i;
      end;
    end;
  end;
  ring[first].captured := true;
  ring[first].data     := far[ring[first].page][ring[first].line];
end;

rule "near-tier writer"
  ring_count > 0 & ring[0].captured & (MUTANT != 11 | slot.state != ABORT)
==>
var page: page_t;
begin
  assert !ring[0].orphan "ownership: line written after its slot was released";
  assert slot.state = COPY | slot.state = ABORT "ownership: line for a free slot";
  assert ring[0].page = slot.page "ownership: line taken as another page's";
  page := slot.page;
  if slot.state = COPY then
    assert granted[page] "ownership: line write for a page not granted";
    if !resident[page] then
      near[page][ring[0].line] := ring[0].data;
    end;
  end;
  slot.outstanding := slot.outstanding - 1;
  pop_ring();
end;

rule "completion notice"
  slot.state = COPY & slot.next_line = LINES
  & (MUTANT = 9 | !any_mark())
  & (MUTANT = 8 | slot.outstanding = 0)
  & slot.guard_done & out_count < OUT_DEPTH
==>
begin
  push_notice(DONE, slot.page, slot.gen);
  free_slot();
end;

rule "abort notice"
  slot.state = ABORT & (MUTANT = 7 | !slot.answer_due)
  & (MUTANT = 4 | slot.outstanding = 0) & out_count < OUT_DEPTH
==>
begin
  if slot.granted then
    push_notice(ABORTED, slot.page, slot.gen);
  end;
  free_slot();
end;

-- Far link flush. The ring and the reads in flight are dropped.
rule "far link goes down"
  far_up & flushes_left > 0
==>
begin
  far_up       := false;
  flushes_left := flushes_left - 1;
  if slot.state = COPY & slot.outstanding > 0 & MUTANT != 6 then
    slot.state := ABORT;
  end;
  if slot.state != FREE then
    slot.outstanding := 0;
  end;
  undefine ring;
  ring_count := 0;
end;

rule "far link rejoins"
  !far_up
==>
begin
  far_up := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  writes_left := WRITES;
  undefine host_fifo;
  host_count := 0;

  undefine slot;
  slot.state := FREE;
  next_gen   := 0;
  undefine out_queue;
  out_count  := 0;
  undefine ring;
  ring_count := 0;
  far_up     := true;
  flushes_left := FLUSHES;

  for p: page_t do
    resident[p] := false;
    granted[p]  := false;
    for l: line_t do
      near[p][l]    := 0;
      applied[p][l] := 0;
      far[p][l]     := 0;
    end;
  end;
  last_id      := 0;
  request_due  := false;
  undefine request_page;
  answer_valid := false;
  undefine answer_ok;
  closed_valid := false;
  closed_gen   := 0;

  undefine far_queue;
  far_count := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "data: committed page holds the latest writes"
  forall p: page_t do
    resident[p] ->
      forall l: line_t do near[p][l] = applied[p][l] end
  end;

invariant "data: far tier holds the latest writes"
  forall p: page_t do
    (!resident[p] & !far_pending(p)) ->
      forall l: line_t do far[p][l] = applied[p][l] end
  end;

liveness "deadlock: slot completes or aborts"
  slot.state = FREE;
