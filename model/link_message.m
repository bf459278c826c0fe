const
  WINDOW : 2;
  ACK_MOD : 4;
  SEQ_MOD : 4;
  DEPTH : 2;
  CREDIT_MOD : 3;
  TAGS : 1;
  LANE_DEPTH : 1;
  RESTARTS : 2;
  EPOCHS : 6;
  REQUESTS_FROM_B : false;

  -- design choices, each set true in one variant to show the counterexample
  BUG_INIT_UP_ONLY_ON_INIT : false;
  BUG_FIELDS_WHILE_NOT_UP : false;
  BUG_REPLAY_OLD_FIELDS : false;
  BUG_QUIESCE_SKIPS_DRAIN : false;
  BUG_QUIESCE_SKIPS_FABRIC : false;
  BUG_FABRIC_KEEPS_LOADS_OVER_RESET : false;
  BUG_CREDIT_ON_DELIVERY : false;
  BUG_SHORT_QUIESCE : false;
  BUG_CONTROL_ONLY_ON_CHANGE : false;

type
  end_t : 0..1;
  seq_t : 0..SEQ_MOD-1;
  ack_t : 0..ACK_MOD-1;
  count_t : 0..CREDIT_MOD-1;
  credit_t : 0..DEPTH;
  fill_t : 0..DEPTH;
  tag_t : 0..TAGS-1;
  slot_t : 0..WINDOW-1;
  lane_fill_t : 0..LANE_DEPTH;
  lane_index_t : 0..LANE_DEPTH-1;
  epoch_t : 0..EPOCHS;
  budget_t : 0..RESTARTS;

  mode_t : enum { QUIESCE, INIT, UP };
  kind_t : enum { INIT_FRAME, CONTROL, LOAD, STORE, RESPONSE };

  -- epoch, data and load_epoch are ghost fields that the hardware does not carry
  frame_t : record
    kind : kind_t;
    flag : boolean;
    seq : seq_t;
    ack : ack_t;
    nack : boolean;
    credit : count_t;
    tag : tag_t;
    data : seq_t;
    epoch : epoch_t;
    load_epoch : epoch_t;
  end;

  lane_t : record
    fill : lane_fill_t;
    frames : array [lane_index_t] of frame_t;
  end;

  ledger_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  -- a load in the fabric that the port no longer counts after its core reset
  fabric_t : record
    valid : boolean;
    epoch : epoch_t;
    orphan : boolean;
  end;

  port_t : record
    mode : mode_t;
    init_sent : boolean;
    init_flag : boolean;
    epoch : epoch_t;
    peer_epoch : epoch_t;

    next_seq : seq_t;
    oldest : seq_t;
    send_ptr : seq_t;
    window : array [slot_t] of frame_t;
    credits : credit_t;
    credit_seen : count_t;

    expected : seq_t;
    nack : boolean;
    buffer_fill : fill_t;
    buffer : array [0..DEPTH-1] of frame_t;
    drained : count_t;

    fabric : array [tag_t] of fabric_t;
    ledger : array [tag_t] of ledger_t;

    settle_out : lane_fill_t;
    settle_in : lane_fill_t;

    -- fields of the last header sent, kept only by one variant
    sent_ack : ack_t;
    sent_nack : boolean;
    sent_credit : count_t;
  end;

var
  port : array [end_t] of port_t;
  lane : array [end_t] of lane_t;
  budget : budget_t;

function far(e : end_t) : end_t;
begin
  return 1 - e;
end;

function seq_distance(from : seq_t; upto : seq_t) : seq_t;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function in_flight(e : end_t) : seq_t;
begin
  return seq_distance(port[e].oldest, port[e].next_seq);
end;

function replaying(e : end_t) : boolean;
begin
  return port[e].send_ptr != port[e].next_seq;
end;

function response_waits(e : end_t) : boolean;
begin
  for t : tag_t do
    if port[e].fabric[t].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function fabric_empty(e : end_t) : boolean;
begin
  for t : tag_t do
    if port[e].fabric[t].valid & !port[e].fabric[t].orphan then
      return false;
    endif;
  endfor;
  return true;
end;

function paired() : boolean;
begin
  return port[0].mode = UP & port[1].mode = UP
       & port[0].peer_epoch = port[1].epoch & port[1].peer_epoch = port[0].epoch;
end;

