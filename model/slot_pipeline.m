-- ============================================================================
-- slot_pipeline.m -- slot table pipeline, cycle by cycle
-- ============================================================================

const
  SLOTS:       2;
  PAGES:       2;
  LINES:       2;
  WRITES:      2;
  ALLOCATIONS: 2;
  GUARD:       2;
  FORWARD_MAX: 2;
  MARK_LIMIT:  1;
  RING:        2;

  -- Broken variants for the failure runs. 0 is the design; the run script
  -- rewrites this line to select another.
  MUTANT:      0;

  EVENTS:      PAGES * LINES;

type
  slot_t:    0..SLOTS-1;
  page_t:    0..PAGES-1;
  line_t:    0..LINES-1;
  data_t:    0..WRITES;
  pointer_t: 0..LINES;
  guard_t:   0..GUARD;
  marks_t:   0..MARK_LIMIT+1;
  ring_n:    0..RING;
  forward_n: 0..WRITES;
  age_t:     0..FORWARD_MAX;
  gen_t:     0..1;
  choice_t:  0..EVENTS;

  slot_state:   enum { FREE, REQUEST, WAIT, COPY, ABORT };
  writer_phase: enum { EMPTY, OFFER, TAKEN, MISSED };

  -- data 0 is the page's initial contents, n is host write n
  event_reg: record
    valid: boolean;
    page:  page_t;
    line:  line_t;
    data:  data_t;
  end;

  checked_reg: record
    valid:    boolean;
    page:     page_t;
    line:     line_t;
    data:     data_t;
    hit:      array [slot_t] of boolean;
    buffered: array [slot_t] of boolean;
    gen:      array [slot_t] of gen_t;
  end;

  verdict_reg: record
    valid:    boolean;
    page:     page_t;
    line:     line_t;
    data:     data_t;
    hit:      boolean;
    buffered: boolean;
    slot:     slot_t;
    gen:      gen_t;
  end;

  notice_reg: record
    valid: boolean;
    abort: boolean;
    page:  page_t;
    slot:  slot_t;
    gen:   gen_t;
  end;

  slot_record: record
    state:       slot_state;
    page:        page_t;
    gen:         gen_t;
    granted:     boolean;
    answer_due:  boolean;
    primed:      boolean;
    guard:       guard_t;
    next_line:   pointer_t;
    mark:        array [line_t] of boolean;
    marks:       marks_t;
    outstanding: 0..RING+1;
  end;

  -- page and gen record what was read, to check the slot table lookup
  ring_entry: record
    slot:     slot_t;
    line:     line_t;
    page:     page_t;
    gen:      gen_t;
    captured: boolean;
    data:     data_t;
  end;

  writer_reg: record
    phase: writer_phase;
    slot:  slot_t;
    line:  line_t;
    page:  page_t;
    data:  data_t;
  end;

  forward_entry: record
    page: page_t;
    line: line_t;
    data: data_t;
    age:  age_t;
  end;

var
  writes_left:   data_t;
  allocations_left: 0..ALLOCATIONS;

  -- ordering pipeline
  stage0:        array [0..1] of event_reg;
  stage1:        array [0..1] of checked_reg;
  verdict:       array [0..1] of verdict_reg;
  notice:        notice_reg;

  -- slot table and line path
  slot:          array [slot_t] of slot_record;
  next_gen:      array [slot_t] of gen_t;
  round_robin:   slot_t;
  request_valid: boolean;
  request_page:  page_t;
  request_busy:  boolean;
  request_slot:  slot_t;
  ring:          array [0..RING-1] of ring_entry;
  ring_count:    ring_n;
  writer:        writer_reg;

  -- controller
  resident:      array [page_t] of boolean;
  granted:       array [page_t] of boolean;
  near:          array [page_t] of array [line_t] of data_t;
  applied:       array [page_t] of array [line_t] of data_t;
  last_id:       data_t;
  seen_valid:    boolean;
  seen_page:     page_t;
  closed_valid:  array [slot_t] of boolean;
  closed_gen:    array [slot_t] of gen_t;

  -- far tier
  far:           array [page_t] of array [line_t] of data_t;
  forward:       array [0..WRITES-1] of forward_entry;
  forward_count: forward_n;

-- ============================================================================
-- Functions
-- ============================================================================

function choice_page(choice: choice_t): page_t;
begin
  return (choice - 1) / LINES;
