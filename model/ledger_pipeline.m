const
  TAGS : 2;
  DESTS : 2;
  LIMIT : 2;
  SLOT_CYCLES : 8;
  LOOKUP_CYCLES : 8;

  BUG_NO_FORWARD : false;
  BUG_FORWARD_WAITING_ONLY : false;
  BUG_FORWARD_WRITTEN_ONLY : false;
  BUG_LOOKUP_RUN_ONLY : false;

type
  tag_t : 0..TAGS-1;
  dest_t : 0..DESTS-1;
  -- tag words first, then one count word per destination
  word_t : 0..TAGS+DESTS-1;
  count_t : 0..TAGS;
  gap_t : 0..SLOT_CYCLES-1;

  state_t : enum { CLEARING, RUN, DRAIN, SWEEP_READ, SWEEP_WAIT, SWEEP_CHECK, SWEEP_RESPOND, SWEEP_ZERO };

  -- a tag word holds valid and destination, a count word holds a count
  word_value_t : record
    valid : boolean;
    dest : dest_t;
    count : count_t;
  end;

var
  sram : array [word_t] of word_value_t;
  macro_data : word_value_t;
  read_data : word_value_t;

  state : state_t;
  index : word_t;

  tag_used : array [tag_t] of boolean;
  search_free : boolean;
  search_first : tag_t;
  tag_free : boolean;
  free_tag : tag_t;

  inc_pending : boolean;
  inc_dest : dest_t;
  dec_pending : boolean;
  dec_dest : dest_t;
  alloc_write_pending : boolean;
  alloc_write_tag : tag_t;
  alloc_write_dest : dest_t;
  retire_write_pending : boolean;
  retire_write_tag : tag_t;

  count_read_valid : boolean;
  count_read_inc : boolean;
  count_read_dest : dest_t;
  count_data_valid : boolean;
  count_data_inc : boolean;
  count_data_dest : dest_t;
  count_write_valid : boolean;
  count_write_dest : dest_t;
  count_write_value : count_t;
  count_written_valid : boolean;
  count_written_dest : dest_t;
  count_written_value : count_t;
  dest_open : array [dest_t] of boolean;

  lookup_read_valid : boolean;
  lookup_read_tag : tag_t;
  lookup_data_valid : boolean;
  lookup_data_tag : tag_t;

  -- ghost: the response looked up belongs to an outstanding load
  lookup_read_owned : boolean;
  lookup_data_owned : boolean;

  -- ghost: an allocation and a retire on one destination came one cycle apart
  last_alloc_dest : dest_t;
  last_retire_dest : dest_t;
  alloc_retire_adjacent : boolean;

  flush_start : boolean;
  flush_rsp_valid : boolean;
  flush_rsp_tag : tag_t;

  -- framer: a load chosen at a slot start allocates in the next cycle
  load_chosen : boolean;
  load_dest : dest_t;
  link_down : boolean;
  slot_busy : gap_t;
  lookup_gap : gap_t;

  -- ghost: loads outstanding, their destination, and whether their word is written
  outstanding : array [tag_t] of boolean;
  outstanding_dest : array [tag_t] of dest_t;
  written : array [tag_t] of boolean;

function count_word(d : dest_t) : word_t;
begin
  return TAGS + d;
end;

function ledger_idle() : boolean;
begin
  return !inc_pending & !dec_pending & !count_read_valid & !count_data_valid
       & !count_write_valid & !alloc_write_pending & !retire_write_pending
       & !lookup_read_valid & !lookup_data_valid;
end;

function alloc_ready() : boolean;
begin
  return state = RUN & tag_free & !inc_pending & !alloc_write_pending
       & !(count_read_valid & count_read_inc) & !(count_data_valid & count_data_inc);
end;

function loads_to(d : dest_t) : count_t;
var n : count_t;
begin
  n := 0;
  for t : tag_t do
    if outstanding[t] & outstanding_dest[t] = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure answer(t : tag_t);
begin
  assert outstanding[t] "a load is answered twice or without being issued";
  outstanding[t] := false;
  undefine outstanding_dest[t];
  written[t] := false;
end;