-- requests of the window that the far end has not delivered yet
function requests_undelivered(e : end_t) : 0..WINDOW;
var count : 0..WINDOW;
var s : seq_t;
begin
  count := 0;
  s := port[far(e)].expected;
  while s != port[e].next_seq do
    if port[e].window[s % WINDOW].kind = LOAD | port[e].window[s % WINDOW].kind = STORE then
      count := count + 1;
    endif;
    s := (s + 1) % SEQ_MOD;
  endwhile;
  return count;
end;

function control_useful(e : end_t) : boolean;
begin
  if BUG_CONTROL_ONLY_ON_CHANGE then
    return isundefined(port[e].sent_ack)
         | port[e].sent_ack != port[e].expected % ACK_MOD
         | port[e].sent_nack != port[e].nack
         | port[e].sent_credit != port[e].drained;
  endif;
  if port[far(e)].mode != UP then
    return true;
  endif;
  return port[e].nack
       | port[far(e)].credit_seen != port[e].drained
       | port[far(e)].oldest % ACK_MOD != port[e].expected % ACK_MOD;
end;

-- lanes

procedure push(e : end_t; f : frame_t);
begin
  assert lane[e].fill < LANE_DEPTH "push into a full lane";
  lane[e].frames[lane[e].fill] := f;
  lane[e].fill := lane[e].fill + 1;
end;

procedure pop(e : end_t);
begin
  for i : lane_index_t do
    if i + 1 < lane[e].fill then
      lane[e].frames[i] := lane[e].frames[i + 1];
    endif;
  endfor;
  lane[e].fill := lane[e].fill - 1;
  undefine lane[e].frames[lane[e].fill];

  -- settle time of an end in quiesce
  if port[e].mode = QUIESCE & port[e].settle_out > 0 then
    port[e].settle_out := port[e].settle_out - 1;
    if port[e].settle_out = 0 then
      port[e].settle_in := lane[far(e)].fill;
    endif;
  endif;
  if port[far(e)].mode = QUIESCE & port[far(e)].settle_out = 0 & port[far(e)].settle_in > 0 then
    port[far(e)].settle_in := port[far(e)].settle_in - 1;
  endif;
end;

-- frame building

procedure fresh_fields(e : end_t; var f : frame_t);
begin
  f.ack := port[e].expected % ACK_MOD;
  f.nack := port[e].nack;
  f.credit := port[e].drained;
  f.epoch := port[e].epoch;
  if BUG_CONTROL_ONLY_ON_CHANGE then
    port[e].sent_ack := f.ack;
    port[e].sent_nack := f.nack;
    port[e].sent_credit := f.credit;
  endif;
end;

procedure send_numbered(e : end_t; kind : kind_t; tag : tag_t; load_epoch : epoch_t);
var f : frame_t;
begin
  undefine f;
  f.kind := kind;
  f.flag := false;
  f.seq := port[e].next_seq;
  f.data := port[e].next_seq;
  if kind != STORE then
    f.tag := tag;
  endif;
  if kind = RESPONSE then
    f.load_epoch := load_epoch;
  endif;
  port[e].window[port[e].next_seq % WINDOW] := f;
  fresh_fields(e, f);
  if BUG_REPLAY_OLD_FIELDS then
    port[e].window[port[e].next_seq % WINDOW] := f;
  endif;
  push(e, f);
  port[e].next_seq := (port[e].next_seq + 1) % SEQ_MOD;
  port[e].send_ptr := port[e].next_seq;
end;

-- link state

-- quiesce lasts until the frames sent before it have arrived, and the far end's
-- frames sent before it saw them have arrived too
procedure settle(e : end_t);
begin
  if BUG_SHORT_QUIESCE then
    port[e].settle_out := 0;
    port[e].settle_in := 0;
  else
    port[e].settle_out := lane[e].fill;
    if lane[e].fill = 0 then
      port[e].settle_in := lane[far(e)].fill;
    else
      port[e].settle_in := 0;
    endif;
  endif;
end;

procedure enter_quiesce(e : end_t);
begin
  port[e].mode := QUIESCE;
  port[e].epoch := port[e].epoch + 1;
  settle(e);
  undefine port[e].peer_epoch;
  undefine port[e].init_sent;
  undefine port[e].init_flag;

  -- outstanding loads are answered with error responses
  for t : tag_t do
    port[e].ledger[t].valid := false;
    undefine port[e].ledger[t].epoch;
  endfor;

  undefine port[e].next_seq;
  undefine port[e].oldest;
  undefine port[e].send_ptr;
  undefine port[e].window;
  undefine port[e].credits;
  undefine port[e].credit_seen;
  undefine port[e].expected;
  undefine port[e].nack;
  undefine port[e].drained;
  undefine port[e].sent_ack;
  undefine port[e].sent_nack;
  undefine port[e].sent_credit;
