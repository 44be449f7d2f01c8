const
  GROUPS : 2;
  SLOTS : 2;
  BEATS : 4;
  BANKS : 2;
  BUFFER : 2;
  DRAIN : 2;
  RESCALE : 2;
  HOLDING : 0;

type
  group_t : 0..GROUPS-1;
  group_choice_t : 0..GROUPS;
  slot_t : 0..SLOTS-1;
  slot_choice_t : 0..SLOTS;
  beat_t : 0..BEATS-1;
  beat_count_t : 0..BEATS;
  bank_t : 0..BANKS-1;
  tag_t : 0..SLOTS-1;
  order_t : 0..SLOTS-1;
  buffer_index_t : 0..BUFFER-1;
  buffer_count_t : 0..BUFFER;
  kind_t : enum { LINE, TIME };

  beat_data : record
    group : group_t;
    tag : tag_t;
    beat : beat_t;
    kind : kind_t;
  end;

  slot_rec : record
    issued : boolean;
    group : group_t;
    tag : tag_t;
    kind : kind_t;
    returned : beat_count_t;
    taken : beat_count_t;
    valid : array [beat_t] of boolean;
  end;

  holding_rec : record
    full : boolean;
    slot : slot_t;
    beat : beat_t;
    data : beat_data;
  end;

var
  slots : array [slot_t] of slot_rec;
  memory : array [slot_t] of array [beat_t] of beat_data;
  holding : array [bank_t] of holding_rec;
  queue : array [group_t] of array [order_t] of slot_t;
  queue_count : array [group_t] of 0..SLOTS;
  next_tag : array [group_t] of tag_t;
  buffer : array [group_t] of array [buffer_index_t] of beat_data;
  buffer_count : array [group_t] of buffer_count_t;
  bus_cycle : array [group_t] of 0..DRAIN-1;
  expect_tag : array [group_t] of tag_t;
  expect_beat : array [group_t] of beat_t;
  rescaler_busy : 0..RESCALE-1;
  head_wait : array [group_t] of boolean;

function bank_of(b : beat_t) : bank_t;
begin
  return b % BANKS;
end;

-- a group whose next beat in issue order is in its bank and has room to go
function ready(g : group_t) : boolean;
var i : slot_t;
begin
  if queue_count[g] = 0 | buffer_count[g] = BUFFER | head_wait[g] then
    return false;
  endif;
  i := queue[g][0];
  if slots[i].taken = slots[i].returned then
    return false;
  endif;
  if !slots[i].valid[slots[i].taken] then
    return false;
  endif;
  if holding[bank_of(slots[i].taken)].full then
    return false;
  endif;
  if slots[i].kind = TIME & rescaler_busy > 0 then
    return false;
  endif;
  return true;
end;

function read_bank(g : group_t) : bank_t;
begin
  return bank_of(slots[queue[g][0]].taken);
end;

-- the bank that a returning beat writes, BANKS when nothing returns
function write_bank(r : slot_choice_t) : 0..BANKS;
begin
  if r = SLOTS then
    return BANKS;
  endif;
  return bank_of(slots[r].returned);
end;

-- reads are chosen by bank. without holding registers a read never takes the bank that a
-- returning beat writes, and with them a read that avoids that bank goes first while the
-- write waits in the bank's holding register.
function candidate(r : slot_choice_t; g : group_t) : boolean;
begin
  return ready(g) & (HOLDING = 1 | read_bank(g) != write_bank(r));
end;

function legal_read(r : slot_choice_t; c : group_choice_t) : boolean;
begin
  if c = GROUPS then
    return !(exists g : group_t do candidate(r, g) endexists);
  endif;
  if !candidate(r, c) then
    return false;
  endif;
  if HOLDING = 1 & read_bank(c) = write_bank(r) then
    return !(exists g : group_t do ready(g) & read_bank(g) != write_bank(r) endexists);
  endif;
  return true;
end;

function can_return(r : slot_choice_t) : boolean;
begin
  if r = SLOTS then
    return true;
  endif;
  return slots[r].issued & slots[r].returned < BEATS;
end;

function free_slot() : slot_choice_t;
begin
  for i : slot_t do
    if !slots[i].issued then
      return i;
    endif;
  endfor;
  return SLOTS;
end;

procedure clear_slot(i : slot_t);
begin
  slots[i].issued := false;
  undefine slots[i].group;
  undefine slots[i].tag;
  undefine slots[i].kind;
  undefine slots[i].returned;
  undefine slots[i].taken;
  undefine slots[i].valid;
  undefine memory[i];
end;

procedure clear_holding(k : bank_t);
begin
  holding[k].full := false;
  undefine holding[k].slot;
  undefine holding[k].beat;
  undefine holding[k].data;
end;

procedure store(i : slot_t; b : beat_t; d : beat_data);
begin
  assert !slots[i].valid[b] "reorder position written twice";
  memory[i][b] := d;
  slots[i].valid[b] := true;
end;

startstate
begin
  for i : slot_t do
    clear_slot(i);
  endfor;
  for k : bank_t do
    clear_holding(k);
  endfor;
  for g : group_t do
    undefine queue[g];
    queue_count[g] := 0;
    next_tag[g] := 0;
    undefine buffer[g];
    buffer_count[g] := 0;
    bus_cycle[g] := 0;
    expect_tag[g] := 0;
    expect_beat[g] := 0;
  endfor;
  rescaler_busy := 0;
  for g : group_t do
    head_wait[g] := false;
  endfor;
