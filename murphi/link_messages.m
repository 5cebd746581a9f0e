-- ============================================================================
-- link_messages.m  LUN engine and host link message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LUNS     : 2;
  SLOTS    : 1;
  WINDOW   : 2;
  SEQ_MOD  : 4;
  LAPS     : 8;
  WIRE     : 1;
  REQUESTS : 2;
  LINK_RESETS : 1;
  OPERATIONS  : 2;

type
  lun_t      : 0 .. LUNS - 1;
  slot_t     : 0 .. SLOTS - 1;
  seq_t      : 0 .. SEQ_MOD - 1;
  index_t    : 0 .. LAPS - 1;
  count_t    : 0 .. WINDOW;
  request_t  : 0 .. REQUESTS - 1;
  data_t     : 0 .. REQUESTS;
  wire_len_t : 0 .. WIRE;

  kind_t : enum { READ_REQ, PROG, ERASE_REQ, FILL, DONE, ACK, NAK, SYNC };

  -- request and data fields are ghost fields for the checks only
  frame_t : record
    kind    : kind_t;
    seq     : seq_t;
    lap     : boolean;
    lun     : lun_t;
    slot    : slot_t;
    gen     : boolean;
    request : request_t;
    data    : data_t;
    bad     : boolean;
  end;

  wire_t : record
    len   : wire_len_t;
    frame : array [0 .. WIRE - 1] of frame_t;
  end;

  sender_t : record
    base   : index_t;
    next   : index_t;
    send   : index_t;
    window : array [seq_t] of frame_t;
  end;

  reply_t : enum { NO_REPLY, SEND_ACK, SEND_NAK };

  receiver_t : record
    expect : index_t;
    reply  : reply_t;
  end;

  slot_state_t : enum { FREE, OUTSTANDING, CANCELLED };

  slot_entry_t : record
    state   : slot_state_t;
    kind    : kind_t;
    gen     : boolean;
    request : request_t;
  end;

  fill_t : record
    active  : boolean;
    lun     : lun_t;
    slot    : slot_t;
    discard : boolean;
    frame   : frame_t;
  end;

  operation_t : enum { IDLE, OP_READ, OP_PROG, OP_ERASE };
  phase_t     : enum { ISSUE, WAIT, RESET };

  engine_t : record
    op        : operation_t;
    phase     : phase_t;
    slot      : slot_t;
    request   : request_t;
    next      : request_t;
    done      : boolean;
    acked     : boolean;
    buffer    : data_t;
    left      : 0 .. OPERATIONS;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  engine        : array [lun_t] of engine_t;

  link_up       : boolean;
  chip_sync     : boolean;
  chip_epoch    : boolean;
  resets_left   : 0 .. LINK_RESETS;
  chip_send     : sender_t;
  chip_receive  : receiver_t;
  slots         : array [lun_t] of array [slot_t] of slot_entry_t;
  fill          : fill_t;

  fpga_sync     : boolean;
  fpga_epoch    : boolean;
  fpga_send     : sender_t;
  fpga_receive  : receiver_t;

  to_fpga       : wire_t;
  to_chip       : wire_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function seq_of(index: index_t): seq_t;
begin
  return index % SEQ_MOD;
end;

function lap_of(index: index_t): boolean;
begin
  return index >= SEQ_MOD;
end;

function in_flight(var sender: sender_t): count_t;
begin
  return (sender.next + LAPS - sender.base) % LAPS;
end;

procedure wire_push(var wire: wire_t; frame: frame_t);
begin
  assert wire.len < WIRE "wire overflow";
  wire.frame[wire.len] := frame;
  wire.len := wire.len + 1;
end;

procedure wire_remove(var wire: wire_t; position: wire_len_t);
begin
  for i: 0 .. WIRE - 1 do
    if i >= position & i + 1 < wire.len then
      wire.frame[i] := wire.frame[i + 1];
    end;
  end;
  wire.len := wire.len - 1;
  undefine wire.frame[wire.len];
end;

procedure sender_clear(var sender: sender_t);
begin
  sender.base := 0;
  sender.next := 0;
  sender.send := 0;
  undefine sender.window;
end;

procedure receiver_clear(var receiver: receiver_t);
begin
  receiver.expect := 0;
  receiver.reply := NO_REPLY;
end;

procedure sender_load(var sender: sender_t; frame: frame_t);
var
  entry: frame_t;
