-- ==========================================================================
-- commit_retire.m  table changes, COMMIT and retire against packets
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

-- Time is counted in ticks. A packet may still make its egress lookup in
-- the tick in which its age reaches FLIGHT, so the hold must be longer.
const
  WAYS        : 2;
  PACKETS     : 2;
  FLIGHT      : 2;
  RETIRE      : 3;
  CHANGES     : 2;
  MISS        : CHANGES + 1;
  RESETS      : 1;
  DEPTH       : 4;
  PIPE        : 2;
  RESET_HOLD  : true;
  IN_PLACE    : false;

type
  Table     : enum { INGRESS, EGRESS };
  Way       : 0..WAYS-1;
  Version   : 0..1;
  Action    : 0..CHANGES;
  Result    : 0..MISS;
  Change    : 1..CHANGES;
  Item      : 0..3;

  Entry : record
    valid : boolean;
    live  : array [Version] of boolean;
  end;
  EntryWord : array [Way] of Entry;

  Opcode : enum { ENTRY_WRITE, ACTION_WRITE, WRITE_BACK, COMMIT };

  Message : record
    opcode : Opcode;
    table  : Table;
    way    : Way;
    word   : EntryWord;
    action : Action;
  end;

  WriteBack : record
    valid  : boolean;
    way    : Way;
    action : Action;
    left   : 0..2;
  end;

  IdleRecord : record
    write : boolean;
    table : Table;
  end;

  PacketState : enum { FREE, STAMPED, BETWEEN };
  Packet : record
    state   : PacketState;
    version : Version;
    ingress : Result;
    age     : 0..FLIGHT;
  end;

  Phase : enum { STAGE, PUSH_COMMIT, NORMALIZE, WAIT_DRAIN, RECOVER, DONE };

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- Tables
  entries     : array [Table] of EntryWord;
  actions     : array [Table] of array [Way] of Action;
  owed        : array [Table] of WriteBack;

  -- Update engine
  queue       : array [0..DEPTH-1] of Message;
  queued      : 0..DEPTH;
  pipe        : array [0..PIPE-1] of Message;
  in_pipe     : 0..PIPE;
  history     : array [0..1] of IdleRecord;
  committing  : boolean;
  hold        : 0..RETIRE;
  version     : Version;
  core_reset  : boolean;
  resets_left : 0..RESETS;

  -- Packets
  packets     : array [0..PACKETS-1] of Packet;

  -- Software
  phase       : Phase;
  pending     : array [Item] of boolean;
  change      : Change;
  home        : Way;
  new_version : Version;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function lookup(table : Table; stamped : Version) : Result;
begin
  for way : Way do
    if entries[table][way].valid & entries[table][way].live[stamped] then
      return actions[table][way];
    end;
  end;
  return MISS;
end;

function visible(table : Table; way : Way) : boolean;
begin
  if !entries[table][way].valid then
    return false;
  end;
  if entries[table][way].live[version] then
    return true;
  end;
  for packet : 0..PACKETS-1 do
    if packets[packet].state != FREE
       & entries[table][way].live[packets[packet].version] then
      return true;
    end;
  end;
  return false;
end;

function engine_busy() : boolean;
begin
  return queued > 0 | in_pipe > 0 | owed[INGRESS].valid | owed[EGRESS].valid
         | committing | hold > 0;
end;

function in_flight() : boolean;
begin
  return exists packet : 0..PACKETS-1 do packets[packet].state != FREE end;
end;

procedure send(message : Message);
begin
  assert in_pipe < PIPE "more commands in flight than the model holds";
  pipe[in_pipe] := message;
  in_pipe := in_pipe + 1;
end;

procedure push(message : Message);
begin
  queue[queued] := message;
  queued := queued + 1;
end;

-- Entry words
function staged_word() : EntryWord;
var word : EntryWord;
begin
  word[home].valid := true;
  word[home].live[new_version] := false;
  word[home].live[1 - new_version] := true;
  word[1 - home].valid := true;
  word[1 - home].live[new_version] := true;
  word[1 - home].live[1 - new_version] := false;
  return word;
end;

function normal_word() : EntryWord;
var word : EntryWord;
begin
  word[home].valid := false;
  word[home].live[0] := false;
  word[home].live[1] := false;
  word[1 - home].valid := true;
  word[1 - home].live[0] := true;
  word[1 - home].live[1] := true;
  return word;
