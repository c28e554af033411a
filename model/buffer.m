-- sizes
const
  PORT_COUNT: 2;
  TAG_COUNT: 2;
  SECOND_PORT_TAGS: 1;
  SECOND_PORT_LENGTH: 1;
  BANK_COUNT: 2;
  BANK_PAGES: 2;
  PAGE_COUNT: BANK_COUNT * BANK_PAGES;
  PAGE_WORDS: 2;
  MAX_LENGTH: 2;
  QUEUE_DEPTH: 2;
  QUOTA: 2;
  WRITE_RUN: 3;
  READ_WAIT: 3;

-- variants, set by the makefile
const
  SERIALIZE: true;
  COMPARE_DONE: true;
  R1_WITNESS: false;

-- drive events
const
  EVENT_IDLE: 0;
  EVENT_WORD: 1;
  EVENT_LAST: 2;
  EVENT_START: 3;

type
  port_t: 0..PORT_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  slot_t: 0..PAGE_WORDS-1;
  offset_t: 0..PAGE_WORDS;
  length_t: 0..MAX_LENGTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  held_t: 0..QUOTA;
  chain_t: 0..PAGE_COUNT;
  stamp_t: 1..PORT_COUNT*TAG_COUNT*MAX_LENGTH;
  run_t: 0..WRITE_RUN;
  wait_t: 0..READ_WAIT;
  event_t: 0..EVENT_START+TAG_COUNT-1;

  context_t: record
    pages: chain_t;
    head: page_t;
    tail: page_t;
  end;

  entry_t: record
    tag: tag_t;
    closed: boolean;
    length: length_t;
    done: length_t;
  end;

  pending_t: record
    page: page_t;
    slot: slot_t;
    stamp: stamp_t;
    entry: queue_index_t;
  end;

  append_stage_t: enum { append_idle, append_read, append_link, append_update };

  replay_state_t: enum { replay_idle, replay_load, replay_loaded, replay_read,
                         free_read, free_link, free_update };

  port_state_t: record
    -- writer
    open: boolean;
    tag: tag_t;
    entry: queue_index_t;
    received: length_t;
    has_page: boolean;
    page: page_t;
    offset: offset_t;
    alloc_req: boolean;
    held: held_t;

    -- append pipeline
    append: append_stage_t;
    append_tag: tag_t;
    append_page: page_t;
    append_pages: chain_t;
    append_tail: page_t;

    -- write buffer
    pending_count: 0..2;
    pending: array [0..1] of pending_t;

    -- order queue
    queue_head: queue_index_t;
    queue_count: queue_count_t;
    queue: array [queue_index_t] of entry_t;

    -- replay engine
    replay: replay_state_t;
    replay_tag: tag_t;
    replay_index: length_t;
    replay_page: page_t;
    replay_req: boolean;
    replay_wait: wait_t;
    replay_last: boolean;
    free_pages: chain_t;
    free_head: page_t;
    free_tail: page_t;
    free_next: page_t;

    context: array [tag_t] of context_t;
  end;

  bank_state_t: record
    run: run_t;
  end;

  owner_t: record
    used: boolean;
    port: port_t;
    tag: tag_t;
  end;

  state_t: record
    port: array [port_t] of port_state_t;
    bank: array [bank_t] of bank_state_t;
    free: array [page_t] of boolean;
    link: array [page_t] of page_t;
    word: array [page_t] of array [slot_t] of stamp_t;
    alloc_last: port_t;

    -- checker only
    owner: array [page_t] of owner_t;
    r1_stage: 0..3;
    r1_page: page_t;
    r1_tag: tag_t;
  end;

var
  s: state_t;

function bank_of(page: page_t): bank_t;
begin
  return page / BANK_PAGES;
end;

function stamp_of(p: port_t; t: tag_t; index: length_t): stamp_t;
begin
  return (p * TAG_COUNT + t) * MAX_LENGTH + index;
end;

function owned_by(page: page_t; p: port_t; t: tag_t): boolean;
begin
  return s.owner[page].used & s.owner[page].port = p & s.owner[page].tag = t;
end;

function appending(var w: port_state_t; t: tag_t): boolean;
begin
  return w.append != append_idle & w.append_tag = t;
end;

function freeing(var w: port_state_t; t: tag_t): boolean;
begin
  return (w.replay = free_link | w.replay = free_update) & w.replay_tag = t;
end;