begin
  entry := frame;
  entry.seq := seq_of(sender.next);
  entry.lap := lap_of(sender.next);
  sender.window[seq_of(sender.next)] := entry;
  sender.next := (sender.next + 1) % LAPS;
end;

function control_frame(kind: kind_t; value: index_t): frame_t;
var
  frame: frame_t;
begin
  undefine frame;
  frame.kind := kind;
  frame.seq := seq_of(value);
  frame.bad := false;
  return frame;
end;

-- ACK(n) and NAK(n) release every frame before n
procedure sender_release(var sender: sender_t; value: seq_t; is_chip: boolean);
var
  distance: 0 .. SEQ_MOD - 1;
  position: index_t;
begin
  distance := (value + SEQ_MOD - seq_of(sender.base)) % SEQ_MOD;
  assert distance <= in_flight(sender) "acknowledgement outside the window";
  for step: 1 .. WINDOW do
    if step <= distance then
      position := sender.base;
      if is_chip then
        if sender.window[seq_of(position)].kind = PROG then
          alias e: engine[sender.window[seq_of(position)].lun] do
            if e.op = OP_PROG & e.phase = WAIT & e.slot = sender.window[seq_of(position)].slot then
              e.acked := true;
            end;
          end;
        end;
      end;
      undefine sender.window[seq_of(position)];
      sender.base := (sender.base + 1) % LAPS;
    end;
  end;
  if (sender.send + LAPS - sender.base) % LAPS > in_flight(sender) then
    sender.send := sender.base;
  end;
end;

-- a state that cannot take this message is a protocol error
procedure receive_sequenced(var receiver: receiver_t; frame: frame_t; var accepted: boolean);
var
  distance: 0 .. SEQ_MOD - 1;
begin
  accepted := false;
  distance := (frame.seq + SEQ_MOD - seq_of(receiver.expect)) % SEQ_MOD;
  if distance = 0 then
    if frame.bad then
      receiver.reply := SEND_NAK;
    else
      assert frame.lap = lap_of(receiver.expect) "frame accepted out of order";
      accepted := true;
      receiver.expect := (receiver.expect + 1) % LAPS;
      receiver.reply := SEND_ACK;
    end;
  elsif distance < WINDOW then
    receiver.reply := SEND_NAK;
  else
    receiver.reply := SEND_ACK;
  end;
end;

function lun_prog_unacked(var sender: sender_t; lun: lun_t): boolean;
var
  position: index_t;
begin
  for step: 0 .. WINDOW - 1 do
    if step < in_flight(sender) then
      position := (sender.base + step) % LAPS;
      if sender.window[seq_of(position)].kind = PROG & sender.window[seq_of(position)].lun = lun then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_slot_exists(lun: lun_t): boolean;
begin
  return exists s: slot_t do slots[lun][s].state = FREE end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "link up, both LUNs idle"
begin
  for l: lun_t do
    undefine engine[l];
    engine[l].op := IDLE;
    engine[l].next := 0;
    engine[l].buffer := REQUESTS;
    engine[l].left := (l = 0 ? OPERATIONS : 1);
    for s: slot_t do
      undefine slots[l][s];
      slots[l][s].state := FREE;
      slots[l][s].gen := false;
    end;
  end;
  link_up := true;
  chip_sync := false;
  chip_epoch := false;
  resets_left := LINK_RESETS;
  sender_clear(chip_send);
  receiver_clear(chip_receive);
  undefine fill;
  fill.active := false;
  fpga_sync := false;
  fpga_epoch := false;
  sender_clear(fpga_send);
  receiver_clear(fpga_receive);
  undefine to_fpga;
  to_fpga.len := 0;
  undefine to_chip;
  to_chip.len := 0;
end;

-- ----------------------------------------------------------------------------
-- Controller and LUN engines
-- ----------------------------------------------------------------------------