end;

-- ==========================================================================
-- Software
-- ==========================================================================

-- Items 0 and 2 are the ingress and egress ACTION_WRITEs of a change, items
-- 1 and 3 its ENTRY_WRITEs. Staging pushes them in any order.
procedure pending_stage();
begin
  for item : Item do
    pending[item] := true;
  end;
  if IN_PLACE then
    pending[1] := false;
    pending[3] := false;
  end;
  phase := STAGE;
end;

procedure pending_normalize();
begin
  for item : Item do
    pending[item] := item = 1 | item = 3;
  end;
  phase := NORMALIZE;
  if IN_PLACE then
    pending[1] := false;
    pending[3] := false;
    phase := WAIT_DRAIN;
  end;
end;

ruleset item : Item do
  rule "software pushes"
    (phase = STAGE & pending[item] | phase = NORMALIZE & pending[item]
     | phase = PUSH_COMMIT & item = 0)
    & queued < DEPTH
  ==>
  var message : Message;
  begin
    if core_reset then
      phase := RECOVER;
    else
      undefine message;
      if item < 2 then message.table := INGRESS; else message.table := EGRESS; end;
      switch phase
      case STAGE:
        if item = 0 | item = 2 then
          message.opcode := ACTION_WRITE;
          if IN_PLACE then message.way := home; else message.way := 1 - home; end;
          message.action := change;
        else
          message.opcode := ENTRY_WRITE;
          message.word := staged_word();
        end;
      case NORMALIZE:
        message.opcode := ENTRY_WRITE;
        message.word := normal_word();
      case PUSH_COMMIT:
        undefine message.table;
        message.opcode := COMMIT;
      endswitch;
      push(message);
      pending[item] := false;

      switch phase
      case STAGE:
        if !exists other_item : Item do pending[other_item] end then
          phase := PUSH_COMMIT;
        end;
      case PUSH_COMMIT:
        pending_normalize();
      case NORMALIZE:
        if !pending[1] & !pending[3] then
          phase := WAIT_DRAIN;
        end;
      endswitch;
    end;
  end;
end;

rule "software waits for the engine"
  phase = WAIT_DRAIN & (core_reset | !engine_busy())
==>
begin
  if core_reset then
    phase := RECOVER;
  else
    if !IN_PLACE then
      home := 1 - home;
    end;
    if change = CHANGES then
      phase := DONE;
    else
      change := change + 1;
      new_version := 1 - version;
      pending_stage();
    end;
  end;
end;

-- After a core reset the queue is gone. The version read back from STATUS
-- tells whether the COMMIT of the change was carried out.
rule "software recovers"
  phase = RECOVER
==>
begin
  core_reset := false;
  if version = new_version then
    pending_normalize();
  else
    pending_stage();
  end;
end;

-- ==========================================================================
-- Update engine
-- ==========================================================================

rule "idle cycle"
  in_pipe = 0 & (queued > 0 | owed[INGRESS].valid | owed[EGRESS].valid
                 | history[0].write | history[1].write)
==>
var head : Message;
var issued : boolean;
var action_write : boolean;
var writing_back : array [Table] of boolean;
begin
  -- Write-backs owed from the second earlier idle cycle
  for table : Table do
    writing_back[table] := false;
    if owed[table].valid then
      owed[table].left := owed[table].left - 1;
      if owed[table].left = 0 then
        undefine head;
        head.opcode := WRITE_BACK;
        head.table := table;
        head.way := owed[table].way;
        head.action := owed[table].action;
        send(head);
        writing_back[table] := true;
        undefine owed[table];
        owed[table].valid := false;
      end;
    end;
  end;

  -- Issue
  issued := false;
  action_write := false;
  if queued > 0 & hold = 0 & !committing then
    head := queue[0];
    switch head.opcode
    case COMMIT:
      issued := !history[0].write;
      committing := issued;
    case ACTION_WRITE:
      issued := !(history[1].write & history[1].table = head.table);
      action_write := issued;
      if issued then
        assert !writing_back[head.table] "write-back meets an action command";
      end;
    else
      issued := true;
    endswitch;
    if issued then
      send(head);
      for slot : 0..DEPTH-2 do
        queue[slot] := queue[slot + 1];
      end;
      undefine queue[DEPTH - 1];
      queued := queued - 1;
    end;
  end;

  history[1] := history[0];
  undefine history[0];
  history[0].write := action_write;
  if action_write then
    history[0].table := head.table;
  end;