function owned_count(p: port_t): 0..PAGE_COUNT;
var
  count: 0..PAGE_COUNT;
begin
  count := 0;
  for page: page_t do
    if s.owner[page].used & s.owner[page].port = p then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function quiet(p: port_t): boolean;
begin
  alias w: s.port[p] do
    return !w.open & w.queue_count = 0 & w.pending_count = 0 & w.append = append_idle
           & w.replay = replay_idle;
  endalias;
end;

function ready_matters(p: port_t): boolean;
begin
  alias w: s.port[p] do
    if w.replay != replay_read then
      return false;
    endif;
    alias e: w.queue[w.queue_head] do
      return w.replay_index < (COMPARE_DONE ? e.done : e.length);
    endalias;
  endalias;
end;

function writers_meet(b: bank_t): boolean;
begin
  return forall p: port_t do
    s.port[p].pending_count > 0 & bank_of(s.port[p].pending[0].page) = b
  end;
end;

function event_allowed(p: port_t; e: event_t): boolean;
begin
  alias w: s.port[p] do
    if e = EVENT_IDLE then
      return true;
    endif;
    if e >= EVENT_START then
      if p = 0 then
        return !w.open & w.queue_count < QUEUE_DEPTH;
      endif;
      return !w.open & w.queue_count = 0 & e - EVENT_START < SECOND_PORT_TAGS;
    endif;
    if !w.open | !w.has_page | w.offset = PAGE_WORDS | w.pending_count = 2 then
      return false;
    endif;
    if e = EVENT_WORD then
      return w.received < (p = 0 ? MAX_LENGTH : SECOND_PORT_LENGTH) - 1;
    endif;
    return true;
  endalias;
end;

procedure release_page(page: page_t);
begin
  s.free[page] := true;
  undefine s.owner[page];
  s.owner[page].used := false;
  undefine s.link[page];
  undefine s.word[page];
end;

procedure clear_replay(p: port_t);
begin
  alias w: s.port[p] do
    w.replay := replay_idle;
    undefine w.replay_tag;
    undefine w.replay_index;
    undefine w.replay_page;
    w.replay_req := false;
    w.replay_wait := 0;
    undefine w.replay_last;
    undefine w.free_pages;
    undefine w.free_head;
    undefine w.free_tail;
    undefine w.free_next;
  endalias;
end;

procedure clear_append(p: port_t);
begin
  alias w: s.port[p] do
    w.append := append_idle;
    undefine w.append_tag;
    undefine w.append_page;
    undefine w.append_pages;
    undefine w.append_tail;
  endalias;
end;

procedure step(e0: event_t; e1: event_t; ready0: boolean; ready1: boolean;
               pick0: port_t; pick1: port_t);
var
  pre: state_t;
  event: array [port_t] of event_t;
  ready: array [port_t] of boolean;
  write_grant: array [port_t] of boolean;
  read_grant: array [port_t] of boolean;
  write_req: array [port_t] of boolean;
  read_req: array [port_t] of boolean;
  added: array [port_t] of array [tag_t] of 0..1;
  removed: array [port_t] of array [tag_t] of 0..1;
  held_added: array [port_t] of 0..1;
  held_removed: array [port_t] of 0..1;
  pushed: array [port_t] of 0..1;
  popped: array [port_t] of 0..1;
  any_write: boolean;
  any_read: boolean;
  urgent: boolean;
  winner: port_t;
  slot: slot_t;
  index: length_t;
  avail: length_t;
  position: 0..2;
  chosen: page_t;
  found: boolean;
  busy: array [bank_t] of boolean;
  requester: port_t;
  requesters: 0..PORT_COUNT;
  pick: array [bank_t] of port_t;
