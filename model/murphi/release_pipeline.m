-- Queue lists and release pipeline, cycle by cycle

const
  SLOTS        : 2;
  QUEUES       : 2;
  RECEIVERS    : 2;
  EGRESS_BEATS : 4;
  -- receiver word count: header 0, data 1 to 8, tail 9, idle word 10
  TAIL_WORD    : 9;
  IDLE_WORD    : 10;

type
  Slot      : 0..SLOTS-1;
  Queue     : 0..QUEUES-1;
  Receiver  : 0..RECEIVERS-1;
  Half      : 0..1;
  Word      : 0..IDLE_WORD;
  -- WAITING covers QUEUED and SENT, which the release does not tell apart; ERRORED is ERROR
  SlotState : enum { FREE, WAITING, READY, ERRORED, ORPHAN };

  SlotEntry : record
    state        : SlotState;
    outstanding  : boolean;
    tail_ok      : boolean;
    half_written : array [Half] of boolean;
    -- ghost: owning queue, the earlier read of that queue still listed, rows hold this read's good data
    queue        : Queue;
    ahead        : Slot;
    row_ok       : array [Half] of boolean;
  end;

  ReceiverEntry : record
    busy      : boolean;
    word      : Word;
    slot      : Slot;
    matched   : boolean;
    half_wait : array [Half] of boolean;
    half_slot : array [Half] of Slot;
  end;

  -- release read of this cycle: stage h reads half h of the slot
  ReadStage : record
    valid : boolean;
    slot  : Slot;
  end;

  Event : enum { IDLE, ALLOCATE, RESPONSE, TIMEOUT };

var
  slot_table : array [Slot] of SlotEntry;

  -- queue lists
  head     : array [Queue] of Slot;
  tail     : array [Queue] of Slot;
  nonempty : array [Queue] of boolean;
  next     : array [Slot] of Slot;

  -- release
  round_robin : Queue;
  read_stage  : array [Half] of ReadStage;
  -- beats read and not yet pushed, three cycles of SRAM latency
  pipe        : array [0..2] of boolean;

  -- egress FIFO, write side: pops reach eg_free one cycle late
  egress_count : 0..EGRESS_BEATS;
  pops_unseen  : 0..1;

  receivers : array [Receiver] of ReceiverEntry;

-- list and bank queries

function beats_in_flight() : 0..5;
var n : 0..5;
begin
  n := 0;
  for h : Half do
    if read_stage[h].valid then n := n + 1; end;
  end;
  for i : 0..2 do
    if pipe[i] then n := n + 1; end;
  end;
  return n;
end;

function bank_half_waiting() : boolean;
begin
  return exists r : Receiver do receivers[r].half_wait[0] | receivers[r].half_wait[1] end;
end;

function head_pickable(q : Queue) : boolean;
begin
  return nonempty[q]
       & (slot_table[head[q]].state = READY | slot_table[head[q]].state = ERRORED);
end;

function listed(s : Slot) : 0..2;
var n : 0..2;
    p : Slot;
begin
  n := 0;
  for q : Queue do
    if nonempty[q] then
      p := head[q];
      if p = s then n := n + 1; end;
      if p != tail[q] then
        p := next[p];
        if p = s then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

startstate "reset"
  for s : Slot do
    slot_table[s].state := FREE;
    slot_table[s].outstanding := false;
    slot_table[s].tail_ok := false;
    undefine slot_table[s].half_written;
    undefine slot_table[s].queue;
    undefine slot_table[s].ahead;
    undefine slot_table[s].row_ok;
  end;
  undefine head;
  undefine tail;
  for q : Queue do
    nonempty[q] := false;
  end;
  undefine next;
  round_robin := 0;
  for h : Half do
    read_stage[h].valid := false;
    undefine read_stage[h].slot;
  end;
  for i : 0..2 do
    pipe[i] := false;
  end;
  egress_count := 0;
  pops_unseen := 0;
  for r : Receiver do
    receivers[r].busy := false;
    undefine receivers[r].word;
    undefine receivers[r].slot;
    undefine receivers[r].matched;
    receivers[r].half_wait[0] := false;
    receivers[r].half_wait[1] := false;
    undefine receivers[r].half_slot;
  end;
