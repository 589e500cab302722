-- Link and device protocol

const
  SLOTS        : 2;
  TOKEN_LIMIT  : 2;
  TOTAL_RANGE  : 4;
  LIST_SIZE    : 2;
  WIRE_SIZE    : 3;
  DEVICE_SIZE  : 3;
  RESETS       : 2;

type
  Slot     : 0..SLOTS-1;
  Gen      : 0..1;
  Total    : 0..TOTAL_RANGE-1;
  Tokens   : 0..TOKEN_LIMIT;
  Kind     : enum { READ, WRITE, SYNC, RESPONSE, TOKEN };
  SlotState: enum { FREE, QUEUED, SENT, READY, ERRORED, ORPHAN };  -- ERRORED is the tag table state ERROR
  Pending  : enum { NONE, DESC, RESP };
  LinkState: enum { QUIET, WAIT, RESYNC, RUN };

  -- old: belongs to an earlier read of its slot or to the time before a link reset
  -- late: its read has timed out
  -- dup: a second copy sent by the device
  Message : record
    kind  : Kind;
    slot  : Slot;
    gen   : Gen;
    total : Total;
    old   : boolean;
    late  : boolean;
    dup   : boolean;
  end;

  Wire       : record count : 0..WIRE_SIZE;   entry : array [0..WIRE_SIZE-1] of Message; end;
  DeviceList : record count : 0..DEVICE_SIZE; entry : array [0..DEVICE_SIZE-1] of Message; end;

  Descriptor : record
    is_read : boolean;
    slot    : Slot;
    gen     : Gen;
  end;

  SlotEntry : record
    state   : SlotState;
    gen     : Gen;
    pending : Pending;
    celled  : boolean;
  end;

var
  -- block side of the link
  slot_table : array [Slot] of SlotEntry;
  list_count : 0..LIST_SIZE;
  link_list  : array [0..LIST_SIZE-1] of Descriptor;
  link_state : LinkState;
  tokens     : Tokens;
  last_total : Total;

  -- both directions of the serial link
  to_device  : Wire;
  to_block   : Wire;

  -- device
  device_queue : DeviceList;
  device_done  : DeviceList;
  device_total : Total;
  sent_total   : Total;
  last_sent    : Message;
  sends_tokens : boolean;

  -- link resets still allowed, so that liveness cannot lean on a reset
  resets_left  : 0..RESETS;

-- wire and list procedures

procedure push_wire(var w : Wire; m : Message);
begin
  assert w.count < WIRE_SIZE "wire overflow";
  w.entry[w.count] := m;
  w.count := w.count + 1;
end;