end;

procedure leave_quiesce(e : end_t);
begin
  port[e].mode := INIT;
  undefine port[e].settle_out;
  undefine port[e].settle_in;
  port[e].init_sent := false;
  port[e].init_flag := false;
  port[e].next_seq := 0;
  port[e].oldest := 0;
  port[e].send_ptr := 0;
  port[e].credits := DEPTH;
  port[e].credit_seen := 0;
  port[e].expected := 0;
  port[e].nack := false;
  port[e].drained := 0;
end;

procedure go_up(e : end_t; peer : epoch_t);
begin
  port[e].mode := UP;
  port[e].peer_epoch := peer;
  undefine port[e].init_sent;
  undefine port[e].init_flag;
end;

-- received fields

procedure take_fields(e : end_t; f : frame_t);
var distance : seq_t;
var span : seq_t;
var released : seq_t;
var gained : count_t;
begin
  gained := (f.credit + CREDIT_MOD - port[e].credit_seen) % CREDIT_MOD;
  assert port[e].credits + gained <= DEPTH "credit count exceeds the far request buffer";
  port[e].credits := port[e].credits + gained;
  port[e].credit_seen := f.credit;

  span := in_flight(e);
  distance := (f.ack + ACK_MOD - port[e].oldest % ACK_MOD) % ACK_MOD;
  if distance <= span then
    released := port[e].oldest;
    while released != (port[e].oldest + distance) % SEQ_MOD do
      undefine port[e].window[released % WINDOW];
      if port[e].send_ptr = released then
        port[e].send_ptr := (released + 1) % SEQ_MOD;
      endif;
      released := (released + 1) % SEQ_MOD;
    endwhile;
    port[e].oldest := released;

    -- a nack is acted on only when no replay is running
    if f.nack & port[e].oldest != port[e].next_seq & !replaying(e) then
      port[e].send_ptr := port[e].oldest;
    endif;
  endif;
end;

procedure deliver(e : end_t; f : frame_t);
begin
  assert f.epoch = port[e].peer_epoch "frame of another link epoch delivered";
  assert f.data = f.seq "delivered data differs from the data first sent";

  if f.kind = RESPONSE then
    assert port[e].ledger[f.tag].valid "response for a tag with no outstanding load";
    assert f.load_epoch = port[e].epoch "response from before a restart completes a newer load";
    port[e].ledger[f.tag].valid := false;
    undefine port[e].ledger[f.tag].epoch;
  else
    assert port[e].buffer_fill < DEPTH "request arrives at a full request buffer";
    port[e].buffer[port[e].buffer_fill] := f;
    undefine port[e].buffer[port[e].buffer_fill].seq;
    undefine port[e].buffer[port[e].buffer_fill].ack;
    undefine port[e].buffer[port[e].buffer_fill].nack;
    undefine port[e].buffer[port[e].buffer_fill].credit;
    undefine port[e].buffer[port[e].buffer_fill].data;
    undefine port[e].buffer[port[e].buffer_fill].flag;
    port[e].buffer_fill := port[e].buffer_fill + 1;
    if BUG_CREDIT_ON_DELIVERY then
      port[e].drained := (port[e].drained + 1) % CREDIT_MOD;
    endif;
  endif;
  port[e].expected := (port[e].expected + 1) % SEQ_MOD;
  port[e].nack := false;
end;

procedure receive_up(e : end_t; f : frame_t);
var distance : seq_t;
begin
  switch f.kind
  case INIT_FRAME:
    if !f.flag then
      enter_quiesce(e);
    endif;

  case CONTROL:
    take_fields(e, f);

  else
    take_fields(e, f);
    distance := seq_distance(port[e].expected, f.seq);
    if distance = 0 then
      deliver(e, f);
    elsif distance < SEQ_MOD / 2 then
      port[e].nack := true;
    endif;
  endswitch;
end;

procedure receive(e : end_t; f : frame_t);
begin
  switch port[e].mode
  case QUIESCE:

  case INIT:
    if f.kind = INIT_FRAME then
      if BUG_FIELDS_WHILE_NOT_UP then
        take_fields(e, f);
      endif;
      if f.flag & port[e].init_sent then
        go_up(e, f.epoch);
      else
        port[e].init_flag := true;
      endif;
    elsif port[e].init_flag & !BUG_INIT_UP_ONLY_ON_INIT then
      -- the far end is up, so its init with the flag set was lost or came first
      go_up(e, f.epoch);
      receive_up(e, f);
    elsif BUG_FIELDS_WHILE_NOT_UP & f.kind != INIT_FRAME then
      take_fields(e, f);
    endif;

  case UP:
    receive_up(e, f);
  endswitch;