-- one clock cycle: inputs are a flush request, a load response lookup, a load
-- chosen for a destination, and the response buffer's ready for flush responses
ruleset flush_in : boolean; lookup_in : 0..TAGS; choose_in : 0..DESTS; ready_in : boolean do
  rule "cycle"
    (!flush_in | (state = RUN & !link_down))
    & (lookup_in = TAGS | (lookup_gap = 0 & !link_down & (outstanding[lookup_in] -> written[lookup_in])))
    & (choose_in = DESTS | (slot_busy = 0 & !link_down & !load_chosen & alloc_ready() & dest_open[choose_in]))
    & (ready_in | flush_rsp_valid)
  ==>
  var rsp_lookup_valid : boolean;
  var alloc_valid : boolean;
  var issue_count_write : boolean;
  var issue_count_read : boolean;
  var issue_retire_write : boolean;
  var issue_alloc_write : boolean;
  var port_free : boolean;
  var choice_inc : boolean;
  var choice_dest : dest_t;
  var read_address : word_t;
  var reading : boolean;
  var count_base : count_t;
  var count_next : count_t;
  var lookup_hit : boolean;
  var last_zero : boolean;
  var next_macro : word_value_t;
  var zero : word_value_t;
  var owned : boolean;
  var hit_tag : tag_t;
  var used_before : array [tag_t] of boolean;
  begin
    rsp_lookup_valid := lookup_in != TAGS;
    if rsp_lookup_valid then
      owned := outstanding[lookup_in];
    endif;
    used_before := tag_used;
    alloc_valid := load_chosen;
    if alloc_valid then
      assert alloc_ready() "allocation while the ledger is not ready";
      assert !outstanding[free_tag] "a link tag is allocated twice";
    endif;

    zero.valid := false;
    zero.dest := 0;
    zero.count := 0;

    -- port choice
    issue_count_write := false;
    issue_count_read := false;
    issue_retire_write := false;
    issue_alloc_write := false;
    port_free := false;
    if !rsp_lookup_valid then
      if count_write_valid then
        issue_count_write := true;
      elsif (inc_pending | dec_pending) & !count_read_valid then
        issue_count_read := true;
      elsif retire_write_pending then
        issue_retire_write := true;
      elsif alloc_write_pending then
        issue_alloc_write := true;
      else
        port_free := true;
      endif;
    endif;
    choice_inc := inc_pending;
    if inc_pending then
      choice_dest := inc_dest;
    elsif dec_pending then
      choice_dest := dec_dest;
    endif;

    -- count forwarding
    undefine count_next;
    if count_data_valid & count_write_valid then
      assert issue_count_write "a count write is overtaken by the next one";
    endif;
    if count_data_valid then
      if !BUG_NO_FORWARD & !BUG_FORWARD_WRITTEN_ONLY
         & count_write_valid & count_write_dest = count_data_dest then
        count_base := count_write_value;
      elsif !BUG_NO_FORWARD & !BUG_FORWARD_WAITING_ONLY
            & count_written_valid & count_written_dest = count_data_dest then
        count_base := count_written_value;
      else
        count_base := read_data.count;
      endif;
      if count_data_inc then
        assert count_base < TAGS "destination count overflows";
        count_next := count_base + 1;
      else
        assert count_base > 0 "destination count underflows";
        count_next := count_base - 1;
      endif;
    endif;

    lookup_hit := false;
    if lookup_data_valid & (state = RUN | state = DRAIN) then
      lookup_hit := (state = RUN | !BUG_LOOKUP_RUN_ONLY) & read_data.valid & tag_used[lookup_data_tag];
      if lookup_data_owned & !lookup_hit then
        error "the response of an outstanding load misses its ledger entry";
      endif;
      if !lookup_data_owned & lookup_hit then
        error "a response completes a load that it does not answer";
      endif;
    endif;
    if lookup_hit then
      hit_tag := lookup_data_tag;
      assert read_data.dest = outstanding_dest[lookup_data_tag] "lookup returns another load's entry";
      answer(lookup_data_tag);
    endif;

    -- sram access; the read data reaches read_data two cycles after the read
    reading := false;
    undefine next_macro;
    if rsp_lookup_valid then
      reading := true;
      read_address := lookup_in;
    elsif issue_count_write then
      sram[count_word(count_write_dest)].count := count_write_value;
    elsif issue_count_read then
      reading := true;
      read_address := count_word(choice_dest);
    elsif issue_retire_write then
      sram[retire_write_tag] := zero;
    elsif issue_alloc_write then
      sram[alloc_write_tag].valid := true;
      sram[alloc_write_tag].dest := alloc_write_dest;
      sram[alloc_write_tag].count := 0;
      written[alloc_write_tag] := true;
    elsif state = CLEARING | state = SWEEP_ZERO then
      sram[index] := zero;
    elsif state = SWEEP_READ then
      reading := true;
      read_address := index;
    endif;
    if reading then
      next_macro := sram[read_address];
    endif;

    -- sweep answers
    if state = SWEEP_CHECK & read_data.valid then
      answer(index);
    endif;

    -- ghost for the cover of review finding M2
    alloc_retire_adjacent := (alloc_valid & !isundefined(last_retire_dest) & last_retire_dest = load_dest)
                           | (lookup_hit & !isundefined(last_alloc_dest) & last_alloc_dest = read_data.dest);
    if alloc_valid then
      last_alloc_dest := load_dest;
    else
      undefine last_alloc_dest;
    endif;
    if lookup_hit then
      last_retire_dest := read_data.dest;
    else
      undefine last_retire_dest;
    endif;

    -- registers; every update below reads the values from before this edge
    last_zero := state = SWEEP_ZERO & port_free & index = TAGS + DESTS - 1;

    count_written_valid := issue_count_write;
    if issue_count_write then
      count_written_dest := count_write_dest;
      count_written_value := count_write_value;
    else
      undefine count_written_dest;
      undefine count_written_value;
    endif;

    if count_data_valid then
      count_write_valid := true;
      count_write_dest := count_data_dest;
      count_write_value := count_next;
      dest_open[count_data_dest] := count_next < LIMIT;
    elsif issue_count_write then
      count_write_valid := false;
      undefine count_write_dest;
      undefine count_write_value;
    endif;
    if last_zero then
      for d : dest_t do
        dest_open[d] := true;
      endfor;
    endif;

    count_data_valid := count_read_valid;
    if count_read_valid then
      count_data_inc := count_read_inc;
      count_data_dest := count_read_dest;
    else
      undefine count_data_inc;
      undefine count_data_dest;
    endif;
    count_read_valid := issue_count_read;
    if issue_count_read then
      count_read_inc := choice_inc;
      count_read_dest := choice_dest;
    else
      undefine count_read_inc;
      undefine count_read_dest;
    endif;

    -- allocation
    if alloc_valid then
      inc_pending := true;
      inc_dest := load_dest;
      alloc_write_pending := true;
      alloc_write_tag := free_tag;
      alloc_write_dest := load_dest;
      outstanding[free_tag] := true;
      outstanding_dest[free_tag] := load_dest;
      written[free_tag] := false;
    else
      if issue_count_read & choice_inc then
        inc_pending := false;
        undefine inc_dest;
      endif;
      if issue_alloc_write then
        alloc_write_pending := false;
        undefine alloc_write_tag;
        undefine alloc_write_dest;
      endif;
    endif;

    -- lookup and retire
    if lookup_hit then
      assert !dec_pending & !retire_write_pending "a retire overtakes an earlier one";
      dec_pending := true;
      dec_dest := read_data.dest;
      retire_write_pending := true;
      retire_write_tag := lookup_data_tag;
    else
      if issue_count_read & !choice_inc then
        dec_pending := false;
        undefine dec_dest;
      endif;
      if issue_retire_write then
        retire_write_pending := false;
        undefine retire_write_tag;
      endif;
    endif;
    lookup_data_valid := lookup_read_valid;
    if lookup_read_valid then
      lookup_data_tag := lookup_read_tag;
      lookup_data_owned := lookup_read_owned;
    else
      undefine lookup_data_tag;
      undefine lookup_data_owned;
    endif;
    lookup_read_valid := rsp_lookup_valid;
    if rsp_lookup_valid then
      lookup_read_tag := lookup_in;
      lookup_read_owned := owned;
    else
      undefine lookup_read_tag;
      undefine lookup_read_owned;
    endif;

    -- tag bitmap and free tag search, two registered stages
    if last_zero then
      for t : tag_t do
        tag_used[t] := false;
      endfor;
    else
      if alloc_valid then
        tag_used[free_tag] := true;
      endif;
      if lookup_hit then
        tag_used[hit_tag] := false;
      endif;
    endif;
    tag_free := search_free;
    free_tag := search_first;
    search_free := false;
    search_first := 0;
    for t : tag_t do
      if !used_before[t] & !search_free then
        search_free := true;
        search_first := t;
      endif;
    endfor;

    -- clear after reset, flush on restart
    switch state
    case CLEARING:
      if port_free then
        if index = TAGS + DESTS - 1 then
          state := RUN;
          index := 0;
        else
          index := index + 1;
        endif;
      endif;
    case RUN:
      index := 0;
      if flush_start then
        state := DRAIN;
      endif;
    case DRAIN:
      if ledger_idle() then
        state := SWEEP_READ;
      endif;
    case SWEEP_READ:
      if port_free then
        state := SWEEP_WAIT;
      endif;
    case SWEEP_WAIT:
      state := SWEEP_CHECK;
    case SWEEP_CHECK:
      if read_data.valid then
        flush_rsp_valid := true;
        flush_rsp_tag := index;
        state := SWEEP_RESPOND;
      elsif index = TAGS - 1 then
        index := TAGS;
        state := SWEEP_ZERO;
      else
        index := index + 1;
        state := SWEEP_READ;
      endif;
    case SWEEP_RESPOND:
      if ready_in then
        flush_rsp_valid := false;
        undefine flush_rsp_tag;
        state := SWEEP_ZERO;
      endif;
    case SWEEP_ZERO:
      if port_free then
        if index = TAGS + DESTS - 1 then
          state := RUN;
          index := 0;
        else
          if index < TAGS - 1 then
            state := SWEEP_READ;
          endif;
          index := index + 1;
        endif;
      endif;
    endswitch;
    flush_start := flush_in;

    -- the link restarts with the flush and may come up again once it is done
    if flush_in then
      link_down := true;
    elsif link_down & state = RUN & !flush_start then
      link_down := false;
    endif;

    -- framer and response arrival spacing
    if choose_in != DESTS then
      load_chosen := true;
      load_dest := choose_in;
      slot_busy := SLOT_CYCLES - 1;
    else
      load_chosen := false;
      undefine load_dest;
      if slot_busy > 0 then
        slot_busy := slot_busy - 1;
      endif;
    endif;
    if rsp_lookup_valid then
      lookup_gap := LOOKUP_CYCLES - 1;
    elsif lookup_gap > 0 then
      lookup_gap := lookup_gap - 1;
    endif;

    read_data := macro_data;
    macro_data := next_macro;
  end;