procedure pop_wire(var w : Wire);
begin
  for i : 0..WIRE_SIZE-2 do
    if i + 1 < w.count then
      w.entry[i] := w.entry[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.entry[w.count];
end;

procedure push_device(var d : DeviceList; m : Message);
begin
  assert d.count < DEVICE_SIZE "device list overflow";
  d.entry[d.count] := m;
  d.count := d.count + 1;
end;

procedure remove_device(var d : DeviceList; n : 0..DEVICE_SIZE-1);
begin
  for i : 0..DEVICE_SIZE-2 do
    if i >= n & i + 1 < d.count then
      d.entry[i] := d.entry[i + 1];
    end;
  end;
  d.count := d.count - 1;
  undefine d.entry[d.count];
end;

procedure pop_list();
begin
  for i : 0..LIST_SIZE-2 do
    if i + 1 < list_count then
      link_list[i] := link_list[i + 1];
    end;
  end;
  list_count := list_count - 1;
  undefine link_list[list_count];
end;

-- ghost marking

procedure mark_wire(var w : Wire; everything : boolean; s : Slot; set_old : boolean);
begin
  for i : 0..WIRE_SIZE-1 do
    if i < w.count then
      if everything | ((w.entry[i].kind = READ | w.entry[i].kind = RESPONSE) & w.entry[i].slot = s) then
        if set_old then w.entry[i].old := true; else w.entry[i].late := true; end;
      end;
    end;
  end;
end;

procedure mark_device(var d : DeviceList; everything : boolean; s : Slot; set_old : boolean);
begin
  for i : 0..DEVICE_SIZE-1 do
    if i < d.count then
      if everything | ((d.entry[i].kind = READ | d.entry[i].kind = RESPONSE) & d.entry[i].slot = s) then
        if set_old then d.entry[i].old := true; else d.entry[i].late := true; end;
      end;
    end;
  end;
end;

procedure mark_all(everything : boolean; s : Slot; set_old : boolean);
begin
  mark_wire(to_device, everything, s, set_old);
  mark_wire(to_block, everything, s, set_old);
  mark_device(device_queue, everything, s, set_old);
  mark_device(device_done, everything, s, set_old);
  if !isundefined(last_sent.kind) then
    if everything | (last_sent.kind = RESPONSE & last_sent.slot = s) then
      if set_old then last_sent.old := true; else last_sent.late := true; end;
    end;
  end;
end;

-- device occupancy and timing assumptions

function device_requests() : 0..DEVICE_SIZE * 2;
var n : 0..DEVICE_SIZE * 2;
begin
  n := device_done.count;
  for i : 0..DEVICE_SIZE-1 do
    if i < device_queue.count then
      if device_queue.entry[i].kind != SYNC then n := n + 1; end;
    end;
  end;
  return n;
end;

function requests_on_wire() : 0..WIRE_SIZE;
var n : 0..WIRE_SIZE;
begin
  n := 0;
  for i : 0..WIRE_SIZE-1 do
    if i < to_device.count then
      if to_device.entry[i].kind = READ | to_device.entry[i].kind = WRITE then n := n + 1; end;
    end;
  end;
  return n;
end;

-- The device finishes every request and sends every packet within its response time, which
-- is shorter than QUIET_TIME. After that long without traffic nothing is left in flight.
function link_silent() : boolean;
begin
  return to_device.count = 0 & to_block.count = 0 & device_queue.count = 0 & device_done.count = 0;
end;

-- Within the time-out the response of a sent read has arrived or has been lost.
function response_gone(s : Slot) : boolean;
begin
  return !(exists i : 0..WIRE_SIZE-1 do i < to_device.count & to_device.entry[i].kind = READ
             & to_device.entry[i].slot = s & !to_device.entry[i].old end)
       & !(exists i : 0..WIRE_SIZE-1 do i < to_block.count & to_block.entry[i].kind = RESPONSE
             & to_block.entry[i].slot = s & !to_block.entry[i].old end)
       & !(exists i : 0..DEVICE_SIZE-1 do i < device_queue.count & device_queue.entry[i].kind = READ
             & device_queue.entry[i].slot = s & !device_queue.entry[i].old end)
       & !(exists i : 0..DEVICE_SIZE-1 do i < device_done.count
             & device_done.entry[i].slot = s & !device_done.entry[i].old end);
end;

-- token credit from a tail total

procedure take_total(total : Total);
var difference : Total;
begin
  difference := (total + TOTAL_RANGE - last_total) % TOTAL_RANGE;
  if difference <= TOKEN_LIMIT then
    if tokens + difference > TOKEN_LIMIT then
      tokens := TOKEN_LIMIT;
    else
      tokens := tokens + difference;
    end;
    last_total := total;
  end;
end;

-- start from a block reset with the device empty

ruleset device_choice : boolean do
  startstate "block reset"
    for s : Slot do
      slot_table[s].state := FREE;
      slot_table[s].gen := 0;
      slot_table[s].pending := NONE;
      slot_table[s].celled := true;
    end;
    list_count := 0;
    undefine link_list;
    link_state := QUIET;
    tokens := 0;
    undefine last_total;
    to_device.count := 0;
    undefine to_device.entry;
    to_block.count := 0;
    undefine to_block.entry;
    device_queue.count := 0;
    undefine device_queue.entry;
    device_done.count := 0;
    undefine device_done.entry;
    device_total := 0;
    sent_total := 0;
    undefine last_sent;
    sends_tokens := device_choice;
    resets_left := RESETS;
  end;
end;

-- manager requests

ruleset s : Slot do
  rule "allocate read"
    slot_table[s].state = FREE & list_count < LIST_SIZE
  ==>
  begin
    assert slot_table[s].celled "slot reused before its cell left";
    mark_all(false, s, true);
    slot_table[s].state := QUEUED;
    slot_table[s].gen := 1 - slot_table[s].gen;
    slot_table[s].pending := DESC;
    slot_table[s].celled := false;
    link_list[list_count].is_read := true;
    link_list[list_count].slot := s;
    link_list[list_count].gen := slot_table[s].gen;
    list_count := list_count + 1;
  end;
end;

rule "queue write"
  list_count < LIST_SIZE
==>
begin
  link_list[list_count].is_read := false;
  undefine link_list[list_count].slot;
  undefine link_list[list_count].gen;
  list_count := list_count + 1;
end;

-- framer

rule "send head request"
  list_count > 0 & link_state = RUN & tokens > 0 & to_device.count < WIRE_SIZE
==>
var m : Message;
    d : Descriptor;
begin
  d := link_list[0];
  undefine m;
  m.old := false;
  m.late := false;
  m.dup := false;
  if !d.is_read then
    m.kind := WRITE;
    push_wire(to_device, m);
    tokens := tokens - 1;
    pop_list();
  else
    assert slot_table[d.slot].gen = d.gen & slot_table[d.slot].pending = DESC
      "descriptor of no waiting read";
    switch slot_table[d.slot].state
    case QUEUED:
      m.kind := READ;
      m.slot := d.slot;
      m.gen := d.gen;
      push_wire(to_device, m);
      tokens := tokens - 1;
      slot_table[d.slot].state := SENT;
      slot_table[d.slot].pending := RESP;
    case ERRORED:
      slot_table[d.slot].pending := NONE;
    case ORPHAN:
      slot_table[d.slot].pending := NONE;
      slot_table[d.slot].state := FREE;
    else
      error "descriptor in an unexpected slot state";
    end;
    pop_list();
  end;
end;

-- tag table time-outs

ruleset s : Slot do
  -- A device repeats a response within its response time, and a time-out takes longer, so a
  -- copy of an earlier read's response has arrived or been lost before this read times out.
  rule "time out read"
    (slot_table[s].state = QUEUED | slot_table[s].state = SENT)
    & !(!isundefined(last_sent.kind) & last_sent.slot = s & last_sent.old)
    & !(exists i : 0..WIRE_SIZE-1 do i < to_block.count & to_block.entry[i].kind = RESPONSE
          & to_block.entry[i].slot = s & to_block.entry[i].old end)
  ==>
  begin
    mark_all(false, s, false);
    slot_table[s].state := ERRORED;
  end;

  rule "time out orphan"
    slot_table[s].state = ORPHAN & slot_table[s].pending = RESP & response_gone(s)
  ==>
  begin
    slot_table[s].state := FREE;
    slot_table[s].pending := NONE;
  end;
end;

-- release

ruleset s : Slot do
  rule "release cell"
    slot_table[s].state = READY | slot_table[s].state = ERRORED
  ==>
  begin
    assert !slot_table[s].celled "second cell for one read";
    slot_table[s].celled := true;
    if slot_table[s].state = READY | slot_table[s].pending = NONE then
      slot_table[s].state := FREE;
    else
      slot_table[s].state := ORPHAN;
    end;
  end;
end;

-- receiver

rule "drop received packet"
  to_block.count > 0
==>
begin
  pop_wire(to_block);
end;

rule "receive packet"
  to_block.count > 0
==>
var m : Message;
begin
  m := to_block.entry[0];
  pop_wire(to_block);

  if link_state = QUIET then
    -- quiet time: drop everything
  elsif m.kind = TOKEN & (link_state = WAIT | link_state = RESYNC) then
    tokens := TOKEN_LIMIT;
    last_total := m.total;
    link_state := RUN;
  elsif m.kind = TOKEN then
    take_total(m.total);
  elsif m.kind != RESPONSE then
    error "unexpected packet type from the device";
  elsif link_state = WAIT then
    assert m.old "current response dropped while waiting for sync";
  else
    take_total(m.total);
    if slot_table[m.slot].gen = m.gen & slot_table[m.slot].pending = RESP then
      switch slot_table[m.slot].state
      case SENT:
        assert !m.old "response completed a newer read";
        slot_table[m.slot].state := READY;
        slot_table[m.slot].pending := NONE;
      case ERRORED:
        assert !m.old "response of another read cleared a timed-out read";
        slot_table[m.slot].pending := NONE;
      case ORPHAN:
        assert !m.old "response of another read freed an orphan";
        slot_table[m.slot].pending := NONE;
        slot_table[m.slot].state := FREE;
      else
        error "response expected in an unexpected slot state";
      end;
    else
      assert m.old | m.late | m.dup "response of a waiting read dropped";
    end;
  end;
end;

-- quiet time and sync

rule "end quiet time"
  link_state = QUIET & link_silent()
==>
var m : Message;
begin
  undefine m;
  m.kind := SYNC;
  m.old := false;
  m.late := false;
  m.dup := false;
  push_wire(to_device, m);
  link_state := WAIT;
end;

-- A link with no token and a request waiting that has heard nothing for QUIET_TIME cycles
-- asks the device for its total again. Without this a lost tail or a request dropped by the
-- device for its CRC keeps the token away for good.
rule "resync starved link"
  link_state = RUN & tokens = 0 & list_count > 0 & link_silent()
==>
var m : Message;
begin
  undefine m;
  m.kind := SYNC;
  m.old := false;
  m.late := false;
  m.dup := false;
  push_wire(to_device, m);
  link_state := RESYNC;
end;

rule "repeat sync"
  (link_state = WAIT | link_state = RESYNC) & link_silent()
==>
var m : Message;
begin
  undefine m;
  m.kind := SYNC;
  m.old := false;
  m.late := false;
  m.dup := false;
  push_wire(to_device, m);
end;

-- link reset

ruleset cut : boolean do
  rule "link reset"
    resets_left > 0 & (cut -> to_device.count > 0)
  ==>
  begin
    resets_left := resets_left - 1;
    -- a packet on the wire when tx_ctl falls reaches the device cut short and is dropped there
    if cut then
      to_device.count := to_device.count - 1;
      undefine to_device.entry[to_device.count];
    end;
    mark_all(true, 0, true);
    for s : Slot do
      slot_table[s].state := FREE;
      slot_table[s].gen := 0;
      slot_table[s].pending := NONE;
      slot_table[s].celled := true;
    end;
    list_count := 0;
    undefine link_list;
    link_state := QUIET;
    tokens := 0;
    undefine last_total;
  end;
end;

-- device

rule "device drops bad request"
  to_device.count > 0
==>
begin
  pop_wire(to_device);
end;

rule "device takes packet"
  to_device.count > 0
==>
var m : Message;
begin
  m := to_device.entry[0];
  pop_wire(to_device);
  if m.kind != SYNC then
    assert device_requests() < TOKEN_LIMIT "request sent to a full device";
  end;
  push_device(device_queue, m);
end;

rule "device handles request"
  device_queue.count > 0 & (device_queue.entry[0].kind != SYNC | (device_done.count = 0 & to_block.count < WIRE_SIZE))
==>
var m : Message;
begin
  m := device_queue.entry[0];
  remove_device(device_queue, 0);
  switch m.kind
  case WRITE:
    device_total := (device_total + 1) % TOTAL_RANGE;
  case READ:
    push_device(device_done, m);
  case SYNC:
    undefine m;
    m.kind := TOKEN;
    m.total := device_total;
    m.old := false;
    m.late := false;
    m.dup := false;
    push_wire(to_block, m);
    sent_total := device_total;
    undefine last_sent;
  end;
end;

ruleset n : 0..DEVICE_SIZE-1 do
  rule "device sends response"
    n < device_done.count & to_block.count < WIRE_SIZE
  ==>
  var m : Message;
  begin
    m := device_done.entry[n];
    remove_device(device_done, n);
    device_total := (device_total + 1) % TOTAL_RANGE;
    m.kind := RESPONSE;
    m.total := device_total;
    push_wire(to_block, m);
    sent_total := device_total;
    last_sent := m;
    last_sent.dup := true;
  end;
end;

rule "device returns tokens"
  sends_tokens & sent_total != device_total & to_block.count < WIRE_SIZE
==>
var m : Message;
begin
  undefine m;
  m.kind := TOKEN;
  m.total := device_total;
  m.old := false;
  m.late := false;
  m.dup := false;
  push_wire(to_block, m);
  sent_total := device_total;
  undefine last_sent;
end;

rule "device repeats response"
  !isundefined(last_sent.kind) & to_block.count < WIRE_SIZE
==>
begin
  push_wire(to_block, last_sent);
  undefine last_sent;
end;

-- properties

invariant "tokens never overstate the device's space"
  (link_state = RUN | link_state = RESYNC) -> tokens + requests_on_wire() + device_requests() <= TOKEN_LIMIT;

liveness "every token returns"
  link_state = RUN & tokens = TOKEN_LIMIT;

liveness "every read ends"
  forall s : Slot do slot_table[s].state = FREE end & list_count = 0;