begin
  pick[0] := pick0;
  pick[1] := pick1;
  pre := s;
  event[0] := e0;
  event[1] := e1;
  ready[0] := ready0;
  ready[1] := ready1;
  for p: port_t do
    write_grant[p] := false;
    read_grant[p] := false;
    held_added[p] := 0;
    held_removed[p] := 0;
    pushed[p] := 0;
    popped[p] := 0;
    for t: tag_t do
      added[p][t] := 0;
      removed[p][t] := 0;
    endfor;
  endfor;

  -- bank arbitration
  for b: bank_t do
    any_write := false;
    any_read := false;
    urgent := false;
    for p: port_t do
      write_req[p] := pre.port[p].pending_count > 0 & bank_of(pre.port[p].pending[0].page) = b;
      read_req[p] := pre.port[p].replay_req & bank_of(pre.port[p].replay_page) = b;
      any_write := any_write | write_req[p];
      any_read := any_read | read_req[p];
      if read_req[p] & pre.port[p].replay_wait = READ_WAIT then
        urgent := true;
      endif;
    endfor;
    if any_read & pre.bank[b].run = WRITE_RUN then
      urgent := true;
    endif;

    if any_write & !urgent then
      if write_req[0] & write_req[1] then
        winner := pick[b];
      else
        winner := write_req[0] ? 0 : 1;
      endif;
      write_grant[winner] := true;
      s.bank[b].run := pre.bank[b].run = WRITE_RUN ? WRITE_RUN : pre.bank[b].run + 1;
    elsif any_read then
      if read_req[0] & read_req[1] then
        winner := pre.port[1].replay_wait > pre.port[0].replay_wait ? 1 : 0;
      else
        winner := read_req[0] ? 0 : 1;
      endif;
      read_grant[winner] := true;
      s.bank[b].run := 0;
    else
      s.bank[b].run := 0;
    endif;
  endfor;

  -- sram writes
  for p: port_t do
    if write_grant[p] then
      alias x: pre.port[p].pending[0] do
        assert s.owner[x.page].used & s.owner[x.page].port = p
          "write into a page the port does not own";
        s.word[x.page][x.slot] := x.stamp;
        s.port[p].queue[x.entry].done := pre.port[p].queue[x.entry].done + 1;
      endalias;
      s.port[p].pending[0] := pre.port[p].pending[1];
      undefine s.port[p].pending[1];
    endif;
  endfor;

  -- replay engines
  for p: port_t do
    alias w: s.port[p] do
    alias v: pre.port[p] do
      switch v.replay
      case replay_idle:
        if v.queue_count > 0 then
          w.replay := replay_load;
          w.replay_tag := v.queue[v.queue_head].tag;
          w.replay_index := 0;
        endif;

      case replay_load:
        w.free_pages := v.context[v.replay_tag].pages;
        if v.context[v.replay_tag].pages > 0 & !isundefined(v.context[v.replay_tag].head) then
          w.free_head := v.context[v.replay_tag].head;
        endif;
        w.replay := replay_loaded;

      case replay_loaded:
        if v.free_pages = 0 then
          w.replay := replay_load;
          undefine w.free_pages;
          undefine w.free_head;
        else
          assert !isundefined(v.free_head) & owned_by(v.free_head, p, v.replay_tag)
            "replay would start from a page its tag does not own";
          w.replay_page := v.free_head;
          w.replay := replay_read;
          undefine w.free_pages;
          undefine w.free_head;
        endif;

      case replay_read:
        index := v.replay_index;
        if read_grant[p] then
          slot := index % PAGE_WORDS;
          assert owned_by(v.replay_page, p, v.replay_tag)
            "replay read a page its tag does not own";
          assert !isundefined(pre.word[v.replay_page][slot])
            "replay read a word before the sram took it";
          assert pre.word[v.replay_page][slot] = stamp_of(p, v.replay_tag, index + 1)
            "replay read the wrong word";
          index := index + 1;
          w.replay_index := index;
          w.replay_wait := 0;
        endif;
        alias e: v.queue[v.queue_head] do
          if read_grant[p] & e.closed & index = e.length then
            w.replay_last := true;
            w.replay := free_read;
            w.replay_req := false;
          elsif read_grant[p] & index % PAGE_WORDS = 0 then
            w.replay_last := false;
            w.replay := free_read;
            w.replay_req := false;
          elsif v.replay_req & !read_grant[p] then
            w.replay_wait := v.replay_wait = READ_WAIT ? READ_WAIT : v.replay_wait + 1;
          else
            avail := COMPARE_DONE ? e.done : e.length;
            w.replay_req := ready[p] & index < avail;
          endif;
        endalias;

      case free_read:
        if !(SERIALIZE & appending(v, v.replay_tag)) then
          alias c: v.context[v.replay_tag] do
            assert c.pages > 0 & !isundefined(c.head) & c.head = v.replay_page
              "replay frees a page that is not the head";
            w.free_pages := c.pages;
            w.free_head := c.head;
            w.free_tail := c.tail;
          endalias;
          w.replay := free_link;
        endif;

      case free_link:
        if v.free_head != v.free_tail then
          assert !isundefined(pre.link[v.free_head]) "head page has no link";
          w.free_next := pre.link[v.free_head];
        endif;
        w.replay := free_update;

      case free_update:
        alias c: w.context[v.replay_tag] do
          if v.free_head = v.free_tail then
            undefine c.head;
            undefine c.tail;
          else
            c.head := v.free_next;
          endif;
        endalias;
        removed[p][v.replay_tag] := 1;
        held_removed[p] := 1;
        release_page(v.replay_page);

        if R1_WITNESS & p = 0 & pre.r1_stage = 0 & v.replay_last & v.free_head = v.free_tail
           & v.open & v.tag != v.replay_tag then
          s.r1_stage := 1;
          s.r1_page := v.replay_page;
          s.r1_tag := v.replay_tag;
        endif;
        if R1_WITNESS & pre.r1_stage = 2 & pre.r1_page = v.replay_page then
          s.r1_stage := 0;
          undefine s.r1_page;
          undefine s.r1_tag;
        endif;

        if v.replay_last then
          popped[p] := 1;
          undefine w.queue[v.queue_head];
          w.queue_head := (v.queue_head + 1) % QUEUE_DEPTH;
          clear_replay(p);
        else
          w.replay := replay_load;
          undefine w.replay_page;
          undefine w.replay_last;
          undefine w.free_pages;
          undefine w.free_head;
          undefine w.free_tail;
          undefine w.free_next;
        endif;
      endswitch;
    endalias;
    endalias;
  endfor;

  -- append pipelines
  for p: port_t do
    alias w: s.port[p] do
    alias v: pre.port[p] do
      switch v.append
      case append_idle:

      case append_read:
        if !(SERIALIZE & freeing(v, v.append_tag)) then
          w.append_pages := v.context[v.append_tag].pages;
          if v.context[v.append_tag].pages > 0 then
            w.append_tail := v.context[v.append_tag].tail;
          endif;
          w.append := append_link;
        endif;

      case append_link:
        if v.append_pages > 0 then
          assert owned_by(v.append_tail, p, v.append_tag)
            "link written into a page the tag does not own";
          assert isundefined(pre.link[v.append_tail]) "tail page linked twice";
          s.link[v.append_tail] := v.append_page;
        endif;
        w.append := append_update;

      case append_update:
        w.context[v.append_tag].tail := v.append_page;
        if v.append_pages = 0 then
          w.context[v.append_tag].head := v.append_page;
        endif;
        added[p][v.append_tag] := 1;
        if R1_WITNESS & p = 0 & pre.r1_stage = 2 & v.append_tag = pre.r1_tag
           & v.append_pages = 0 then
          s.r1_stage := 3;
        endif;
        clear_append(p);
      endswitch;
    endalias;
    endalias;
  endfor;

  -- writers
  for p: port_t do
    alias w: s.port[p] do
    alias v: pre.port[p] do
      if event[p] >= EVENT_START then
        w.open := true;
        w.tag := event[p] - EVENT_START;
        w.entry := (v.queue_head + v.queue_count) % QUEUE_DEPTH;
        w.received := 0;
        w.alloc_req := true;
        pushed[p] := 1;
        alias e: w.queue[w.entry] do
          e.tag := w.tag;
          e.closed := false;
          e.length := 0;
          e.done := 0;
        endalias;
      elsif event[p] = EVENT_WORD | event[p] = EVENT_LAST then
        position := v.pending_count - (write_grant[p] ? 1 : 0);
        alias x: w.pending[position] do
          x.page := v.page;
          x.slot := v.offset;
          x.stamp := stamp_of(p, v.tag, v.received + 1);
          x.entry := v.entry;
        endalias;
        w.pending_count := position + 1;
        w.received := v.received + 1;
        w.offset := v.offset + 1;
        w.queue[v.entry].length := v.received + 1;
        if event[p] = EVENT_LAST then
          w.queue[v.entry].closed := true;
          w.open := false;
          undefine w.tag;
          undefine w.entry;
          undefine w.received;
          w.has_page := false;
          undefine w.page;
          undefine w.offset;
        elsif v.offset + 1 = PAGE_WORDS then
          w.has_page := false;
          undefine w.page;
          undefine w.offset;
          w.alloc_req := true;
        endif;
      endif;
      if event[p] != EVENT_WORD & event[p] != EVENT_LAST & write_grant[p] then
        w.pending_count := v.pending_count - 1;
      endif;
    endalias;
    endalias;
  endfor;

  -- free list
  requesters := 0;
  for p: port_t do
    alias v: pre.port[p] do
      if v.alloc_req & v.append = append_idle & v.held < QUOTA then
        requesters := requesters + 1;
        requester := p;
      endif;
    endalias;
  endfor;
  if requesters = 2 then
    requester := pre.alloc_last = 0 ? 1 : 0;
  endif;
  if requesters > 0 then
    for b: bank_t do
      busy[b] := false;
    endfor;
    alias o: pre.port[1 - requester] do
      if o.has_page then
        busy[bank_of(o.page)] := true;
      endif;
      for i: 0..1 do
        if i < o.pending_count then
          busy[bank_of(o.pending[i].page)] := true;
        endif;
      endfor;
    endalias;

    found := false;
    for page: page_t do
      if !found & pre.free[page] & !busy[bank_of(page)] then
        found := true;
        chosen := page;
      endif;
    endfor;
    for page: page_t do
      if !found & pre.free[page] then
        found := true;
        chosen := page;
      endif;
    endfor;

    if found then
      alias w: s.port[requester] do
        s.free[chosen] := false;
        s.owner[chosen].used := true;
        s.owner[chosen].port := requester;
        s.owner[chosen].tag := pre.port[requester].tag;
        s.alloc_last := requester;
        held_added[requester] := 1;
        w.has_page := true;
        w.page := chosen;
        w.offset := 0;
        w.alloc_req := false;
        w.append := append_read;
        w.append_tag := pre.port[requester].tag;
        w.append_page := chosen;
      endalias;

      if R1_WITNESS & pre.r1_stage = 1 & chosen = pre.r1_page then
        if requester = 0 & pre.port[0].tag != pre.r1_tag then
          s.r1_stage := 2;
        else
          s.r1_stage := 0;
          undefine s.r1_page;
          undefine s.r1_tag;
        endif;
      endif;
    endif;
  endif;

  -- merged counts
  for p: port_t do
    alias w: s.port[p] do
      w.held := pre.port[p].held + held_added[p] - held_removed[p];
      w.queue_count := pre.port[p].queue_count + pushed[p] - popped[p];
      for t: tag_t do
        w.context[t].pages := pre.port[p].context[t].pages + added[p][t] - removed[p][t];
      endfor;
    endalias;
  endfor;