end;

-- one clock cycle: r is the returning slot, c the group read, n and k a new burst
ruleset r : slot_choice_t; c : group_choice_t; n : group_choice_t; k : kind_t do
  rule "cycle"
    can_return(r) &
    (n = GROUPS | free_slot() < SLOTS) &
    (n = GROUPS -> k = LINE) &
    legal_read(r, c)
  ==>
  var i : slot_t;
      b : beat_t;
      d : beat_data;
      used : array [bank_t] of boolean;
      freed : slot_choice_t;
      issue_slot : slot_choice_t;
  begin
    issue_slot := free_slot();
    freed := SLOTS;
    for x : bank_t do
      used[x] := false;
    endfor;

    -- distribution buses, one beat every DRAIN cycles
    for g : group_t do
      if buffer_count[g] > 0 then
        if bus_cycle[g] = DRAIN - 1 then
          d := buffer[g][0];
          assert d.group = g "beat sent to the wrong group";
          assert d.tag = expect_tag[g] & d.beat = expect_beat[g] "beat out of issue order";
          if d.beat = BEATS - 1 then
            expect_tag[g] := (expect_tag[g] + 1) % SLOTS;
            expect_beat[g] := 0;
          else
            expect_beat[g] := d.beat + 1;
          endif;
          for x : buffer_index_t do
            if x + 1 < buffer_count[g] then
              buffer[g][x] := buffer[g][x + 1];
            endif;
          endfor;
          buffer_count[g] := buffer_count[g] - 1;
          undefine buffer[g][buffer_count[g]];
          bus_cycle[g] := 0;
        else
          bus_cycle[g] := bus_cycle[g] + 1;
        endif;
      endif;
    endfor;

    -- a waiting write goes first in its bank
    for x : bank_t do
      if holding[x].full then
        store(holding[x].slot, holding[x].beat, holding[x].data);
        clear_holding(x);
        used[x] := true;
      endif;
    endfor;

    -- read port
    if c < GROUPS then
      i := queue[c][0];
      b := slots[i].taken;
      assert !used[bank_of(b)] "read and waiting write in one bank";
      used[bank_of(b)] := true;
      d := memory[i][b];
      assert d.group = c & d.tag = slots[i].tag & d.beat = b "reorder buffer read the wrong beat";
      buffer[c][buffer_count[c]] := d;
      buffer_count[c] := buffer_count[c] + 1;
      slots[i].taken := b + 1;
      if d.kind = TIME then
        rescaler_busy := RESCALE - 1;
      elsif rescaler_busy > 0 then
        rescaler_busy := rescaler_busy - 1;
      endif;
      if b + 1 = BEATS then
        freed := i;
      endif;
    elsif rescaler_busy > 0 then
      rescaler_busy := rescaler_busy - 1;
    endif;

    -- returning beat, into its bank or the bank's holding register
    if r < SLOTS then
      b := slots[r].returned;
      d.group := slots[r].group;
      d.tag := slots[r].tag;
      d.beat := b;
      d.kind := slots[r].kind;
      slots[r].returned := b + 1;
      if used[bank_of(b)] then
        assert HOLDING = 1 "returning beat met a read without a holding register";
        assert !holding[bank_of(b)].full "holding register overwritten";
        holding[bank_of(b)].full := true;
        holding[bank_of(b)].slot := r;
        holding[bank_of(b)].beat := b;
        holding[bank_of(b)].data := d;
      else
        store(r, b, d);
      endif;
    endif;

    -- a slot is free once its last beat has been read, and the group's next head is looked up
    -- in the following cycle
    for g : group_t do
      head_wait[g] := false;
    endfor;
    if freed < SLOTS then
      head_wait[c] := true;
      clear_slot(freed);
      for x : order_t do
        if x + 1 < queue_count[c] then
          queue[c][x] := queue[c][x + 1];
        endif;
      endfor;
      queue_count[c] := queue_count[c] - 1;
      undefine queue[c][queue_count[c]];
    endif;

    -- scheduler
    if n < GROUPS then
      i := issue_slot;
      slots[i].issued := true;
      slots[i].group := n;
      slots[i].tag := next_tag[n];
      slots[i].kind := k;
      slots[i].returned := 0;
      slots[i].taken := 0;
      for x : beat_t do
        slots[i].valid[x] := false;
      endfor;
      next_tag[n] := (next_tag[n] + 1) % SLOTS;
      queue[n][queue_count[n]] := i;
      queue_count[n] := queue_count[n] + 1;
    endif;
  end;
endruleset;

invariant "slot owned by one queue"
  forall i : slot_t do
    slots[i].issued ->
      (exists x : order_t do
         x < queue_count[slots[i].group] & queue[slots[i].group][x] = i endexists)
  endforall;

invariant "holding register holds a beat of a live burst"
  forall x : bank_t do
    holding[x].full ->
      (slots[holding[x].slot].issued & bank_of(holding[x].beat) = x &
       !slots[holding[x].slot].valid[holding[x].beat])
  endforall;

liveness "pipeline drains"
  (forall i : slot_t do !slots[i].issued endforall) &
  (forall g : group_t do buffer_count[g] = 0 endforall);