ruleset l: lun_t do

  rule "controller page read"
    engine[l].op = IDLE & engine[l].left > 0
  ==>
  begin
    engine[l].left := engine[l].left - 1;
    engine[l].op := OP_READ;
    engine[l].phase := ISSUE;
    engine[l].request := engine[l].next;
    engine[l].next := (engine[l].next + 1) % REQUESTS;
  end;

  rule "controller page program"
    engine[l].op = IDLE & engine[l].left > 0
  ==>
  begin
    engine[l].left := engine[l].left - 1;
    assert !lun_prog_unacked(chip_send, l) "program buffer written before its PROG was acknowledged";
    assert !(fill.active & !fill.discard & fill.lun = l) "program buffer written while a fill writes it";
    engine[l].op := OP_PROG;
    engine[l].phase := ISSUE;
    engine[l].request := engine[l].next;
    engine[l].buffer := engine[l].next;
    engine[l].done := false;
    engine[l].acked := false;
    engine[l].next := (engine[l].next + 1) % REQUESTS;
  end;

  rule "controller block erase"
    engine[l].op = IDLE & engine[l].left > 0
  ==>
  begin
    engine[l].left := engine[l].left - 1;
    engine[l].op := OP_ERASE;
    engine[l].phase := ISSUE;
    engine[l].request := engine[l].next;
    engine[l].next := (engine[l].next + 1) % REQUESTS;
  end;

  rule "controller FFh reset"
    engine[l].op != IDLE & engine[l].phase != RESET
  ==>
  begin
    engine[l].phase := RESET;
    undefine engine[l].slot;
    undefine engine[l].request;
    undefine engine[l].done;
    undefine engine[l].acked;
    -- a cancelled tag stays reserved until its late answer arrives
    for s: slot_t do
      if slots[l][s].state = OUTSTANDING then
        slots[l][s].state := CANCELLED;
      end;
    end;
  end;

  rule "FFh done, buffers released"
    engine[l].op != IDLE & engine[l].phase = RESET
    & !(fill.active & !fill.discard & fill.lun = l) & !lun_prog_unacked(chip_send, l)
  ==>
  begin
    engine[l].op := IDLE;
    undefine engine[l].phase;
  end;

  rule "engine issues request"
    engine[l].op != IDLE & engine[l].phase = ISSUE
    & link_up & in_flight(chip_send) < WINDOW & free_slot_exists(l)
  ==>
  var
    slot: slot_t;
    frame: frame_t;
  begin
    slot := 0;
    while slots[l][slot].state != FREE do
      slot := slot + 1;
    end;
    alias entry: slots[l][slot] do
      entry.state := OUTSTANDING;
      entry.gen := !entry.gen;
      entry.request := engine[l].request;
      undefine frame;
      switch engine[l].op
        case OP_READ:  entry.kind := READ_REQ;
        case OP_PROG:  entry.kind := PROG;
        case OP_ERASE: entry.kind := ERASE_REQ;
      end;
      frame.kind := entry.kind;
      frame.lun := l;
      frame.slot := slot;
      frame.gen := entry.gen;
      frame.request := entry.request;
      frame.bad := false;
    end;
    sender_load(chip_send, frame);
    engine[l].phase := WAIT;
    engine[l].slot := slot;
  end;

  rule "program complete"
    engine[l].op = OP_PROG & engine[l].phase = WAIT & engine[l].done & engine[l].acked
  ==>
  begin
    engine[l].op := IDLE;
    undefine engine[l].phase;
    undefine engine[l].slot;
    undefine engine[l].request;
    undefine engine[l].done;
    undefine engine[l].acked;
  end;

end;

-- ----------------------------------------------------------------------------
-- Chip link
-- ----------------------------------------------------------------------------

-- The epoch changes only when the link was up, so every SYNC sent while the
-- link is down carries the same epoch and any answer to one of them is good.
rule "chip link soft reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if link_up then
    chip_epoch := !chip_epoch;
  end;
  link_up := false;
  chip_sync := true;
  sender_clear(chip_send);
  receiver_clear(chip_receive);
  if fill.active & !fill.discard then
    engine[fill.lun].buffer := REQUESTS;
  end;
  undefine fill;
  fill.active := false;
  for l: lun_t do
    for s: slot_t do
      slots[l][s].state := FREE;
      undefine slots[l][s].kind;
      undefine slots[l][s].request;
    end;
    if engine[l].op != IDLE & engine[l].phase = WAIT then
      engine[l].phase := ISSUE;
      undefine engine[l].slot;
      engine[l].done := false;
      engine[l].acked := false;
    end;
  end;
end;

rule "chip sends"
  to_fpga.len < WIRE
==>
var
  frame: frame_t;