end;

function choice_line(choice: choice_t): line_t;
begin
  return (choice - 1) % LINES;
end;

function page_held(page: page_t): boolean;
begin
  for s: slot_t do
    if slot[s].state != FREE then
      if slot[s].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_free(): boolean;
begin
  for s: slot_t do
    if slot[s].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function uncaptured(): boolean;
begin
  for i := 0 to RING-1 do
    if i < ring_count then
      if !ring[i].captured then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_mark(o: slot_record): boolean;
begin
  for l: line_t do
    if o.mark[l] then
      return true;
    end;
  end;
  return false;
end;

function first_pass_ready(o: slot_record): boolean;
begin
  return o.state = COPY & o.next_line < LINES & (o.primed | o.guard = 0);
end;

function recopy_ready(o: slot_record): boolean;
begin
  return o.state = COPY & o.next_line = LINES & o.guard = 0 & any_mark(o);
end;

procedure pop_ring();
begin
  for i := 0 to RING-2 do
    ring[i] := ring[i+1];
  end;
  undefine ring[RING-1];
  ring_count := ring_count - 1;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- One rule firing is one mclk edge. The parameters are the inputs of the
-- cycle: host events, grant answer, far tier read, nt_wr_ready and the
-- candidate queue head. A forwarded write always takes the longest delay,
-- which leaves reads of the far tier as stale as they can be.
ruleset event0: choice_t; event1: choice_t; answer: 0..2;
        capture: boolean; ready: boolean; candidate: 0..PAGES do
rule "mclk"
  (event1 = 0 | event0 > 0)
  & writes_left >= (event0 > 0 ? 1 : 0) + (event1 > 0 ? 1 : 0)
  & (answer = 0) = !seen_valid
  & (answer != 1 | (!resident[seen_page] & !granted[seen_page]))
  & (!capture | uncaptured())
  & (!ready | writer.phase = OFFER)
  & (candidate = 0
     | (allocations_left > 0 & any_free() & !page_held(candidate - 1)))
