-- ============================================================================
-- host_messages.m  Host link requests, replies, loss and retry
-- ============================================================================

-- Planted faults, chosen by the model target (0 is the design):
--   1  cable pull clears the saved retry state
--   2  a new host program skips OPEN_SESSION
--   3  a new host program starts without draining stale replies
--   4  block trailer sampled before the last unit is read
const
  PLANTED    : 0;

  SEQ_MAX    : 3;
  REQ_MAX    : 2;
  CHANNEL    : 2;
  FAULT_MAX  : 3;
  RING       : 2;
  BLOCK_LEN  : 2;
  COUNT_MAX  : 4;

type
  seq_t     : 0..SEQ_MAX;
  index_t   : 0..REQ_MAX;
  program_t : 0..1;
  fault_t   : 0..FAULT_MAX;
  count_t   : 0..COUNT_MAX;
  slot_t    : 0..CHANNEL-1;
  fill_t    : 0..CHANNEL;
  unit_t    : 0..BLOCK_LEN-1;
  record_t  : 0..1;

  kind_t    : enum { OPEN, READ, WRITE, BLOCK };

  -- the payload of a request stands for its bytes after the sequence number,
  -- so equal payloads mean equal CRCs and CRC collisions are left out
  request_t : record
    seq     : seq_t;
    kind    : kind_t;
    payload : 0..3;
    program : program_t;
    index   : index_t;
  end;

  stored_t  : record
    capture : record_t;
    unit    : count_t;
  end;

  reply_t   : record
    seq     : seq_t;
    kind    : kind_t;
    program : program_t;
    index   : index_t;
    value   : 0..2;
    head    : record_t;
    tail    : record_t;
    count   : count_t;
    data    : array [unit_t] of stored_t;
  end;

  host_state_t   : enum { H_SEND, H_WAIT, H_DONE };
  device_state_t : enum { D_IDLE, D_BLOCK };

var
  -- host
  program     : program_t;
  host_state  : host_state_t;
  index       : index_t;
  retries     : fault_t;
  faults_here : fault_t;
  restarted   : boolean;
  known       : record_t;
  outcome     : array [program_t] of array [index_t] of 0..2;

  -- channels
  down        : array [slot_t] of request_t;
  down_fill   : fill_t;
  up          : array [slot_t] of reply_t;
  up_fill     : fill_t;
  faults      : fault_t;

  -- device
  device      : device_state_t;
  saved_valid : boolean;
  saved_seq   : seq_t;
  saved_kind  : kind_t;
  saved_load  : 0..3;
  saved_reply : reply_t;
  current     : reply_t;
  read_unit   : 0..BLOCK_LEN;
  register    : 0..2;
  executed    : array [program_t] of array [index_t] of 0..2;

  -- capture
  capture_record : record_t;
  capture_count  : count_t;
  rearmed        : boolean;
  ring           : array [0..RING-1] of stored_t;

-- ----------------------------------------------------------------------------
-- Host scripts
-- ----------------------------------------------------------------------------

function script_kind(p : program_t; i : index_t) : kind_t;
begin
  if i = 0 then return OPEN; endif;
  if i = 1 then return WRITE; endif;
  if p = 0 then return READ; endif;
  return BLOCK;
end;

-- program 1 repeats the first request of program 0 byte for byte
function script_payload(p : program_t; i : index_t) : 0..3;
begin
  if i = 2 then return 2 + p; endif;
  return i;
end;

function first_index() : index_t;
begin
  if PLANTED = 2 & program = 1 then return 1; endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Channel helpers
-- ----------------------------------------------------------------------------

procedure send_request();
var r : request_t;
begin
  r.seq     := index;
  r.kind    := script_kind(program, index);
  r.payload := script_payload(program, index);
  r.program := program;
  r.index   := index;
  down[down_fill] := r;
  down_fill := down_fill + 1;
end;

procedure drop_request(k : slot_t);
begin
  for j : slot_t do
    if j >= k & j < down_fill - 1 then down[j] := down[j + 1]; endif;
  end;
  down_fill := down_fill - 1;
  undefine down[down_fill];