endruleset;

-- the sram holds any value after power-up
ruleset valid0 : boolean; count0 : count_t; dest0 : dest_t do
  startstate "core reset released"
  begin
    for w : word_t do
      sram[w].valid := valid0;
      sram[w].dest := dest0;
      sram[w].count := count0;
    endfor;
    undefine macro_data;
    undefine read_data;
    state := CLEARING;
    index := 0;
    for t : tag_t do
      tag_used[t] := false;
      outstanding[t] := false;
      written[t] := false;
    endfor;
    undefine outstanding_dest;
    search_free := false;
    search_first := 0;
    tag_free := false;
    free_tag := 0;
    inc_pending := false;
    dec_pending := false;
    alloc_write_pending := false;
    retire_write_pending := false;
    count_read_valid := false;
    count_data_valid := false;
    count_write_valid := false;
    count_written_valid := false;
    for d : dest_t do
      dest_open[d] := true;
    endfor;
    lookup_read_valid := false;
    lookup_data_valid := false;
    flush_start := false;
    flush_rsp_valid := false;
    load_chosen := false;
    link_down := false;
    slot_busy := 0;
    lookup_gap := 0;
    undefine last_alloc_dest;
    undefine last_retire_dest;
    alloc_retire_adjacent := false;
  end;
endruleset;