==>
var old_slot:     array [slot_t] of slot_record;
var old_stage0:   array [0..1] of event_reg;
var old_stage1:   array [0..1] of checked_reg;
var old_verdict:  array [0..1] of verdict_reg;
var old_notice:   notice_reg;
var old_writer:   writer_reg;
var old_far:      array [page_t] of array [line_t] of data_t;
var hit:          array [0..1] of array [slot_t] of boolean;
var marked:       array [slot_t] of boolean;
var done_slot:    slot_t;
var done_found:   boolean;
var pick:         slot_t;
var pick_found:   boolean;
var head:         ring_entry;
var data:         data_t;
var first:        ring_n;
var old_ring_count: ring_n;
begin
  old_ring_count := ring_count;
  old_slot    := slot;
  old_stage0  := stage0;
  old_stage1  := stage1;
  old_verdict := verdict;
  old_notice  := notice;
  old_writer  := writer;
  old_far     := far;

  -- ==========================================================================
  -- Controller
  -- ==========================================================================

  -- Verdicts of a cycle are older than the notice of that cycle
  for lane := 0 to 1 do
    if old_verdict[lane].valid then
      alias v: old_verdict[lane] do
        assert v.data = last_id + 1 "order: verdict out of order";
        last_id := v.data;
        if v.hit then
          if closed_valid[v.slot] & closed_gen[v.slot] != v.gen then
            closed_valid[v.slot] := false;
          end;
          assert !(closed_valid[v.slot] & closed_gen[v.slot] = v.gen)
            "order: hit verdict after the notice of its page";
        end;

        -- Verdict rule. A write whose verdict arrives after its page's
        -- completion notice goes to the near tier, any other to the far tier.
        if resident[v.page] then
          near[v.page][v.line] := v.data;
        else
          forward[forward_count].page := v.page;
          forward[forward_count].line := v.line;
          forward[forward_count].data := v.data;
          forward[forward_count].age  := 0;
          forward_count := forward_count + 1;
        end;
        applied[v.page][v.line] := v.data;
      end;
    end;
  end;

  if old_notice.valid then
    alias n: old_notice do
      assert granted[n.page] "unexpected: notice for a page not granted";
      granted[n.page] := false;
      if !n.abort then
        resident[n.page] := true;
      else
        undefine near[n.page];
      end;
      closed_valid[n.slot] := true;
      closed_gen[n.slot]   := n.gen;
    end;
  end;

  if answer > 0 then
    if answer = 1 then
      granted[seen_page] := true;
    end;
    seen_valid := false;
    undefine seen_page;
  end;

  if request_valid then
    assert !seen_valid "unexpected: second grant request outstanding";
    seen_valid := true;
    seen_page  := request_page;
    closed_valid[request_slot] := false;
  end;

  if old_writer.phase = OFFER & ready then
    assert granted[old_writer.page] "ownership: line write for a page not granted";
    near[old_writer.page][old_writer.line] := old_writer.data;
  end;

  -- ==========================================================================
  -- Near-tier writer and ring read
  -- ==========================================================================

  switch old_writer.phase
  case OFFER:
    if ready then
      writer.phase := TAKEN;
    else
      writer.phase := MISSED;
    end;
  case TAKEN:
    assert old_slot[old_writer.slot].state != FREE "ownership: line accepted for a released slot";
    slot[old_writer.slot].outstanding := slot[old_writer.slot].outstanding - 1;
    undefine writer;
    writer.phase := EMPTY;
  case MISSED:
    if old_slot[old_writer.slot].state = ABORT then
      slot[old_writer.slot].outstanding := slot[old_writer.slot].outstanding - 1;
      undefine writer;
      writer.phase := EMPTY;
    else
      writer.phase := OFFER;
    end;
  else
  end;

  -- Lines of an aborting slot are dropped at the ring read
  if (old_writer.phase = EMPTY | old_writer.phase = TAKEN
      | (old_writer.phase = MISSED & old_slot[old_writer.slot].state = ABORT))
     & ring_count > 0 then
    head := ring[0];
    if head.captured then
      assert old_slot[head.slot].state = COPY | old_slot[head.slot].state = ABORT
        "ownership: line for a free slot";
      assert head.gen = old_slot[head.slot].gen
        "ownership: line written after its slot was released";
      assert head.page = old_slot[head.slot].page "ownership: line taken as another page's";
      if old_slot[head.slot].state = COPY then
        writer.phase := OFFER;
        writer.slot  := head.slot;
        writer.line  := head.line;
        writer.page  := old_slot[head.slot].page;
        writer.data  := head.data;
        pop_ring();
      elsif MUTANT != 6 then
        slot[head.slot].outstanding := slot[head.slot].outstanding - 1;
        pop_ring();
      end;
    end;
  end;

  -- ==========================================================================
  -- Far tier
  -- ==========================================================================

  -- Reads see the far tier as it was at the start of the cycle
  if capture then
    first := RING;
    for i := RING-1 to 0 by -1 do
      if i < ring_count then
        if !ring[i].captured then
          first := i;
        end;
      end;
    end;
    ring[first].captured := true;
    ring[first].data     := old_far[ring[first].page][ring[first].line];
  end;

  -- Every forwarded write that has reached its longest delay lands
  for i := 0 to WRITES-1 do
    if forward_count > 0 then
      if forward[0].age = FORWARD_MAX then
        far[forward[0].page][forward[0].line] := forward[0].data;
        for k := 0 to WRITES-2 do
          forward[k] := forward[k+1];
        end;
        undefine forward[WRITES-1];
        forward_count := forward_count - 1;
      end;
    end;
  end;
  for i := 0 to WRITES-1 do
    if i < forward_count then
      forward[i].age := forward[i].age + 1;
    end;
  end;

  -- ==========================================================================
  -- Ordering C1 to C2
  -- ==========================================================================

  -- Hits on a slot that left the check last cycle are masked
  for lane := 0 to 1 do
    for s: slot_t do
      hit[lane][s] := false;
      if old_stage1[lane].valid then
        if old_stage1[lane].hit[s] then
          if MUTANT = 3 then
            hit[lane][s] := true;
          else
            hit[lane][s] := old_slot[s].state != FREE;
          end;
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- Notice decision
  -- ==========================================================================

  -- One notice port, so the lower slot goes first
  done_found := false;
  done_slot  := 0;
  for s: slot_t do
    if !done_found then
      alias o: old_slot[s] do
        if o.state = COPY & o.next_line = LINES & !any_mark(o)
           & o.outstanding = 0 & o.guard = 0
           & (MUTANT = 2 | !(hit[0][s] | hit[1][s])) then
          done_found := true;
          done_slot  := s;
          notice.abort := false;
        elsif o.state = ABORT & !o.answer_due
              & (o.outstanding = 0 | MUTANT = 7) then
          if o.granted then
            done_found := true;
            done_slot  := s;
            notice.abort := true;
          else
            clear_slot(s);
          end;
        end;
      end;
    end;
  end;

  if done_found then
    notice.valid := true;
    notice.page  := old_slot[done_slot].page;
    notice.slot  := done_slot;
    notice.gen   := old_slot[done_slot].gen;
    clear_slot(done_slot);
  else
    undefine notice;
    notice.valid := false;
  end;

  -- ==========================================================================
  -- C2 marks and verdicts
  -- ==========================================================================

  for s: slot_t do
    marked[s] := false;
  end;

  for lane := 0 to 1 do
    alias c: old_stage1[lane] do
      undefine verdict[lane];
      verdict[lane].valid := c.valid;
      if c.valid then
        verdict[lane].page     := c.page;
        verdict[lane].line     := c.line;
        verdict[lane].data     := c.data;
        verdict[lane].hit      := false;
        verdict[lane].buffered := false;
        for s: slot_t do
          if hit[lane][s] then
            verdict[lane].hit      := true;
            verdict[lane].buffered := c.buffered[s];
            verdict[lane].slot     := s;
            verdict[lane].gen      := c.gen[s];
            if slot[s].state != FREE then
              marked[s] := true;
              slot[s].mark[c.line] := true;
              if slot[s].marks <= MARK_LIMIT then
                slot[s].marks := slot[s].marks + 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for s: slot_t do
    if marked[s] then
      if slot[s].marks > MARK_LIMIT
         & (slot[s].state = REQUEST | slot[s].state = WAIT
            | slot[s].state = COPY) then
        slot[s].state := ABORT;
      end;
    end;
  end;

  -- ==========================================================================
  -- Grant answer
  -- ==========================================================================

  -- A refusal frees the slot even if this cycle marked it
  if answer > 0 then
    assert request_busy "unexpected: grant answer with no request";
    alias r: slot[request_slot] do
      assert r.state = WAIT | r.state = ABORT "unexpected: grant answer for a slot not waiting";
      r.answer_due := false;
      if answer = 1 then
        r.granted := true;
        if r.state = WAIT then
          r.state := COPY;
        end;
      elsif r.state = WAIT then
        clear_slot(request_slot);
        marked[request_slot] := false;
      end;
    end;
    request_busy := false;
    undefine request_slot;
  end;

  -- ==========================================================================
  -- Line scheduler
  -- ==========================================================================

  pick_found := false;
  pick       := 0;
  if old_ring_count < RING then
    for k := 0 to SLOTS-1 do
      if !pick_found then
        pick := (round_robin + k) % SLOTS;
        if first_pass_ready(old_slot[pick]) | recopy_ready(old_slot[pick]) then
          pick_found := true;
        end;
      end;
    end;
  end;

  -- A slot that aborts at this edge still gets its read. It is drained.
  if pick_found then
    assert slot[pick].state = COPY | slot[pick].state = ABORT "ownership: read for a released slot";
    ring[ring_count].slot     := pick;
    ring[ring_count].page     := old_slot[pick].page;
    ring[ring_count].gen      := old_slot[pick].gen;
    ring[ring_count].captured := false;
    if first_pass_ready(old_slot[pick]) then
      ring[ring_count].line := old_slot[pick].next_line;
      slot[pick].next_line  := old_slot[pick].next_line + 1;
    else
      first := LINES;
      for l := LINES-1 to 0 by -1 do
        if old_slot[pick].mark[l] then
          first := l;
        end;
      end;
      ring[ring_count].line := first;
      -- A mark made at this edge on the same line outlives the clear
      if MUTANT = 5
         | !(marked[pick] & old_stage1[0].valid & old_stage1[0].line = first
             | marked[pick] & old_stage1[1].valid & old_stage1[1].line = first) then
        slot[pick].mark[first] := false;
      end;
    end;
    ring_count := ring_count + 1;
    slot[pick].outstanding := slot[pick].outstanding + 1;
    round_robin := (pick + 1) % SLOTS;
  end;

  -- ==========================================================================
  -- Guard timers
  -- ==========================================================================

  for s: slot_t do
    if slot[s].state != FREE & old_slot[s].state != FREE then
      if old_slot[s].guard = 0 then
        slot[s].primed := true;
      end;
      if marked[s] & MUTANT != 4 then
        slot[s].guard := GUARD;
      elsif old_slot[s].guard > 0 then
        slot[s].guard := old_slot[s].guard - 1;
      end;
    end;
  end;

  -- ==========================================================================
  -- Ordering C0 to C1
  -- ==========================================================================

  for lane := 0 to 1 do
    alias e: old_stage0[lane] do
      undefine stage1[lane];
      stage1[lane].valid := e.valid;
      if e.valid then
        stage1[lane].page := e.page;
        stage1[lane].line := e.line;
        stage1[lane].data := e.data;
        for s: slot_t do
          stage1[lane].hit[s] := old_slot[s].state != FREE
                                 & old_slot[s].page = e.page;
          if stage1[lane].hit[s] then
            stage1[lane].buffered[s] := old_slot[s].next_line > e.line;
            stage1[lane].gen[s]      := old_slot[s].gen;
          end;
        end;
      end;
    end;
  end;

  undefine stage0;
  stage0[0].valid := event0 > 0;
  stage0[1].valid := event1 > 0;
  if event0 > 0 then
    stage0[0].page := choice_page(event0);
    stage0[0].line := choice_line(event0);
    stage0[0].data := WRITES - writes_left + 1;
    writes_left    := writes_left - 1;
  end;
  if event1 > 0 then
    stage0[1].page := choice_page(event1);
    stage0[1].line := choice_line(event1);
    stage0[1].data := WRITES - writes_left + 1;
    writes_left    := writes_left - 1;
  end;

  -- ==========================================================================
  -- Allocation and grant request
  -- ==========================================================================

  request_valid := false;
  undefine request_page;
  if !request_busy then
    pick_found := false;
    for s: slot_t do
      if !pick_found & old_slot[s].state = REQUEST & slot[s].state = REQUEST then
        pick_found    := true;
        request_valid := true;
        request_page  := old_slot[s].page;
        request_busy  := true;
        request_slot  := s;
        slot[s].state      := WAIT;
        slot[s].answer_due := true;
      end;
    end;
  end;

  if candidate > 0 then
    pick_found := false;
    for s: slot_t do
      if !pick_found & old_slot[s].state = FREE then
        pick_found := true;
        allocations_left := allocations_left - 1;
        slot[s].state       := REQUEST;
        slot[s].page        := candidate - 1;
        slot[s].gen         := next_gen[s];
        next_gen[s]         := 1 - next_gen[s];
        slot[s].granted     := false;
        slot[s].answer_due  := false;
        slot[s].primed      := false;
        slot[s].guard       := GUARD;
        slot[s].next_line   := 0;
        slot[s].marks       := 0;
        slot[s].outstanding := 0;
        for l: line_t do
          slot[s].mark[l] := false;
        end;
      end;
    end;
  end;