end;

procedure send_reply(r : reply_t);
begin
  up[up_fill] := r;
  up_fill := up_fill + 1;
end;

procedure drop_reply(k : slot_t);
begin
  for j : slot_t do
    if j >= k & j < up_fill - 1 then up[j] := up[j + 1]; endif;
  end;
  up_fill := up_fill - 1;
  undefine up[up_fill];
end;

function quiet() : boolean;
begin
  return down_fill = 0 & up_fill = 0 & device = D_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Device
-- ----------------------------------------------------------------------------

procedure save(q : request_t; r : reply_t);
begin
  saved_valid := true;
  saved_seq   := q.seq;
  saved_kind  := q.kind;
  saved_load  := q.payload;
  saved_reply := r;
end;

procedure clear_saved();
begin
  saved_valid := false;
  undefine saved_seq;
  undefine saved_kind;
  undefine saved_load;
  undefine saved_reply;
end;

function is_retry(q : request_t) : boolean;
begin
  if !saved_valid then return false; endif;
  return q.seq = saved_seq & q.kind = saved_kind & q.payload = saved_load;
end;

procedure new_reply(q : request_t);
begin
  undefine current;
  current.seq     := q.seq;
  current.kind    := q.kind;
  current.program := q.program;
  current.index   := q.index;
end;

procedure stamp_trailer();
begin
  current.tail  := capture_record;
  current.count := capture_count;
end;

rule "device takes request"
  device = D_IDLE & down_fill > 0 & up_fill < CHANNEL
==>
var q : request_t;
begin
  q := down[0];
  drop_request(0);

  if q.kind != OPEN & q.kind != BLOCK & is_retry(q) then
    send_reply(saved_reply);
  else
    new_reply(q);
    switch q.kind
    case OPEN:
      clear_saved();
      send_reply(current);
      undefine current;
    case READ:
      current.value := register;
      save(q, current);
      send_reply(current);
      undefine current;
    case WRITE:
      register := q.program + 1;
      if executed[q.program][q.index] < 2 then
        executed[q.program][q.index] := executed[q.program][q.index] + 1;
      endif;
      save(q, current);
      send_reply(current);
      undefine current;
    case BLOCK:
      -- a block reply is never saved, so it ends the saved state too
      clear_saved();
      current.head := capture_record;
      if PLANTED = 4 then stamp_trailer(); endif;
      read_unit := 0;
      device := D_BLOCK;
    endswitch;
  endif;
end;

rule "device reads one capture unit"
  device = D_BLOCK & read_unit < BLOCK_LEN
==>
begin
  current.data[read_unit] := ring[read_unit % RING];
  read_unit := read_unit + 1;
end;

rule "device sends block reply"
  device = D_BLOCK & read_unit = BLOCK_LEN & up_fill < CHANNEL
==>
begin
  if PLANTED != 4 then stamp_trailer(); endif;
  send_reply(current);
  undefine current;
  read_unit := 0;
  device := D_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Capture ring
-- ----------------------------------------------------------------------------

rule "capture writes a unit"
  capture_count < COUNT_MAX
==>
begin
  ring[capture_count % RING].capture := capture_record;
  ring[capture_count % RING].unit   := capture_count;
  capture_count := capture_count + 1;
end;

rule "capture re-armed"
  !rearmed
==>
begin
  rearmed := true;
  capture_record := 1 - capture_record;
  capture_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

ruleset k : slot_t do
  rule "request lost or cut"
    faults < FAULT_MAX & k < down_fill
  ==>
  begin
    faults := faults + 1;
    if faults_here < FAULT_MAX then faults_here := faults_here + 1; endif;
    drop_request(k);
  end;

  rule "reply lost or cut"
    faults < FAULT_MAX & k < up_fill
  ==>
  begin
    faults := faults + 1;
    if faults_here < FAULT_MAX then faults_here := faults_here + 1; endif;
    drop_reply(k);
  end;
end;