end;

-- rules of each end

ruleset e : end_t do

  rule "send init"
    port[e].mode = INIT & lane[e].fill < LANE_DEPTH
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind := INIT_FRAME;
    f.flag := port[e].init_flag;
    f.epoch := port[e].epoch;
    if BUG_FIELDS_WHILE_NOT_UP then
      fresh_fields(e, f);
    endif;
    push(e, f);
    port[e].init_sent := true;
  end;

  -- a control frame that changes nothing at the far end is left out, since
  -- sending it only delays the frames behind it
  rule "send control"
    port[e].mode = UP & lane[e].fill < LANE_DEPTH & !replaying(e) & control_useful(e)
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind := CONTROL;
    f.flag := false;
    fresh_fields(e, f);
    push(e, f);
  end;

  rule "replay frame"
    port[e].mode = UP & lane[e].fill < LANE_DEPTH & replaying(e)
  ==>
  var f : frame_t;
  begin
    f := port[e].window[port[e].send_ptr % WINDOW];
    if !BUG_REPLAY_OLD_FIELDS then
      fresh_fields(e, f);
    endif;
    push(e, f);
    port[e].send_ptr := (port[e].send_ptr + 1) % SEQ_MOD;
  end;

  rule "replay timeout"
    port[e].mode = UP & port[e].oldest != port[e].next_seq & !replaying(e)
  ==>
  begin
    port[e].send_ptr := port[e].oldest;
  end;

  ruleset t : tag_t do

    rule "send response"
      port[e].mode = UP & lane[e].fill < LANE_DEPTH & !replaying(e)
      & in_flight(e) < WINDOW & port[e].fabric[t].valid
    ==>
    begin
      send_numbered(e, RESPONSE, t, port[e].fabric[t].epoch);
      port[e].fabric[t].valid := false;
      undefine port[e].fabric[t].epoch;
      undefine port[e].fabric[t].orphan;
    end;

    rule "send load"
      (e = 0 | REQUESTS_FROM_B)
      & port[e].mode = UP & lane[e].fill < LANE_DEPTH & !replaying(e)
      & in_flight(e) < WINDOW & port[e].credits > 0
      & !port[e].ledger[t].valid & !response_waits(e)
    ==>
    begin
      port[e].ledger[t].valid := true;
      port[e].ledger[t].epoch := port[e].epoch;
      port[e].credits := port[e].credits - 1;
      send_numbered(e, LOAD, t, 0);
    end;

  endruleset;

  -- stores come from A only; stores from B would add states but no new case
  rule "send store"
    e = 0
    & port[e].mode = UP & lane[e].fill < LANE_DEPTH & !replaying(e)
    & in_flight(e) < WINDOW & port[e].credits > 0 & !response_waits(e)
  ==>
  begin
    port[e].credits := port[e].credits - 1;
    send_numbered(e, STORE, 0, 0);
  end;

  rule "receive frame"
    lane[far(e)].fill > 0
  ==>
  var f : frame_t;
  begin
    f := lane[far(e)].frames[0];
    pop(far(e));
    receive(e, f);
  end;

  rule "lose or corrupt frame"
    lane[far(e)].fill > 0
  ==>
  begin
    pop(far(e));
  end;

  rule "drain request buffer"
    port[e].buffer_fill > 0
  ==>
  var f : frame_t;
  begin
    f := port[e].buffer[0];
    for i : 0..DEPTH-1 do
      if i + 1 < port[e].buffer_fill then
        port[e].buffer[i] := port[e].buffer[i + 1];
      endif;
    endfor;
    port[e].buffer_fill := port[e].buffer_fill - 1;
    undefine port[e].buffer[port[e].buffer_fill];
    if f.kind = LOAD then
      assert !port[e].fabric[f.tag].valid "fabric receives a load for a tag it still holds";
      port[e].fabric[f.tag].valid := true;
      port[e].fabric[f.tag].epoch := f.epoch;
      port[e].fabric[f.tag].orphan := false;
    endif;
    if port[e].mode != QUIESCE & !BUG_CREDIT_ON_DELIVERY then
      port[e].drained := (port[e].drained + 1) % CREDIT_MOD;
    endif;
  end;

  ruleset t : tag_t do
    rule "fabric answer discarded while not up"
      port[e].mode != UP & port[e].fabric[t].valid
    ==>
    begin
      port[e].fabric[t].valid := false;
      undefine port[e].fabric[t].epoch;
      undefine port[e].fabric[t].orphan;
    end;
  endruleset;

  rule "leave quiesce"
    port[e].mode = QUIESCE & port[e].settle_out = 0 & port[e].settle_in = 0
    & (port[e].buffer_fill = 0 | BUG_QUIESCE_SKIPS_DRAIN)
    & (fabric_empty(e) | BUG_QUIESCE_SKIPS_FABRIC)
  ==>
  begin
    leave_quiesce(e);
  end;

  -- lock loss restarts only a link that is up; in quiesce it restarts the settle
  -- time, and in init the end goes on sending inits until lock returns
  rule "lane lock lost"
    budget > 0 & port[e].mode != INIT
  ==>
  begin
    budget := budget - 1;
    if port[e].mode = UP then
      enter_quiesce(e);
    else
      settle(e);
    endif;
  end;

  rule "core reset"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    enter_quiesce(e);
    port[e].buffer_fill := 0;
    undefine port[e].buffer;
    for t : tag_t do
      if BUG_FABRIC_KEEPS_LOADS_OVER_RESET & port[e].fabric[t].valid then
        port[e].fabric[t].orphan := true;
      else
        port[e].fabric[t].valid := false;
        undefine port[e].fabric[t].epoch;
      endif;
    endfor;
  end;

