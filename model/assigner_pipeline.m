const
  INPUTS: 2;
  OUTPUTS: 1;
  SLOTS: 1;
  ENTRIES: 2;
  SLICES: 4;
  OPEN_HOLDOFF: 4;
  RESET_CYCLES: 4;

  -- the pipeline's source field names an input for a head and an output for a release
  SOURCES: 2;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  source_t: 0..SOURCES-1;
  slice_t: 0..SLICES-1;
  index_t: 0..ENTRIES-1;
  tag_t: 0..SLICES/ENTRIES-1;
  holdoff_t: 0..OPEN_HOLDOFF;
  reset_count_t: 0..RESET_CYCLES;
  count_t: 0..4;
  free_t: array [slot_t] of boolean;

  word_t: record
    tag: tag_t;
    output: output_t;
    slot: slot_t;
    mask: array [input_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    used: boolean;
    word: word_t;
  end;

  stage_t: record
    full: boolean;
    release: boolean;
    source: source_t;
    slice: slice_t;
  end;

  decide_t: record
    full: boolean;
    release: boolean;
    source: source_t;
    slice: slice_t;
    was_valid: boolean;
    was_used: boolean;
  end;

  commit_t: record
    head: boolean;
    release: boolean;
    assign: boolean;
    drop: boolean;
    new: boolean;
    write_entry: boolean;
    write_flags: boolean;
    source: source_t;
    select: array [source_t] of boolean;
    slice: slice_t;
    entry: word_t;
    valid: boolean;
  end;

  retire_t: record
    write_entry: boolean;
    write_flags: boolean;
    index: index_t;
    entry: word_t;
    valid: boolean;
  end;

  port_t: record
    select: boolean;
    write: boolean;
    address: index_t;
    word: word_t;
  end;

  candidate_t: record
    valid: boolean;
    output: output_t;
    slot: slot_t;
  end;

  input_rec_t: record
    head: boolean;
    slice: slice_t;
    busy: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED };

  slot_rec_t: record
    state: slot_state_t;
    slice: slice_t;
    joined: array [input_t] of boolean;
    pending: boolean;
    drained: boolean;
  end;

var
  -- slice table macro and its read register
  sram: array [index_t] of word_t;
  macro_out: word_t;
  read_data: word_t;
  port: port_t;

  valid: array [index_t] of boolean;
  used: array [index_t] of boolean;

  -- pipeline
  read_stage: stage_t;
  access_stage: stage_t;
  decide_stage: decide_t;
  commit: commit_t;
  retire: retire_t;

  head_busy: array [input_t] of boolean;
  release_busy: array [output_t] of boolean;
  head_last: input_t;

  -- output choice
  slot_free: array [output_t] of free_t;
  choice_free: array [output_t] of free_t;
  candidate: candidate_t;
  holdoff: holdoff_t;

  -- link reset as seen in clk_core, and the ingress fifo read side
  link_reset: boolean;
  reset_count: reset_count_t;
  fifo_reset: boolean;

  -- environment
  input: array [input_t] of input_rec_t;
  slot: array [output_t] of array [slot_t] of slot_rec_t;
  release_valid: array [output_t] of boolean;
  release_slot: array [output_t] of slot_t;

  -- the table as a sequential assigner would hold it
  ideal: array [index_t] of entry_t;

  -- slices each input has sent while a slot holds them
  sent: array [input_t] of array [slice_t] of boolean;

function index_of(s: slice_t): index_t;
begin
  return s % ENTRIES;
end;

function tag_of(s: slice_t): tag_t;
begin
  return s / ENTRIES;
end;

function full_mask(w: word_t): boolean;
begin
  return forall j: input_t do w.mask[j] endforall;
end;

function any_free(f: free_t): boolean;
begin
  return exists k: slot_t do f[k] endexists;
end;

function first_free(f: free_t): slot_t;
begin
  for k: slot_t do
    if f[k] then
      return k;
    endif;
  endfor;
  return 0;
end;

