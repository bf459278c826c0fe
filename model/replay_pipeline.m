const
  SLOTS : 2;
  PTR_MOD : 4;
  FIRST_WORD : 1;
  LAST_WORD : 5;

  BUG_SAMPLE_AFTER_START : false;
  BUG_READ_ONE_CYCLE_EARLY : false;
  BUG_STOP_READ_EARLY : false;

type
  ptr_t : 0..PTR_MOD-1;
  slot_t : 0..SLOTS-1;
  word_t : FIRST_WORD..LAST_WORD;
  index_t : 0..7;
  kind_t : enum { DATA, REPLAY };

  -- ghost contents of a replay buffer word: the number and word it was written for
  cell_t : record
    seq : ptr_t;
    word : word_t;
    collided : boolean;
  end;

var
  buffer : array [slot_t] of array [word_t] of cell_t;
  macro_data : cell_t;
  read_data : cell_t;

  -- window pointers, modulo 64 in the design
  next_seq : ptr_t;
  oldest : ptr_t;
  send : ptr_t;

  -- framer
  active : boolean;
  word_index : index_t;
  kind : kind_t;
  header_seq : ptr_t;

  -- replay buffer read, one word ahead of the framer
  reading : boolean;
  read_slot : slot_t;
  read_word : word_t;

  -- ghost: the frame being replayed and the frames whose last word has left
  replay_seq : ptr_t;
  completed : ptr_t;

function distance(from : ptr_t; upto : ptr_t) : ptr_t;
begin
  return (upto + PTR_MOD - from) % PTR_MOD;
end;

function replaying() : boolean;
begin
  return send != next_seq;
end;

function at_boundary() : boolean;
begin
  return !active | word_index = 7;
end;