endruleset;

startstate "both ends after core reset"
begin
  undefine port;
  undefine lane;
  for e : end_t do
    lane[e].fill := 0;
  endfor;
  for e : end_t do
    port[e].epoch := 0;
    enter_quiesce(e);
    port[e].epoch := 0;
    port[e].buffer_fill := 0;
    for t : tag_t do
      port[e].fabric[t].valid := false;
    endfor;
  endfor;
  budget := RESTARTS;
end;

-- ownership: the receiver expects a frame that the sender holds or is about to send
invariant "window ownership"
  paired() ->
  forall e : end_t do
    seq_distance(port[e].oldest, port[far(e)].expected) <= in_flight(e)
  endforall;

invariant "window contents"
  forall e : end_t do
    port[e].mode = UP ->
    forall s : slot_t do
      (seq_distance(port[e].oldest, (port[e].oldest + s) % SEQ_MOD) < in_flight(e)
       -> port[e].window[(port[e].oldest + s) % WINDOW].data = (port[e].oldest + s) % SEQ_MOD)
    endforall
  endforall;

-- credits held, requests not yet delivered, occupied slots and drained slots not yet
-- returned add up to the buffer depth
invariant "credit conservation"
  paired() ->
  forall e : end_t do
    port[e].credits + requests_undelivered(e) + port[far(e)].buffer_fill
    + (port[far(e)].drained + CREDIT_MOD - port[e].credit_seen) % CREDIT_MOD = DEPTH
  endforall;

invariant "credits within free slots"
  paired() ->
  forall e : end_t do
    port[e].credits <= DEPTH - port[far(e)].buffer_fill
  endforall;

-- loads and stores from the top are refused while the link is not up
invariant "nothing sent or outstanding while not up"
  forall e : end_t do
    port[e].mode != UP ->
    (port[e].mode = QUIESCE | port[e].next_seq = 0)
    & forall t : tag_t do !port[e].ledger[t].valid endforall
  endforall;

invariant "ledger holds only loads of this epoch"
  forall e : end_t do
    forall t : tag_t do
      port[e].ledger[t].valid -> port[e].ledger[t].epoch = port[e].epoch
    endforall
  endforall;

liveness "link up and idle"
  paired()
  & forall e : end_t do
      port[e].oldest = port[e].next_seq & port[e].buffer_fill = 0
      & port[e].credits = DEPTH & fabric_empty(e)
      & forall t : tag_t do !port[e].ledger[t].valid endforall
    endforall;

-- covers of restarts hold trivially in the run without restarts
cover "restart while the request buffer is full"
  RESTARTS = 0 | (port[1].mode = QUIESCE & port[1].buffer_fill = DEPTH);

cover "load outstanding across a restart"
  RESTARTS = 0 | (port[1].mode != UP & response_waits(1));

cover "sender out of credits with the request buffer full"
  paired() & port[0].credits = 0 & port[1].buffer_fill = DEPTH;

cover "every link tag outstanding"
  forall t : tag_t do port[0].ledger[t].valid endforall;

cover "window full with replay"
  port[0].mode = UP & in_flight(0) = WINDOW & replaying(0);