end;

-- one lclk cycle with one outside event and an optional egress pop

ruleset event : Event; s : Slot; q : Queue; r : Receiver; pop : boolean do
  rule "cycle"
    -- keep one rule for each distinct event
    (event = IDLE -> (s = 0 & q = 0 & r = 0))
    & (event = ALLOCATE -> (r = 0 & slot_table[s].state = FREE))
    & (event = RESPONSE -> (q = 0 & !receivers[r].busy & slot_table[s].outstanding
                            & !(exists o : Receiver do receivers[o].busy & receivers[o].slot = s end)))
    & (event = TIMEOUT -> (q = 0 & r = 0
                           & (slot_table[s].state = WAITING
                              | (slot_table[s].state = ORPHAN
                                 & !(exists o : Receiver do receivers[o].busy & receivers[o].slot = s end)))))
    & (pop -> egress_count > 0)
  ==>
  var pick        : boolean;
      picked      : Queue;
      picked_slot : Slot;
      free_seen   : 0..EGRESS_BEATS;
      granted     : boolean;
      gone        : boolean;
      was_nonempty : boolean;
      was_tail     : Slot;
  begin
    -- pick a queue head, round robin, at most every second cycle
    pick := false;
    undefine picked;
    free_seen := EGRESS_BEATS - egress_count - pops_unseen;
    if !read_stage[0].valid & !bank_half_waiting() & free_seen >= 2 + beats_in_flight() then
      if head_pickable(round_robin) then
        pick := true;
        picked := round_robin;
      elsif head_pickable(1 - round_robin) then
        pick := true;
        picked := 1 - round_robin;
      end;
    end;

    -- push to egress the beat leaving the read pipeline
    if pipe[2] then
      assert egress_count < EGRESS_BEATS "egress FIFO overflow";
      egress_count := egress_count + 1;
    end;
    pops_unseen := 0;
    if pop then
      egress_count := egress_count - 1;
      pops_unseen := 1;
    end;
    pipe[2] := pipe[1];
    pipe[1] := pipe[0];
    pipe[0] := read_stage[0].valid | read_stage[1].valid;

    -- start the release read of this cycle, which has priority in the bank
    granted := read_stage[0].valid | read_stage[1].valid;
    read_stage[1] := read_stage[0];
    undefine read_stage[0];
    read_stage[0].valid := false;

    -- grant one waiting receiver half, lower receiver first
    for o : Receiver do
      for h : Half do
        if !granted & receivers[o].half_wait[h] then
          granted := true;
          receivers[o].half_wait[h] := false;
          for k : Half do
            if read_stage[k].valid & read_stage[k].slot = receivers[o].half_slot[h] & k = h then
              error "row overwritten before its release read";
            end;
          end;
          slot_table[receivers[o].half_slot[h]].half_written[h] := true;
          slot_table[receivers[o].half_slot[h]].row_ok[h] := true;
          undefine receivers[o].half_slot[h];
        end;
      end;
    end;

    -- advance receivers
    for o : Receiver do
      if receivers[o].busy then
        receivers[o].word := receivers[o].word + 1;
        if receivers[o].matched & (receivers[o].word = 4 | receivers[o].word = 8) then
          if receivers[o].half_wait[receivers[o].word / 8] then
            error "receiver half register overrun";
          end;
          receivers[o].half_wait[receivers[o].word / 8] := true;
          receivers[o].half_slot[receivers[o].word / 8] := receivers[o].slot;
        end;
        if receivers[o].word = TAIL_WORD & receivers[o].matched then
          slot_table[receivers[o].slot].tail_ok := true;
          slot_table[receivers[o].slot].outstanding := false;
          if slot_table[receivers[o].slot].state = ORPHAN then
            slot_table[receivers[o].slot].state := FREE;
          end;
        end;
        if receivers[o].word = IDLE_WORD then
          receivers[o].busy := false;
          undefine receivers[o].word;
          undefine receivers[o].slot;
          undefine receivers[o].matched;
        end;
      end;
    end;

    -- take the outside event
    switch event
    case RESPONSE:
      receivers[r].busy := true;
      receivers[r].word := 0;
      receivers[r].slot := s;
      receivers[r].matched := true;
    case TIMEOUT:
      if slot_table[s].state = WAITING then
        slot_table[s].state := ERRORED;
      else
        slot_table[s].state := FREE;
        slot_table[s].outstanding := false;
      end;
    else
    end;

    -- mark READY once the tail is checked and both halves are written
    for t : Slot do
      if slot_table[t].state = WAITING & slot_table[t].tail_ok
         & slot_table[t].half_written[0] & slot_table[t].half_written[1] then
        slot_table[t].state := READY;
      end;
    end;

    -- both list updates below read the list registers as they were at the start of the cycle
    was_nonempty := nonempty[q];
    if was_nonempty then
      was_tail := tail[q];
    else
      undefine was_tail;
    end;

    -- release the picked head and start its reads
    if pick then
      picked_slot := head[picked];
      assert slot_table[picked_slot].queue = picked "head of another queue";
      assert slot_table[picked_slot].state = ERRORED
             | (slot_table[picked_slot].row_ok[0] & slot_table[picked_slot].row_ok[1])
             "cell released without its own data";
      assert isundefined(slot_table[picked_slot].ahead) "cell out of request order";
      for t : Slot do
        if !isundefined(slot_table[t].ahead) then
          if slot_table[t].ahead = picked_slot then
            undefine slot_table[t].ahead;
          end;
        end;
      end;
      read_stage[0].valid := true;
      read_stage[0].slot := picked_slot;
      gone := slot_table[picked_slot].state = READY | !slot_table[picked_slot].outstanding;
      if gone then
        slot_table[picked_slot].state := FREE;
      else
        slot_table[picked_slot].state := ORPHAN;
      end;
      round_robin := 1 - picked;
      if head[picked] = tail[picked] then
        nonempty[picked] := false;
        undefine head[picked];
        undefine tail[picked];
      else
        head[picked] := next[head[picked]];
      end;
      undefine next[picked_slot];
    end;

    -- allocate a read and append it to its queue
    if event = ALLOCATE & slot_table[s].state = FREE then
      slot_table[s].state := WAITING;
      slot_table[s].outstanding := true;
      slot_table[s].tail_ok := false;
      slot_table[s].half_written[0] := false;
      slot_table[s].half_written[1] := false;
      slot_table[s].row_ok[0] := false;
      slot_table[s].row_ok[1] := false;
      slot_table[s].queue := q;
      undefine slot_table[s].ahead;
      for t : Slot do
        if t != s & (slot_table[t].state = WAITING | slot_table[t].state = READY | slot_table[t].state = ERRORED)
           & slot_table[t].queue = q then
          slot_table[s].ahead := t;
        end;
      end;
      -- A pick that empties the queue in the cycle of an append must leave the new read as its
      -- head. Without this bypass the append writes the old tail's pointer and the read is lost.
      if was_nonempty & !(pick & picked = q & !nonempty[q]) then
        next[was_tail] := s;
        tail[q] := s;
      else
        nonempty[q] := true;
        head[q] := s;
        tail[q] := s;
      end;
    end;

    -- drop ghost and idle fields
    for t : Slot do
      if slot_table[t].state = FREE then
        undefine slot_table[t].queue;
        undefine slot_table[t].ahead;
        if !slot_table[t].outstanding then
          slot_table[t].tail_ok := false;
          undefine slot_table[t].half_written;
          undefine slot_table[t].row_ok;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "a waiting, ready or error slot is in exactly one queue list, others in none"
  forall s : Slot do
    (slot_table[s].state = WAITING | slot_table[s].state = READY | slot_table[s].state = ERRORED)
      = (listed(s) = 1)
    & listed(s) <= 1
  end;

liveness "every read leaves"
  forall s : Slot do slot_table[s].state = FREE end;