-- one clock cycle: a new frame offered, a good frame received with its ack and
-- nack fields, and the replay timer expiring
ruleset offer_in : boolean; rx_in : boolean; ack_in : ptr_t; nack_in : boolean; timeout_in : boolean do
  rule "cycle"
    (rx_in | (ack_in = 0 & !nack_in))
    & (!rx_in
       | distance(oldest, ack_in) > distance(oldest, next_seq)
       | distance(oldest, ack_in) <= distance(oldest, completed))
  ==>
  var span : ptr_t;
  var send_distance : ptr_t;
  var window_full : boolean;
  var ack_distance : ptr_t;
  var ack_in_window : boolean;
  var progress : boolean;
  var oldest_next : ptr_t;
  var nack_trigger : boolean;
  var timeout_trigger : boolean;
  var trigger : boolean;
  var choose_replay : boolean;
  var choose_data : boolean;
  var new_frame_sent : boolean;
  var replay_frame_start : boolean;
  var send_sent : ptr_t;
  var send_after : ptr_t;
  var read : boolean;
  var read_address_slot : slot_t;
  var read_address_word : word_t;
  var write : boolean;
  var next_macro : cell_t;
  begin
    span := distance(oldest, next_seq);
    send_distance := distance(oldest, send);
    window_full := span = SLOTS;

    -- ack and nack fields, taken only within the window
    ack_distance := distance(oldest, ack_in);
    ack_in_window := rx_in & ack_distance <= span;
    progress := ack_in_window & ack_in != oldest;
    if ack_in_window then
      oldest_next := ack_in;
    else
      oldest_next := oldest;
    endif;

    nack_trigger := ack_in_window & nack_in & ack_in != next_seq & !replaying();
    timeout_trigger := timeout_in & span != 0 & !replaying();
    trigger := nack_trigger | timeout_trigger;

    -- frame choice at a slot boundary
    choose_replay := at_boundary() & replaying();
    choose_data := at_boundary() & !replaying() & offer_in & !window_full;
    replay_frame_start := choose_replay;
    new_frame_sent := active & word_index = 0 & kind = DATA;

    -- the framer sends the word read two cycles earlier
    if active & kind = REPLAY & word_index >= FIRST_WORD & word_index <= LAST_WORD then
      if BUG_READ_ONE_CYCLE_EARLY then
        assert !isundefined(macro_data.seq) & macro_data.seq = replay_seq & macro_data.word = word_index
          "a replayed word differs from the word first sent under its number";
      else
        assert !isundefined(read_data.seq) "a replay reads a word that was never written";
        assert !read_data.collided "a replay read met a buffer write to the same word";
        assert read_data.seq = replay_seq & read_data.word = word_index
          "a replayed word differs from the word first sent under its number";
      endif;
    endif;

    -- replay buffer ports
    write := active & kind = DATA & word_index >= FIRST_WORD & word_index <= LAST_WORD;
    read := false;
    if replay_frame_start then
      read := true;
      read_address_slot := send % SLOTS;
      read_address_word := FIRST_WORD;
    elsif reading then
      read := true;
      read_address_slot := read_slot;
      read_address_word := read_word;
    endif;
    undefine next_macro;
    if read then
      next_macro := buffer[read_address_slot][read_address_word];
      if write & read_address_slot = header_seq % SLOTS & read_address_word = word_index then
        next_macro.collided := true;
      endif;
    endif;
    if write then
      buffer[header_seq % SLOTS][word_index].seq := header_seq;
      buffer[header_seq % SLOTS][word_index].word := word_index;
      buffer[header_seq % SLOTS][word_index].collided := false;
    endif;
    read_data := macro_data;
    macro_data := next_macro;

    -- window pointers
    if (new_frame_sent & !replaying()) | replay_frame_start then
      send_sent := (send + 1) % PTR_MOD;
    else
      send_sent := send;
    endif;
    if trigger then
      send_after := oldest_next;
    elsif ack_in_window & ack_distance > send_distance then
      send_after := ack_in;
    else
      send_after := send_sent;
    endif;

    -- replay read address, sampled on the replay-start edge
    if replay_frame_start then
      reading := true;
      if BUG_SAMPLE_AFTER_START then
        read_slot := send_after % SLOTS;
      else
        read_slot := send % SLOTS;
      endif;
      read_word := FIRST_WORD + 1;
      replay_seq := send;
    elsif reading then
      reading := read_word != LAST_WORD & !(BUG_STOP_READ_EARLY & read_word = LAST_WORD - 1);
      if reading then
        read_word := read_word + 1;
      else
        undefine read_slot;
        undefine read_word;
      endif;
    endif;

    -- ghost: the far end can acknowledge a new frame once its last word has left
    if active & kind = DATA & word_index = 6 then
      completed := (header_seq + 1) % PTR_MOD;
    endif;

    -- framer
    if new_frame_sent then
      header_seq := next_seq;
      next_seq := (next_seq + 1) % PTR_MOD;
    endif;
    if choose_replay | choose_data then
      active := true;
      word_index := 0;
      if choose_replay then
        kind := REPLAY;
      else
        kind := DATA;
      endif;
    elsif active then
      active := word_index != 7;
      if word_index != 7 then
        word_index := word_index + 1;
      else
        word_index := 0;
        undefine kind;
      endif;
    endif;

    oldest := oldest_next;
    send := send_after;
  end;
endruleset;

startstate "link start"
begin
  undefine buffer;
  undefine macro_data;
  undefine read_data;
  next_seq := 0;
  oldest := 0;
  send := 0;
  active := false;
  word_index := 0;
  undefine kind;
  header_seq := 0;
  reading := false;
  undefine read_slot;
  undefine read_word;
  replay_seq := 0;
  completed := 0;
end;

invariant "window at most full"
  distance(oldest, next_seq) <= SLOTS;

invariant "send pointer within the window"
  distance(oldest, send) <= distance(oldest, next_seq);

-- clean state: a slot boundary with no buffer write left; only here does the
-- buffer hold every unacknowledged frame whole
invariant "replay buffer holds every unacknowledged frame at clean states"
  (!active | word_index = 7) ->
  forall s : slot_t do
    distance(oldest, (oldest + s) % PTR_MOD) < distance(oldest, next_seq) ->
    forall w : word_t do
      buffer[(oldest + s) % SLOTS][w].seq = (oldest + s) % PTR_MOD
      & buffer[(oldest + s) % SLOTS][w].word = w
    endforall
  endforall;

liveness "window drains"
  oldest = next_seq & !active;

cover "replay of a full window"
  active & kind = REPLAY & distance(oldest, next_seq) = SLOTS;

cover "new frame sent while the window rewinds"
  active & kind = DATA & word_index = 1 & send != next_seq;