function holds_head(stage: stage_t; i: input_t): boolean;
begin
  return stage.full & !stage.release & stage.source = i;
end;

function heads_in_flight(i: input_t): count_t;
var n: count_t;
begin
  n := 0;
  if holds_head(read_stage, i) then n := n + 1; endif;
  if holds_head(access_stage, i) then n := n + 1; endif;
  if decide_stage.full & !decide_stage.release & decide_stage.source = i then n := n + 1; endif;
  if commit.head & commit.source = i then n := n + 1; endif;
  return n;
end;

function releases_in_flight(o: output_t): count_t;
var n: count_t;
begin
  n := 0;
  if read_stage.full & read_stage.release & read_stage.source = o then n := n + 1; endif;
  if access_stage.full & access_stage.release & access_stage.source = o then n := n + 1; endif;
  if decide_stage.full & decide_stage.release & decide_stage.source = o then n := n + 1; endif;
  if commit.release & commit.source = o then n := n + 1; endif;
  return n;
end;

function held(s: slice_t): boolean;
begin
  return exists o: output_t do exists k: slot_t do
    slot[o][k].state != SLOT_FREE & slot[o][k].slice = s
  endexists endexists;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure free_slot(o: output_t; k: slot_t);
begin
  undefine slot[o][k];
  slot[o][k].state := SLOT_FREE;
  slot[o][k].pending := false;
  slot[o][k].drained := false;
end;

startstate
begin
  undefine sram;
  undefine macro_out;
  undefine read_data;
  undefine port;
  port.select := false;
  port.write := false;
  for x: index_t do
    valid[x] := false;
    used[x] := false;
    undefine ideal[x];
    ideal[x].valid := false;
    ideal[x].used := false;
  endfor;

  empty_stage(read_stage);
  empty_stage(access_stage);
  undefine decide_stage;
  decide_stage.full := false;

  undefine commit;
  commit.head := false;
  commit.release := false;
  commit.assign := false;
  commit.drop := false;
  commit.new := false;
  commit.write_entry := false;
  commit.write_flags := false;
  undefine retire;
  retire.write_entry := false;
  retire.write_flags := false;

  for i: input_t do
    head_busy[i] := false;
    for s: slice_t do
      sent[i][s] := false;
    endfor;
    undefine input[i];
    input[i].head := false;
    input[i].busy := false;
  endfor;
  head_last := INPUTS - 1;

  for o: output_t do
    release_busy[o] := false;
    release_valid[o] := false;
    undefine release_slot[o];
    for k: slot_t do
      free_slot(o, k);
      slot_free[o][k] := true;
      choice_free[o][k] := false;
    endfor;
  endfor;
  undefine candidate;
  candidate.valid := false;
  holdoff := 0;

  link_reset := false;
  reset_count := 0;
  fifo_reset := false;
end;

-- environment, between clock edges. A sender numbers its slices in order, so it
-- sends a slice number again only once no slot holds that slice.
ruleset i: input_t; s: slice_t do
  rule "head reaches the fifo front"
    !input[i].head & !input[i].busy & !link_reset & !fifo_reset & !sent[i][s]
  ==>
  begin
    input[i].head := true;
    input[i].slice := s;
  end;
endruleset;

ruleset i: input_t do
  rule "scheduler takes the tail"
    input[i].busy
  ==>
  begin
    input[i].busy := false;
  end;
endruleset;

ruleset o: output_t; k: slot_t do
  rule "slot times out"
    slot[o][k].state = SLOT_OPEN
  ==>
  begin
    slot[o][k].state := SLOT_CLOSED;
    slot[o][k].pending := true;
    slot[o][k].drained := false;
  end;

  rule "slot completes"
    slot[o][k].state = SLOT_OPEN & forall j: input_t do slot[o][k].joined[j] endforall
  ==>
  begin
    slot[o][k].state := SLOT_CLOSED;
    slot[o][k].pending := false;
    slot[o][k].drained := false;
  end;

  rule "drain and hold end"
    slot[o][k].state = SLOT_CLOSED & !slot[o][k].drained
  ==>
  begin
    slot[o][k].drained := true;
  end;