end;

rule "command reaches its macro"
  in_pipe > 0
==>
var message : Message;
begin
  message := pipe[0];
  for slot : 0..PIPE-1 do
    if slot + 1 < in_pipe then
      pipe[slot] := pipe[slot + 1];
    end;
  end;
  in_pipe := in_pipe - 1;
  undefine pipe[in_pipe];

  alias table : message.table do
  switch message.opcode
  case ENTRY_WRITE:
    entries[table] := message.word;

  case ACTION_WRITE:
    if owed[table].valid then
      error "ACTION_WRITE reaches a macro that owes a write-back";
    end;
    owed[table].valid := true;
    owed[table].way := message.way;
    owed[table].action := message.action;
    owed[table].left := 2;

  case WRITE_BACK:
    assert !visible(table, message.way)
      "action of an entry that a packet can see is rewritten";
    actions[table][message.way] := message.action;

  case COMMIT:
    if !committing then
      error "COMMIT reaches the version register that expects none";
    end;
    assert !owed[INGRESS].valid & !owed[EGRESS].valid
      "COMMIT flipped before an earlier write landed";
    version := 1 - version;
    committing := false;
    hold := RETIRE;
  endswitch;
  end;
end;

rule "core reset"
  resets_left > 0 & phase != DONE
==>
begin
  resets_left := resets_left - 1;
  undefine queue;
  queued := 0;
  undefine pipe;
  in_pipe := 0;
  for table : Table do
    undefine owed[table];
    owed[table].valid := false;
  end;
  undefine history;
  history[0].write := false;
  history[1].write := false;
  committing := false;
  if RESET_HOLD then
    hold := RETIRE;
  else
    hold := 0;
  end;
  core_reset := true;
end;

-- ==========================================================================
-- Packets and time
-- ==========================================================================

ruleset index : 0..PACKETS-1 do
  alias packet : packets[index] do

  rule "packet is stamped"
    packet.state = FREE & phase != DONE
  ==>
  begin
    packet.state := STAMPED;
    packet.version := version;
    packet.age := 0;
  end;

  rule "ingress lookup"
    packet.state = STAMPED
  ==>
  begin
    packet.ingress := lookup(INGRESS, packet.version);
    assert packet.ingress != MISS "ingress lookup misses the key";
    packet.state := BETWEEN;
  end;

  rule "egress lookup"
    packet.state = BETWEEN
  ==>
  begin
    assert lookup(EGRESS, packet.version) = packet.ingress
      "packet sees one pipeline's new entry beside another's old one";
    undefine packet;
    packet.state := FREE;
  end;

  end;
end;

rule "time passes"
  (hold > 0 | in_flight())
  & !exists packet : 0..PACKETS-1 do
       packets[packet].state != FREE & packets[packet].age = FLIGHT end
==>
begin
  for packet : 0..PACKETS-1 do
    if packets[packet].state != FREE then
      packets[packet].age := packets[packet].age + 1;
    end;
  end;
  if hold > 0 then
    hold := hold - 1;
  end;
end;

rule "finished"
  phase = DONE & !engine_busy() & !in_flight()
==>
begin
end;

-- ==========================================================================
-- Start and properties
-- ==========================================================================

startstate "power-up"
begin
  for table : Table do
    entries[table][0].valid := true;
    entries[table][0].live[0] := true;
    entries[table][0].live[1] := true;
    entries[table][1].valid := false;
    entries[table][1].live[0] := false;
    entries[table][1].live[1] := false;
    for way : Way do
      actions[table][way] := 0;
    end;
    undefine owed[table];
    owed[table].valid := false;
  end;
  undefine queue;
  queued := 0;
  undefine pipe;
  in_pipe := 0;
  undefine history;
  history[0].write := false;
  history[1].write := false;
  committing := false;
  hold := 0;
  version := 0;
  core_reset := false;
  resets_left := RESETS;
  for packet : 0..PACKETS-1 do
    undefine packets[packet];
    packets[packet].state := FREE;
  end;
  change := 1;
  pending_stage();
  home := 0;
  new_version := 1;
end;

liveness "every change is made"
  phase = DONE;