end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  writes_left      := WRITES;
  allocations_left := ALLOCATIONS;

  undefine stage0;
  undefine stage1;
  undefine verdict;
  undefine notice;
  for lane := 0 to 1 do
    stage0[lane].valid  := false;
    stage1[lane].valid  := false;
    verdict[lane].valid := false;
  end;
  notice.valid := false;

  for s: slot_t do
    clear_slot(s);
    next_gen[s]     := 0;
    closed_valid[s] := false;
    closed_gen[s]   := 0;
  end;
  round_robin   := 0;
  request_valid := false;
  undefine request_page;
  request_busy  := false;
  undefine request_slot;
  undefine ring;
  ring_count := 0;
  undefine writer;
  writer.phase := EMPTY;

  undefine near;
  for p: page_t do
    resident[p] := false;
    granted[p]  := false;
    for l: line_t do
      applied[p][l] := 0;
      far[p][l]     := 0;
    end;
  end;
  last_id    := 0;
  seen_valid := false;
  undefine seen_page;

  undefine forward;
  forward_count := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "data: committed page holds the latest writes"
  forall p: page_t do
    resident[p] ->
      forall l: line_t do near[p][l] = applied[p][l] end
  end;

liveness "deadlock: every slot completes or aborts"
  forall s: slot_t do slot[s].state = FREE end;