endruleset;

rule "link reset asserted"
  !link_reset & !fifo_reset
==>
begin
  link_reset := true;
  reset_count := 0;
end;

rule "link reset released"
  link_reset & reset_count = RESET_CYCLES
==>
begin
  link_reset := false;
end;

-- clock edge, with c the output that the choice stage picks among those with a free slot
ruleset c: output_t do
  rule "clock"
    choice_free[c][first_free(choice_free[c])] | !exists p: output_t do any_free(choice_free[p]) endexists & c = 0
  ==>
  var
    head_request: array [input_t] of boolean;
    release_request: array [output_t] of boolean;
    issue_open: boolean;
    issue_release: boolean;
    issue_head: boolean;
    issue: boolean;
    head_grant: input_t;
    release_pick: output_t;
    issue_stage: stage_t;

    x: index_t;
    current_entry: word_t;
    current_valid: boolean;
    current_used: boolean;
    tag_match: boolean;
    live: boolean;
    released: boolean;
    own: boolean;
    decide_head: boolean;
    head_join: boolean;
    head_late: boolean;
    head_fresh: boolean;
    head_open: boolean;
    release_clear: boolean;
    write_entry: boolean;
    next_entry: word_t;

    pop: array [input_t] of boolean;
    accept: array [output_t] of boolean;
    opening: array [output_t] of array [slot_t] of boolean;
    freeing: array [output_t] of array [slot_t] of boolean;
    free_next: array [output_t] of free_t;
    next_release_valid: array [output_t] of boolean;

    next_commit: commit_t;
    next_decide: decide_t;
    next_port: port_t;
    next_read_data: word_t;
  begin
    -- issue
    for i: input_t do
      head_request[i] := input[i].head & !input[i].busy & !head_busy[i] & !link_reset;
    endfor;
    for o: output_t do
      release_request[o] := release_valid[o] & !release_busy[o];
    endfor;
    issue_open := !(decide_stage.full & !decide_stage.release);
    issue_release := issue_open & exists o: output_t do release_request[o] endexists;
    issue_head := issue_open & !issue_release & exists i: input_t do head_request[i] endexists;
    issue := issue_release | issue_head;

    head_grant := 0;
    for step: 1..INPUTS do
      if head_request[(head_last + INPUTS + 1 - step) % INPUTS] then
        head_grant := (head_last + INPUTS + 1 - step) % INPUTS;
      endif;
    endfor;
    release_pick := 0;
    for step: 1..OUTPUTS do
      if release_request[OUTPUTS - step] then
        release_pick := OUTPUTS - step;
      endif;
    endfor;

    undefine issue_stage;
    issue_stage.full := issue;
    if issue_release then
      issue_stage.release := true;
      issue_stage.source := release_pick;
      issue_stage.slice := slot[release_pick][release_slot[release_pick]].slice;
    elsif issue_head then
      issue_stage.release := false;
      issue_stage.source := head_grant;
      issue_stage.slice := input[head_grant].slice;
    endif;

    -- decide, from the word read two cycles ago and the two younger writes
    decide_head := false;
    head_join := false;
    head_late := false;
    head_fresh := false;
    head_open := false;
    release_clear := false;
    undefine next_entry;
    if decide_stage.full then
      alias d: decide_stage do
        x := index_of(d.slice);
        current_entry := read_data;
        if retire.write_entry then
          if retire.index = x then
            current_entry := retire.entry;
          endif;
        endif;
        if commit.write_entry then
          if index_of(commit.slice) = x then
            current_entry := commit.entry;
          endif;
        endif;
        current_valid := d.was_valid;
        current_used := d.was_used;
        if retire.write_flags then
          if retire.index = x then
            current_valid := retire.valid;
            current_used := true;
          endif;
        endif;
        if commit.write_flags then
          if index_of(commit.slice) = x then
            current_valid := commit.valid;
            current_used := true;
          endif;
        endif;

        -- the entry must read as a sequential table would hold it
        assert current_valid = ideal[x].valid & current_used = ideal[x].used
          "decision on stale valid or used flags";
        tag_match := false;
        if current_valid | current_used then
          assert current_entry.tag = ideal[x].word.tag "decision on a stale tag";
          tag_match := current_entry.tag = tag_of(d.slice);
        endif;
        if current_valid then
          assert current_entry.output = ideal[x].word.output
                 & current_entry.slot = ideal[x].word.slot
                 & forall j: input_t do current_entry.mask[j] = ideal[x].word.mask[j] endforall
            "decision on a stale entry";
        endif;

        live := current_valid & tag_match;
        released := !current_valid & current_used & tag_match;

        if d.release then
          release_clear := live;
          if live then
            assert current_entry.output = d.source
                   & current_entry.slot = release_slot[d.source]
              "release clears the entry of another slot";
          endif;
        else
          decide_head := true;
          own := false;
          if live then
            own := current_entry.mask[d.source];
          endif;
          -- a head that meets a link reset is abandoned
          if !link_reset then
            assert input[d.source].head & input[d.source].slice = d.slice
              "decided head is not at its fifo front";
            head_join := live & !own;
            head_late := (current_valid & !tag_match) | (live & own) | released;
            head_fresh := !current_valid & !released;
            head_open := head_fresh & candidate.valid & holdoff = 0;
          endif;
        endif;

        if head_join | head_open then
          next_entry.tag := tag_of(d.slice);
          if live then
            next_entry.output := current_entry.output;
            next_entry.slot := current_entry.slot;
            for j: input_t do
              next_entry.mask[j] := current_entry.mask[j] | (j = d.source);
            endfor;
          else
            next_entry.output := candidate.output;
            next_entry.slot := candidate.slot;
            for j: input_t do
              next_entry.mask[j] := j = d.source;
            endfor;
          endif;
          ideal[x].valid := !full_mask(next_entry);
          ideal[x].used := true;
          ideal[x].word := next_entry;
        endif;
        if release_clear then
          ideal[x].valid := false;
        endif;
      endalias;
    endif;
    write_entry := head_join | head_open;
    assert !(issue & write_entry) "table read and write in one cycle";

    -- every decision is reached
    cover "head opens a slot" head_open;
    cover "head joins" head_join;
    cover "head of another slice on the entry dropped" head_late & current_valid & !tag_match;
    cover "head of a released slice dropped" head_late & released;
    cover "head waits for a slot" head_fresh & !candidate.valid;
    cover "head waits for the holdoff" head_fresh & candidate.valid & holdoff > 0;
    cover "head abandoned at a link reset" decide_head & link_reset;
    cover "release clears its entry" release_clear;
    cover "release finds its entry closed" decide_stage.full & decide_stage.release & !live;
    cover "entry taken from the commit stage"
      decide_stage.full & commit.write_entry & index_of(commit.slice) = x;
    cover "entry taken from the retire stage"
      decide_stage.full & retire.write_entry & retire.index = x
      & !(commit.write_entry & index_of(commit.slice) = x);

    -- commit stage pops, openings, joins and release acknowledges
    for s: source_t do
      if commit.head | commit.release then
        assert commit.select[s] = (commit.source = s) "decoded source differs from the source";
      endif;
    endfor;
    for i: input_t do
      pop[i] := commit.assign & commit.select[i] & input[i].head;
      if commit.assign & commit.source = i then
        assert !input[i].busy "assignment to an input that is not idle";
        assert pop[i] "assignment without a head to pop";
        assert input[i].slice = commit.slice "pop of a head that was not decided";
      endif;
    endfor;

    for o: output_t do
      accept[o] := false;
      for k: slot_t do
        opening[o][k] := false;
      endfor;
    endfor;
    if commit.assign & !commit.drop then
      alias target: slot[commit.entry.output][commit.entry.slot] do
        if commit.new then
          assert target.state = SLOT_FREE "slot handed out twice";
          assert slot_free[commit.entry.output][commit.entry.slot] "open of a slot not shown free";
          opening[commit.entry.output][commit.entry.slot] := true;
        else
          assert target.state != SLOT_FREE "join to a free slot";
          assert target.slice = commit.slice "join to a slot of another slice";
        endif;
      endalias;
    endif;
    for o: output_t do
      if commit.release & commit.select[o] then
        assert release_valid[o] "release acknowledged without a request";
        assert slot[o][release_slot[o]].pending & slot[o][release_slot[o]].slice = commit.slice
          "release acknowledged for another slice";
        accept[o] := true;
      endif;
    endfor;

    for o: output_t do
      for k: slot_t do
        freeing[o][k] := slot[o][k].state = SLOT_CLOSED & slot[o][k].drained
                         & (!slot[o][k].pending | (accept[o] & release_slot[o] = k));
        free_next[o][k] := (slot[o][k].state = SLOT_FREE & !opening[o][k]) | freeing[o][k];
      endfor;
      if accept[o] then
        next_release_valid[o] := false;
      else
        next_release_valid[o] := release_valid[o]
                                 | exists k: slot_t do slot[o][k].pending endexists;
        if !release_valid[o] & next_release_valid[o] then
          for step: 1..SLOTS do
            if slot[o][SLOTS - step].pending then
              release_slot[o] := SLOTS - step;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    for o: output_t do
      if accept[o] then
        slot[o][release_slot[o]].pending := false;
      endif;
      for k: slot_t do
        if freeing[o][k] then
          free_slot(o, k);
        endif;
      endfor;
      release_valid[o] := next_release_valid[o];
      if !release_valid[o] then
        undefine release_slot[o];
      endif;
    endfor;

    if commit.assign & !commit.drop then
      if commit.new then
        alias target: slot[commit.entry.output][commit.entry.slot] do
          target.state := SLOT_OPEN;
          target.slice := commit.slice;
          target.pending := false;
          target.drained := false;
          for j: input_t do
            target.joined[j] := j = commit.source;
          endfor;
        endalias;
      else
        alias target: slot[commit.entry.output][commit.entry.slot] do
          -- a join into a slot that no longer accepts is refused and the input discards
          cover "join refused by a closed slot" target.state != SLOT_OPEN;
          if target.state = SLOT_OPEN then
            target.joined[commit.source] := true;
          endif;
        endalias;
      endif;
    endif;

    for i: input_t do
      if pop[i] then
        sent[i][input[i].slice] := true;
        undefine input[i].slice;
        input[i].head := false;
      endif;
      if commit.assign & commit.source = i then
        input[i].busy := true;
      endif;
    endfor;

    -- in-flight markers, cleared by the commit stage
    for i: input_t do
      if issue_head & head_grant = i then
        head_busy[i] := true;
      elsif commit.head & commit.source = i then
        head_busy[i] := false;
      endif;
    endfor;
    for o: output_t do
      if issue_release & release_pick = o then
        release_busy[o] := true;
      elsif accept[o] then
        release_busy[o] := false;
      endif;
    endfor;
    if issue_head then
      head_last := head_grant;
    endif;

    -- the table port registered last cycle acts at this edge
    next_read_data := macro_out;
    undefine macro_out;
    if port.select then
      if port.write then
        sram[port.address] := port.word;
      else
        macro_out := sram[port.address];
      endif;
    endif;
    undefine next_port;
    next_port.select := write_entry | issue;
    next_port.write := write_entry;
    if write_entry then
      next_port.address := index_of(decide_stage.slice);
      next_port.word := next_entry;
    elsif issue then
      next_port.address := index_of(issue_stage.slice);
    endif;
    port := next_port;

    -- access to decide, sampling the flags before this edge's update
    undefine next_decide;
    next_decide.full := access_stage.full;
    if access_stage.full then
      next_decide.release := access_stage.release;
      next_decide.source := access_stage.source;
      next_decide.slice := access_stage.slice;
      next_decide.was_valid := valid[index_of(access_stage.slice)];
      next_decide.was_used := used[index_of(access_stage.slice)];
      read_data := next_read_data;
    else
      undefine read_data;
    endif;

    if commit.write_flags then
      valid[index_of(commit.slice)] := commit.valid;
      used[index_of(commit.slice)] := true;
    endif;

    -- retire and commit registers
    if commit.write_flags then
      retire.write_entry := commit.write_entry;
      retire.write_flags := true;
      retire.index := index_of(commit.slice);
      retire.entry := commit.entry;
      retire.valid := commit.valid;
    else
      undefine retire;
      retire.write_entry := false;
      retire.write_flags := false;
    endif;

    undefine next_commit;
    next_commit.head := decide_head;
    next_commit.release := decide_stage.full & decide_stage.release;
    next_commit.assign := head_join | head_open | head_late;
    next_commit.drop := head_late;
    next_commit.new := head_open;
    next_commit.write_entry := write_entry;
    next_commit.write_flags := write_entry | release_clear;
    if decide_stage.full then
      next_commit.source := decide_stage.source;
      for s: source_t do
        next_commit.select[s] := decide_stage.source = s;
      endfor;
      next_commit.slice := decide_stage.slice;
      next_commit.entry := next_entry;
      next_commit.valid := write_entry & !full_mask(next_entry);
    endif;
    commit := next_commit;

    decide_stage := next_decide;
    access_stage := read_stage;
    read_stage := issue_stage;

    -- output choice, two registers behind slot_free
    if exists p: output_t do any_free(choice_free[p]) endexists then
      candidate.valid := true;
      candidate.output := c;
      candidate.slot := first_free(choice_free[c]);
    else
      undefine candidate;
      candidate.valid := false;
    endif;
    choice_free := slot_free;
    slot_free := free_next;

    if head_open then
      holdoff := OPEN_HOLDOFF;
    elsif holdoff > 0 then
      holdoff := holdoff - 1;
    endif;

    -- the fifo read side is cleared one edge after the link reset reaches the core
    if link_reset then
      if reset_count < RESET_CYCLES then
        reset_count := reset_count + 1;
      endif;
      for i: input_t do
        if input[i].head then
          undefine input[i].slice;
          input[i].head := false;
        endif;
      endfor;
    else
      reset_count := 0;
    endif;
    fifo_reset := link_reset;

    for s: slice_t do
      if !held(s) then
        for i: input_t do
          sent[i][s] := false;
        endfor;
      endif;
    endfor;

    -- fields that no decision reads are dropped, so that a read of one fails the run
    for y: index_t do
      if !valid[y] then
        undefine sram[y].output;
        undefine sram[y].slot;
        undefine sram[y].mask;
        if !used[y] then
          undefine sram[y].tag;
        endif;
      endif;
      if !ideal[y].valid then
        undefine ideal[y].word.output;
        undefine ideal[y].word.slot;
        undefine ideal[y].word.mask;
        if !ideal[y].used then
          undefine ideal[y].word.tag;
        endif;
      endif;
    endfor;
  end;
endruleset;

invariant "valid entry owns its slot"
  forall x: index_t do
    !valid[x]
    | (slot[sram[x].output][sram[x].slot].state != SLOT_FREE
       & slot[sram[x].output][sram[x].slot].slice = sram[x].tag * ENTRIES + x)
  endforall;

invariant "one head of an input in flight"
  forall i: input_t do
    heads_in_flight(i) = (head_busy[i] ? 1 : 0)
  endforall;

invariant "one release of an output in flight"
  forall o: output_t do
    releases_in_flight(o) = (release_busy[o] ? 1 : 0)
  endforall;

liveness "pipeline empties"
  !read_stage.full & !access_stage.full & !decide_stage.full
  & !commit.head & !commit.release & !commit.write_flags & !retire.write_flags
  & !link_reset
  & forall i: input_t do !input[i].head & !input[i].busy endforall
  & forall o: output_t do
      !release_valid[o]
      & forall k: slot_t do slot[o][k].state = SLOT_FREE endforall
    endforall;