end;

startstate
begin
  undefine s;
  for p: port_t do
    alias w: s.port[p] do
      w.open := false;
      w.has_page := false;
      w.alloc_req := false;
      w.held := 0;
      w.pending_count := 0;
      w.queue_head := 0;
      w.queue_count := 0;
      for t: tag_t do
        w.context[t].pages := 0;
      endfor;
    endalias;
    clear_append(p);
    clear_replay(p);
  endfor;
  for b: bank_t do
    s.bank[b].run := 0;
  endfor;
  for page: page_t do
    release_page(page);
  endfor;
  s.alloc_last := 0;
  s.r1_stage := 0;
end;

ruleset e0: event_t; e1: event_t; ready0: boolean; ready1: boolean;
        pick0: port_t; pick1: port_t do
  rule "cycle"
    event_allowed(0, e0) & event_allowed(1, e1)
    & (ready0 | ready_matters(0)) & (ready1 | ready_matters(1))
    & (pick0 = 0 | writers_meet(0)) & (pick1 = 0 | writers_meet(1))
  ==>
  begin
    step(e0, e1, ready0, ready1, pick0, pick1);
  end;
end;

-- checks
invariant "free list matches ownership"
  forall page: page_t do s.free[page] = !s.owner[page].used end;

invariant "held count matches ownership"
  forall p: port_t do
    s.port[p].held = owned_count(p)
  end;

invariant "every chain page is owned by its tag"
  forall p: port_t do forall t: tag_t do
    s.port[p].context[t].pages = 0 |
    (!isundefined(s.port[p].context[t].head) & owned_by(s.port[p].context[t].head, p, t)
     & !isundefined(s.port[p].context[t].tail) & owned_by(s.port[p].context[t].tail, p, t))
  end end;

invariant "a quiet port holds no page"
  forall p: port_t do
    !quiet(p) | (s.port[p].held = 0 & forall t: tag_t do s.port[p].context[t].pages = 0 end)
  end;

invariant "r1 sequence not reached"
  !R1_WITNESS | s.r1_stage != 3;