begin
  if chip_sync then
    frame := control_frame(SYNC, chip_epoch ? 1 : 0);
    chip_sync := false;
    wire_push(to_fpga, frame);
  elsif link_up & chip_receive.reply = SEND_ACK then
    wire_push(to_fpga, control_frame(ACK, chip_receive.expect));
    chip_receive.reply := NO_REPLY;
  elsif link_up & chip_receive.reply = SEND_NAK then
    wire_push(to_fpga, control_frame(NAK, chip_receive.expect));
    chip_receive.reply := NO_REPLY;
  elsif link_up & chip_send.send != chip_send.next then
    frame := chip_send.window[seq_of(chip_send.send)];
    if frame.kind = PROG then
      frame.data := engine[frame.lun].buffer;
    end;
    chip_send.send := (chip_send.send + 1) % LAPS;
    wire_push(to_fpga, frame);
  end;
end;

-- The timeout is longer than a round trip, so it expires only once the wires
-- are empty and no answer is still due.
function link_quiet(): boolean;
begin
  return to_fpga.len = 0 & to_chip.len = 0 & !fill.active
         & chip_receive.reply = NO_REPLY & fpga_receive.reply = NO_REPLY
         & !chip_sync & !fpga_sync;
end;

rule "chip replay timer"
  link_quiet() & ((link_up & chip_send.send != chip_send.base) | !link_up)
==>
begin
  if link_up then
    chip_send.send := chip_send.base;
  else
    chip_sync := true;
  end;
end;

rule "chip receives"
  to_chip.len > 0 & !fill.active
==>
var
  frame: frame_t;
  accepted: boolean;
begin
  frame := to_chip.frame[0];
  wire_remove(to_chip, 0);
  if !link_up then
    if frame.kind = SYNC & frame.seq = (chip_epoch ? 1 : 0) then
      link_up := true;
    end;
  else
    switch frame.kind
      case SYNC:
        -- a repeated SYNC answer while the link is up
      case ACK:
        sender_release(chip_send, frame.seq, true);
      case NAK:
        sender_release(chip_send, frame.seq, true);
        chip_send.send := chip_send.base;
      case FILL:
        alias entry: slots[frame.lun][frame.slot] do
          if (frame.seq + SEQ_MOD - seq_of(chip_receive.expect)) % SEQ_MOD = 0 then
            fill.active := true;
            fill.lun := frame.lun;
            fill.slot := frame.slot;
            fill.frame := frame;
            assert entry.state != FREE & entry.gen = frame.gen "FILL for a tag with no request";
            assert entry.kind = READ_REQ "FILL for a program or erase tag";
            assert entry.request = frame.request "fill lands in another request's buffer";
            if entry.state = OUTSTANDING then
              fill.discard := false;
              engine[frame.lun].buffer := REQUESTS;
            else
              fill.discard := true;
            end;
          else
            receive_sequenced(chip_receive, frame, accepted);
          end;
        end;
      case DONE:
        receive_sequenced(chip_receive, frame, accepted);
        if accepted then
          alias entry: slots[frame.lun][frame.slot] do
            assert entry.state != FREE & entry.gen = frame.gen "DONE for a tag with no request";
            assert entry.kind != READ_REQ "DONE for a read tag";
            assert entry.request = frame.request "DONE for another request";
            if entry.state = OUTSTANDING then
              alias e: engine[frame.lun] do
                assert e.op != IDLE & e.phase = WAIT & e.slot = frame.slot "DONE that the engine does not wait for";
                if e.op = OP_ERASE then
                  e.op := IDLE;
                  undefine e.phase;
                  undefine e.slot;
                  undefine e.request;
                else
                  e.done := true;
                end;
              end;
            end;
            entry.state := FREE;
            undefine entry.kind;
            undefine entry.request;
          end;
        end;
    else
      error "chip received a frame that only the chip sends";
    end;
  end;
end;

rule "fill payload checked"
  fill.active
==>
var
  frame: frame_t;
  accepted: boolean;
begin
  frame := fill.frame;
  receive_sequenced(chip_receive, frame, accepted);
  alias entry: slots[fill.lun][fill.slot] do
    if accepted & entry.state = OUTSTANDING then
      engine[fill.lun].buffer := frame.data;
      alias e: engine[fill.lun] do
        assert e.op = OP_READ & e.phase = WAIT & e.slot = fill.slot "fill completes a request the engine does not wait for";
        assert e.buffer = e.request "page register holds another page";
        e.op := IDLE;
        undefine e.phase;
        undefine e.slot;
        undefine e.request;
      end;
    elsif !fill.discard then
      engine[fill.lun].buffer := REQUESTS;
    end;
    if accepted then
      entry.state := FREE;
      undefine entry.kind;
      undefine entry.request;
    end;
  end;
  undefine fill;
  fill.active := false;