-- Both FIFOs empty, any reply in progress is aborted and a partial request is
-- lost with them. The saved retry state is kept.
rule "cable pulled"
  faults < FAULT_MAX
==>
begin
  faults := faults + 1;
  if faults_here < FAULT_MAX then faults_here := faults_here + 1; endif;
  for j : slot_t do undefine down[j]; undefine up[j]; end;
  down_fill := 0;
  up_fill := 0;
  if device = D_BLOCK then
    undefine current;
    read_unit := 0;
    device := D_IDLE;
  endif;
  if PLANTED = 1 then clear_saved(); endif;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

procedure next_request();
begin
  retries := 0;
  faults_here := 0;
  if index = REQ_MAX then
    host_state := H_DONE;
  else
    index := index + 1;
    host_state := H_SEND;
  endif;
end;

rule "host sends request"
  host_state = H_SEND & down_fill < CHANNEL
  & (script_kind(program, index) != BLOCK | capture_count >= BLOCK_LEN)
==>
begin
  if retries = 0 & script_kind(program, index) = BLOCK then
    known := capture_record;
  endif;
  send_request();
  host_state := H_WAIT;
end;

-- A timeout with nothing in flight is the host's normal reply timeout. An
-- earlier one counts as a fault, because the timeout is set longer than the
-- slowest reply.
rule "host reply timeout"
  host_state = H_WAIT & (quiet() | faults < FAULT_MAX)
==>
begin
  if !quiet() then
    faults := faults + 1;
    if faults_here < FAULT_MAX then faults_here := faults_here + 1; endif;
  endif;
  assert retries < FAULT_MAX "host retries past the fault count";
  retries := retries + 1;
  host_state := H_SEND;
end;

rule "host receives reply"
  up_fill > 0
==>
var r : reply_t;
var good : boolean;
begin
  r := up[0];
  drop_reply(0);

  if host_state = H_WAIT & r.seq = index then
    assert r.kind = script_kind(program, index) "reply of another command accepted";
    assert r.program = program & r.index = index "reply owned by another request";

    switch r.kind
    case WRITE:
      assert executed[program][index] = 1 "write not executed exactly once";
      outcome[program][index] := 1;
    case READ:
      assert r.value = program + 1 "read does not reflect the write before it";
      outcome[program][index] := 1;
    case BLOCK:
      good := r.head = known & r.tail = known & r.count <= RING;
      if good then
        for u : unit_t do
          assert r.data[u].capture = known & r.data[u].unit = u "overwritten block accepted";
        end;
        outcome[program][index] := 1;
      else
        outcome[program][index] := 2;
      endif;
    else
      outcome[program][index] := 1;
    endswitch;
    next_request();
  endif;
end;

-- A new program waits until no reply is in flight, then drops whatever the
-- bridge chip still holds.
rule "host program restarted"
  program = 0 & (quiet() | PLANTED = 3)
==>
begin
  program := 1;
  restarted := true;
  index := first_index();
  retries := 0;
  faults_here := 0;
  host_state := H_SEND;
end;

rule "finished"
  host_state = H_DONE & program = 1 & quiet()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  program := 0;
  host_state := H_SEND;
  index := 0;
  retries := 0;
  faults_here := 0;
  restarted := false;
  known := 0;
  for p : program_t do
    for i : index_t do
      outcome[p][i] := 0;
      executed[p][i] := 0;
    end;
  end;

  for j : slot_t do undefine down[j]; undefine up[j]; end;
  down_fill := 0;
  up_fill := 0;
  faults := 0;

  device := D_IDLE;
  saved_valid := false;
  undefine saved_seq;
  undefine saved_kind;
  undefine saved_load;
  undefine saved_reply;
  undefine current;
  read_unit := 0;
  register := 0;

  capture_record := 0;
  capture_count := 0;
  rearmed := false;
  for j : 0..RING-1 do undefine ring[j]; end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write executed at most once"
  forall p : program_t do forall i : index_t do executed[p][i] <= 1 end end;

invariant "retries bounded by faults"
  retries <= faults_here;

liveness "host program completes"
  host_state = H_DONE & program = 1;