-- clean state: the ledger idle and running; following the clean-state method,
-- the tables are compared with the loads outstanding only here
invariant "destination counts conserved at clean states"
  (state = RUN & ledger_idle() & !load_chosen) ->
  forall d : dest_t do
    sram[count_word(d)].count = loads_to(d) & dest_open[d] = (loads_to(d) < LIMIT)
  endforall;

invariant "tag words match the loads outstanding at clean states"
  (state = RUN & ledger_idle() & !load_chosen) ->
  forall t : tag_t do
    sram[t].valid = outstanding[t] & tag_used[t] = outstanding[t]
    & (outstanding[t] -> sram[t].dest = outstanding_dest[t])
  endforall;

invariant "destination limit held"
  forall d : dest_t do
    loads_to(d) <= LIMIT
  endforall;

liveness "ledger returns to an idle clean state"
  state = RUN & ledger_idle() & !load_chosen;

cover "allocate and retire one cycle apart on one destination"
  alloc_retire_adjacent;

cover "count read forwarded from the write issued in the cycle before"
  count_data_valid & count_written_valid & count_written_dest = count_data_dest;

-- at one response per slot a count write waits only behind a lookup, and no
-- count read of its destination is then in flight
cover "count read forwarded from the count write still waiting"
  LOOKUP_CYCLES >= SLOT_CYCLES | (count_data_valid & count_write_valid & count_write_dest = count_data_dest);

invariant "no count read needs the waiting count write at one response per slot"
  LOOKUP_CYCLES < SLOT_CYCLES | !(count_data_valid & count_write_valid & count_write_dest = count_data_dest);

cover "every link tag outstanding"
  forall t : tag_t do outstanding[t] endforall;

cover "flush with loads outstanding"
  state = SWEEP_RESPOND;

cover "destination closed"
  exists d : dest_t do !dest_open[d] endexists;