end;

-- ----------------------------------------------------------------------------
-- FPGA
-- ----------------------------------------------------------------------------

rule "FPGA sends"
  to_chip.len < WIRE
==>
var
  frame: frame_t;
begin
  if fpga_sync then
    wire_push(to_chip, control_frame(SYNC, fpga_epoch ? 1 : 0));
    fpga_sync := false;
  elsif fpga_receive.reply = SEND_ACK then
    wire_push(to_chip, control_frame(ACK, fpga_receive.expect));
    fpga_receive.reply := NO_REPLY;
  elsif fpga_receive.reply = SEND_NAK then
    wire_push(to_chip, control_frame(NAK, fpga_receive.expect));
    fpga_receive.reply := NO_REPLY;
  elsif fpga_send.send != fpga_send.next then
    frame := fpga_send.window[seq_of(fpga_send.send)];
    fpga_send.send := (fpga_send.send + 1) % LAPS;
    wire_push(to_chip, frame);
  end;
end;

rule "FPGA replay timer"
  link_quiet() & fpga_send.send != fpga_send.base
==>
begin
  fpga_send.send := fpga_send.base;
end;

rule "FPGA receives"
  to_fpga.len > 0
==>
var
  frame: frame_t;
  answer: frame_t;
  accepted: boolean;
begin
  frame := to_fpga.frame[0];
  wire_remove(to_fpga, 0);
  switch frame.kind
    case SYNC:
      sender_clear(fpga_send);
      receiver_clear(fpga_receive);
      fpga_sync := true;
      fpga_epoch := frame.seq = 1;
    case ACK:
      sender_release(fpga_send, frame.seq, false);
    case NAK:
      sender_release(fpga_send, frame.seq, false);
      fpga_send.send := fpga_send.base;
    case READ_REQ, PROG, ERASE_REQ:
      -- no room for the answer: the request is dropped unanswered and replayed
      if in_flight(fpga_send) < WINDOW then
        receive_sequenced(fpga_receive, frame, accepted);
      else
        accepted := false;
      end;
      if accepted then
        answer := frame;
        answer.bad := false;
        undefine answer.seq;
        undefine answer.lap;
        if frame.kind = READ_REQ then
          answer.kind := FILL;
          answer.data := frame.request;
        else
          if frame.kind = PROG then
            assert frame.data = frame.request "PROG carries another page's data";
          end;
          answer.kind := DONE;
          undefine answer.data;
        end;
        sender_load(fpga_send, answer);
      end;
  else
    error "FPGA received a frame that only the FPGA sends";
  end;
end;

-- ----------------------------------------------------------------------------
-- Wires
-- ----------------------------------------------------------------------------

ruleset i: 0 .. WIRE - 1 do

  rule "frame to FPGA lost or header corrupted"
    i < to_fpga.len
  ==>
  begin
    wire_remove(to_fpga, i);
  end;

  rule "frame to chip lost or header corrupted"
    i < to_chip.len
  ==>
  begin
    wire_remove(to_chip, i);
  end;

  rule "PROG payload corrupted"
    i < to_fpga.len & to_fpga.frame[i].kind = PROG & !to_fpga.frame[i].bad
  ==>
  begin
    to_fpga.frame[i].bad := true;
  end;

  rule "FILL payload corrupted"
    i < to_chip.len & to_chip.frame[i].kind = FILL & !to_chip.frame[i].bad
  ==>
  begin
    to_chip.frame[i].bad := true;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "program buffer holds its own data"
  forall l: lun_t do
    engine[l].op = OP_PROG & engine[l].phase != RESET -> engine[l].buffer = engine[l].request
  end;

invariant "no fill writes the buffer of an idle LUN"
  !(fill.active & !fill.discard & engine[fill.lun].op = IDLE);

liveness "LUN 0 operation completes"
  engine[0].op = IDLE;

liveness "LUN 1 operation completes"
  engine[1].op = IDLE;
