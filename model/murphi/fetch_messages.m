const
  GROUPS : 2;
  STREAMS : 2;
  SLOTS : 2;
  SEGMENTS : 2;
  BEATS : 2;
  SEQS : 2;
  DIST_DEPTH : 1;
  ERRORS : 1;
  SHARED : 0;
  RELEASE : 10;
  -- planted faults that run.sh expects to be caught, 0 for none
  FAULT : 0;

type
  group_t : 0..GROUPS-1;
  stream_t : 0..STREAMS-1;
  slot_t : 0..SLOTS-1;
  segment_t : 0..SEGMENTS-1;
  beat_t : 0..BEATS-1;
  beat_count_t : 0..BEATS;
  seq_t : 0..SEQS-1;
  order_t : 0..SLOTS-1;
  chain_count_t : 0..SEGMENTS;
  fifo_count_t : 0..DIST_DEPTH;
  credit_t : 0..SEGMENTS;
  kind_t : enum { LINE, TIME };
  slot_state_t : enum { FREE, ISSUED };

  slot_rec : record
    state : slot_state_t;
    stream : stream_t;
    kind : kind_t;
    seq : seq_t;
    epoch : boolean;
    order : order_t;
    returned : beat_count_t;
    taken : beat_count_t;
    failed : array [beat_t] of boolean;
  end;

  beat_msg : record
    stream : stream_t;
    kind : kind_t;
    seq : seq_t;
    epoch : boolean;
    order : order_t;
    beat : beat_t;
    failed : boolean;
  end;

  segment_rec : record
    used : boolean;
    stream : stream_t;
    seq : seq_t;
    beats : beat_count_t;
    chained : boolean;
  end;

  -- the burst that a group is receiving, if any
  receive_rec : record
    busy : boolean;
    stream : stream_t;
    kind : kind_t;
    beats : beat_count_t;
    discard : boolean;
    segment : segment_t;
  end;

  top_stream_rec : record
    segment_credits : credit_t;
    time_credits : credit_t;
    next_seq : array [kind_t] of seq_t;
    epoch : boolean;
    stopped : boolean;
    restart_held : boolean;
    restart_sent : boolean;
    outstanding : 0..SLOTS + DIST_DEPTH + 1;
  end;

  group_stream_rec : record
    failed : boolean;
    epoch : boolean;
    expect_seq : array [kind_t] of seq_t;
    chain : array [segment_t] of segment_t;
    chain_count : chain_count_t;
    times_held : credit_t;
    pending : array [kind_t] of credit_t;
    offset : beat_count_t;
  end;

var
  slots : array [slot_t] of slot_rec;
  issue_queue : array [group_t] of array [order_t] of slot_t;
  issue_count : array [group_t] of 0..SLOTS;
  next_order : array [group_t] of order_t;
  dist_fifo : array [group_t] of array [fifo_count_t] of beat_msg;
  dist_count : array [group_t] of fifo_count_t;
  top : array [stream_t] of top_stream_rec;

  segments : array [group_t] of array [segment_t] of segment_rec;
  receive : array [group_t] of receive_rec;
  expect_order : array [group_t] of order_t;
  expect_beat : array [group_t] of beat_count_t;
  streams : array [stream_t] of group_stream_rec;

  errors_left : 0..ERRORS;

  -- bursts whose credit has not yet reached a segment, a discard or the pending count
  ghost_in_flight : array [stream_t] of array [kind_t] of 0..SLOTS + DIST_DEPTH + 1;

function group_of(s : stream_t) : group_t;
begin
  if SHARED = 1 then
    return 0;
  else
    return s;
  endif;
end;

-- two segments in all: both in group 0 when the streams share it, else one a group
function group_segments() : credit_t;
begin
  if SHARED = 1 then
    return SEGMENTS;
  else
    return SEGMENTS / GROUPS;
  endif;
end;

function segment_init() : credit_t;
begin
  if SHARED = 1 then
    return SEGMENTS / STREAMS;
  else
    return SEGMENTS / GROUPS;
  endif;
end;

function time_init() : credit_t;
begin
  return 1;
end;

function free_slot_exists() : boolean;
begin
  return exists i : slot_t do slots[i].state = FREE endexists;
end;

function first_free_slot() : slot_t;
begin
  for i : slot_t do
    if slots[i].state = FREE then
      return i;
    endif;
  endfor;
  error "no free slot";
end;

function first_free_segment(g : group_t) : segment_t;
begin
  for i : segment_t do
    if i < group_segments() & !segments[g][i].used then
      return i;
    endif;
  endfor;
  error "free list empty: a line burst arrived without a segment";
end;

function segments_owned(s : stream_t) : 0..SEGMENTS;
var count : 0..SEGMENTS;
begin
  count := 0;
  for i : segment_t do
    if segments[group_of(s)][i].used & segments[group_of(s)][i].stream = s then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function dist_holds(s : stream_t) : boolean;
begin
  for g : group_t do
    for i : fifo_count_t do
      if i < dist_count[g] then
        if dist_fifo[g][i].stream = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- the segment that a line burst is written into, whether the burst is discarded or not
function writing(g : group_t; i : segment_t) : boolean;
begin
  return receive[g].busy & receive[g].kind = LINE & receive[g].segment = i;
end;

function chain_holds(s : stream_t; i : segment_t) : 0..SEGMENTS;
var count : 0..SEGMENTS;
begin
  count := 0;
  for j : segment_t do
    if j < streams[s].chain_count then
      if streams[s].chain[j] = i then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- from release 1.1 a reader whose chain is empty reads the segment being written
function has_head(s : stream_t) : boolean;
var g : group_t;
begin
  g := group_of(s);
  if streams[s].chain_count > 0 then
    return true;
  endif;
  return RELEASE = 11 & !streams[s].failed & receive[g].busy & receive[g].stream = s &
         receive[g].kind = LINE & !receive[g].discard;
end;

function head(s : stream_t) : segment_t;
begin
  if streams[s].chain_count > 0 then
    return streams[s].chain[0];
  endif;
  return receive[group_of(s)].segment;
end;

procedure clear_slot(i : slot_t);
begin
  slots[i].state := FREE;
  undefine slots[i].stream;
  undefine slots[i].kind;
  undefine slots[i].seq;
  undefine slots[i].epoch;
  undefine slots[i].order;
  undefine slots[i].returned;
  undefine slots[i].taken;
  undefine slots[i].failed;
end;

procedure release_segment(g : group_t; i : segment_t);
var s : stream_t;
begin
  assert segments[g][i].used "segment freed twice";
  s := segments[g][i].stream;
  streams[s].pending[LINE] := streams[s].pending[LINE] + 1;
  segments[g][i].used := false;
  undefine segments[g][i].stream;
  undefine segments[g][i].seq;
  undefine segments[g][i].beats;
  undefine segments[g][i].chained;
end;

procedure allocate_segment(g : group_t; s : stream_t; q : seq_t);
var n : segment_t;
begin
  n := first_free_segment(g);
  segments[g][n].used := true;
  segments[g][n].stream := s;
  segments[g][n].seq := q;
  segments[g][n].beats := 0;
  if RELEASE = 11 then
    segments[g][n].chained := false;
  endif;
  receive[g].segment := n;
end;

procedure clear_receive(g : group_t);
begin
  receive[g].busy := false;
  undefine receive[g].stream;
  undefine receive[g].kind;
  undefine receive[g].beats;
  undefine receive[g].discard;
  undefine receive[g].segment;
end;

-- free every segment and start time that the group holds for the stream
procedure flush_stream(s : stream_t);
var g : group_t;
begin
  g := group_of(s);
  if RELEASE = 10 then
    for i : segment_t do
      if segments[g][i].used & segments[g][i].stream = s then
        release_segment(g, i);
      endif;
    endfor;
  else
    -- the segment being written is left to its burst, which frees it at its last word if
    -- the burst failed
    for j : segment_t do
      if j < streams[s].chain_count then
        release_segment(g, streams[s].chain[j]);
      endif;
    endfor;
    if FAULT = 1 & receive[g].busy & receive[g].stream = s & receive[g].kind = LINE then
      release_segment(g, receive[g].segment);
    endif;
    if FAULT != 5 then
      streams[s].offset := 0;
    endif;
  endif;
  for i : segment_t do
    undefine streams[s].chain[i];
  endfor;
  streams[s].chain_count := 0;
  streams[s].pending[TIME] := streams[s].pending[TIME] + streams[s].times_held;
  streams[s].times_held := 0;
end;

procedure pop_chain(s : stream_t);
begin
  for i : segment_t do
    if i + 1 < streams[s].chain_count then
      streams[s].chain[i] := streams[s].chain[i + 1];
    endif;
  endfor;
  streams[s].chain_count := streams[s].chain_count - 1;
  undefine streams[s].chain[streams[s].chain_count];
end;

startstate
begin
  errors_left := ERRORS;
  for i : slot_t do
    clear_slot(i);
  endfor;
  for g : group_t do
    issue_count[g] := 0;
    next_order[g] := 0;
    dist_count[g] := 0;
    undefine issue_queue[g];
    undefine dist_fifo[g];
    for i : segment_t do
      segments[g][i].used := false;
      undefine segments[g][i].stream;
      undefine segments[g][i].seq;
      undefine segments[g][i].beats;
      undefine segments[g][i].chained;
    endfor;
    clear_receive(g);
    expect_order[g] := 0;
    expect_beat[g] := 0;
  endfor;
  for s : stream_t do
    top[s].segment_credits := segment_init();
    top[s].time_credits := time_init();
    for k : kind_t do
      top[s].next_seq[k] := 0;
      streams[s].expect_seq[k] := 0;
      streams[s].pending[k] := 0;
      ghost_in_flight[s][k] := 0;
    endfor;
    top[s].epoch := false;
    top[s].stopped := false;
    top[s].restart_held := false;
    top[s].restart_sent := false;
    top[s].outstanding := 0;
    streams[s].failed := false;
    streams[s].epoch := false;
    undefine streams[s].chain;
    streams[s].chain_count := 0;
    streams[s].times_held := 0;
    streams[s].offset := 0;
  endfor;
end;

-- scheduler issues a burst
ruleset s : stream_t; k : kind_t do
  rule "issue"
    free_slot_exists() & !top[s].stopped & !top[s].restart_held & !top[s].restart_sent &
    (k = LINE -> top[s].segment_credits > 0) & (k = TIME -> top[s].time_credits > 0)
  ==>
  var i : slot_t;
      g : group_t;
  begin
    i := first_free_slot();
    g := group_of(s);
    if k = LINE then
      top[s].segment_credits := top[s].segment_credits - 1;
    else
      top[s].time_credits := top[s].time_credits - 1;
    endif;
    slots[i].state := ISSUED;
    slots[i].stream := s;
    slots[i].kind := k;
    slots[i].seq := top[s].next_seq[k];
    slots[i].epoch := top[s].epoch;
    slots[i].order := next_order[g];
    slots[i].returned := 0;
    slots[i].taken := 0;
    for b : beat_t do
      slots[i].failed[b] := false;
    endfor;
    top[s].next_seq[k] := (top[s].next_seq[k] + 1) % SEQS;
    top[s].outstanding := top[s].outstanding + 1;
    next_order[g] := (next_order[g] + 1) % SLOTS;
    issue_queue[g][issue_count[g]] := i;
    issue_count[g] := issue_count[g] + 1;
    ghost_in_flight[s][k] := ghost_in_flight[s][k] + 1;
  end;
endruleset;

-- host memory returns the next beat of any outstanding burst, in any interleaving
ruleset i : slot_t; bad : boolean do
  rule "return beat"
    slots[i].state = ISSUED & slots[i].returned < BEATS & (bad -> errors_left > 0)
  ==>
  begin
    slots[i].failed[slots[i].returned] := bad;
    slots[i].returned := slots[i].returned + 1;
    if bad then
      top[slots[i].stream].stopped := true;
      errors_left := errors_left - 1;
    endif;
  end;
endruleset;

-- reorder buffer read port: the oldest burst of a group, in issue order
ruleset g : group_t do
  rule "reorder read"
    issue_count[g] > 0 & dist_count[g] < DIST_DEPTH &
    slots[issue_queue[g][0]].taken < slots[issue_queue[g][0]].returned
  ==>
  var i : slot_t;
      m : beat_msg;
  begin
    i := issue_queue[g][0];
    m.stream := slots[i].stream;
    m.kind := slots[i].kind;
    m.seq := slots[i].seq;
    m.epoch := slots[i].epoch;
    m.order := slots[i].order;
    m.beat := slots[i].taken;
    m.failed := slots[i].failed[slots[i].taken];
    assert group_of(m.stream) = g "beat routed to the wrong group";
    dist_fifo[g][dist_count[g]] := m;
    dist_count[g] := dist_count[g] + 1;
    slots[i].taken := slots[i].taken + 1;
    if slots[i].taken = BEATS then
      clear_slot(i);
      for j : order_t do
        if j + 1 < issue_count[g] then
          issue_queue[g][j] := issue_queue[g][j + 1];
        endif;
      endfor;
      issue_count[g] := issue_count[g] - 1;
      undefine issue_queue[g][issue_count[g]];
    endif;
  end;
endruleset;

-- group takes one distribution beat
ruleset g : group_t do
  rule "group receive"
    dist_count[g] > 0
  ==>
  var m : beat_msg;
      s : stream_t;
      n : segment_t;
  begin
    m := dist_fifo[g][0];
    for j : fifo_count_t do
      if j + 1 < dist_count[g] then
        dist_fifo[g][j] := dist_fifo[g][j + 1];
      endif;
    endfor;
    dist_count[g] := dist_count[g] - 1;
    undefine dist_fifo[g][dist_count[g]];
    s := m.stream;

    -- order: whole bursts in issue order
    assert group_of(s) = g "beat delivered to the wrong group";
    assert m.order = expect_order[g] "bursts of a group out of issue order";
    assert m.beat = expect_beat[g] "beats of a burst out of order or interleaved";
    if m.beat = 0 then
      assert !receive[g].busy "new burst before the previous one ended";
      receive[g].busy := true;
      receive[g].stream := s;
      receive[g].kind := m.kind;
      receive[g].beats := 0;
      receive[g].discard := streams[s].failed;
      ghost_in_flight[s][m.kind] := ghost_in_flight[s][m.kind] - 1;
      if streams[s].failed then
        if RELEASE = 10 | m.kind = TIME then
          streams[s].pending[m.kind] := streams[s].pending[m.kind] + 1;
        else
          allocate_segment(g, s, m.seq);
        endif;
      else
        assert m.epoch = streams[s].epoch "data from before a restart entered the stream";
        assert m.seq = streams[s].expect_seq[m.kind] "burst of a stream lost or repeated";
        streams[s].expect_seq[m.kind] := (m.seq + 1) % SEQS;
        if m.kind = LINE then
          allocate_segment(g, s, m.seq);
          if RELEASE = 10 then
            streams[s].chain[streams[s].chain_count] := receive[g].segment;
            streams[s].chain_count := streams[s].chain_count + 1;
          endif;
        endif;
      endif;
    endif;
    assert receive[g].busy & receive[g].stream = s & receive[g].kind = m.kind
      "beat does not belong to the burst being received";

    -- an error response flushes the stream and discards the rest of the burst
    if m.failed & !streams[s].failed then
      streams[s].failed := true;
      if m.kind = TIME then
        streams[s].pending[TIME] := streams[s].pending[TIME] + 1;
      endif;
      flush_stream(s);
      receive[g].discard := true;
    endif;

    if !receive[g].discard & m.kind = LINE then
      n := receive[g].segment;
      assert segments[g][n].used & segments[g][n].stream = s "segment taken by another stream";
      segments[g][n].beats := segments[g][n].beats + 1;
    endif;
    receive[g].beats := receive[g].beats + 1;

    if m.beat = BEATS - 1 then
      if !receive[g].discard & m.kind = TIME then
        streams[s].times_held := streams[s].times_held + 1;
      endif;

      -- append at the last word, or free the segment of a failed burst
      if RELEASE = 11 & m.kind = LINE then
        n := receive[g].segment;
        if receive[g].discard then
          assert segments[g][n].used & segments[g][n].stream = s "segment freed twice";
          if FAULT = 4 then
            segments[g][n].used := false;
            undefine segments[g][n].stream;
            undefine segments[g][n].seq;
            undefine segments[g][n].beats;
            undefine segments[g][n].chained;
          else
            release_segment(g, n);
          endif;
        else
          streams[s].chain[streams[s].chain_count] := n;
          streams[s].chain_count := streams[s].chain_count + 1;
          segments[g][n].chained := true;

          -- a chained head is read out in one step, so its offset is not kept
          streams[s].offset := 0;
        endif;
      endif;
      clear_receive(g);
      expect_order[g] := (expect_order[g] + 1) % SLOTS;
      expect_beat[g] := 0;
      top[s].outstanding := top[s].outstanding - 1;
    else
      expect_beat[g] := expect_beat[g] + 1;
    endif;
  end;
endruleset;

-- reader plays or discards the oldest complete segment, timer uses start times
ruleset s : stream_t do
  rule "play segment"
    RELEASE = 10 &
    streams[s].chain_count > 0 &
    segments[group_of(s)][streams[s].chain[0]].beats = BEATS
  ==>
  begin
    release_segment(group_of(s), streams[s].chain[0]);
    pop_chain(s);
  end;

  -- release 1.1 reader, word by word in the segment being written. A chained segment is
  -- read or skipped to its end and freed in one step, since every word of it is written.
  rule "read word"
    RELEASE = 11 & has_head(s) & streams[s].chain_count = 0 & streams[s].offset < BEATS &
    streams[s].offset < segments[group_of(s)][head(s)].beats + (FAULT = 2 ? 1 : 0)
  ==>
  begin
    assert streams[s].offset < segments[group_of(s)][head(s)].beats
      "word read before it was written";
    streams[s].offset := streams[s].offset + 1;
  end;

  -- padding, late records and words whose slots have passed are skipped, written or not
  rule "skip word"
    RELEASE = 11 & has_head(s) & streams[s].chain_count = 0 & streams[s].offset < BEATS
  ==>
  begin
    streams[s].offset := streams[s].offset + 1;
  end;

  rule "free segment"
    RELEASE = 11 &
    (streams[s].chain_count > 0 | (FAULT = 3 & has_head(s) & streams[s].offset = BEATS))
  ==>
  begin
    release_segment(group_of(s), head(s));
    if streams[s].chain_count > 0 then
      pop_chain(s);
    endif;
    streams[s].offset := 0;
  end;

  rule "use start times"
    streams[s].times_held > 0
  ==>
  begin
    streams[s].times_held := streams[s].times_held - 1;
    streams[s].pending[TIME] := streams[s].pending[TIME] + 1;
  end;
endruleset;

-- one credit crosses to the top
ruleset s : stream_t; k : kind_t do
  rule "credit"
    streams[s].pending[k] > 0
  ==>
  begin
    streams[s].pending[k] := streams[s].pending[k] - 1;
    if k = LINE then
      assert top[s].segment_credits < segment_init() "segment credits above their start value";
      top[s].segment_credits := top[s].segment_credits + 1;
    else
      assert top[s].time_credits < time_init() "start-time credits above their start value";
      top[s].time_credits := top[s].time_credits + 1;
    endif;
  end;
endruleset;

-- host asks for a restart, the top holds it until nothing of the stream is in flight
ruleset s : stream_t do
  rule "host restart"
    top[s].stopped & !top[s].restart_held & !top[s].restart_sent
  ==>
  begin
    top[s].restart_held := true;
  end;

  rule "send restart"
    top[s].restart_held & top[s].outstanding = 0
  ==>
  begin
    assert !dist_holds(s) "restart sent while words of the stream are still on their way";
    top[s].restart_held := false;
    top[s].restart_sent := true;
  end;

  -- the settings write lands and is acknowledged, then fetching resumes from ring index 0
  rule "group restart"
    top[s].restart_sent
  ==>
  begin
    assert !(receive[group_of(s)].busy & receive[group_of(s)].stream = s)
      "restart while a burst of the stream is being received";
    flush_stream(s);
    streams[s].failed := false;
    streams[s].epoch := !streams[s].epoch;
    for k : kind_t do
      streams[s].expect_seq[k] := 0;
      top[s].next_seq[k] := 0;
    endfor;
    top[s].epoch := !top[s].epoch;
    top[s].stopped := false;
    top[s].restart_sent := false;
  end;
endruleset;

invariant "segment has one owner"
  forall g : group_t do
    (forall i : segment_t do
       segments[g][i].used ->
         ((RELEASE = 10 ->
             (exists j : segment_t do
                j < streams[segments[g][i].stream].chain_count &
                streams[segments[g][i].stream].chain[j] = i endexists)) &
          (RELEASE = 11 ->
             ((writing(g, i) & receive[g].stream = segments[g][i].stream &
               !segments[g][i].chained & chain_holds(segments[g][i].stream, i) = 0) |
              (!writing(g, i) & segments[g][i].chained &
               chain_holds(segments[g][i].stream, i) = 1))))
     endforall) &
    ((RELEASE = 11 & receive[g].busy & receive[g].kind = LINE & !receive[g].discard) ->
       (segments[g][receive[g].segment].used &
        segments[g][receive[g].segment].stream = receive[g].stream))
  endforall;

invariant "chain holds only its own segments"
  forall s : stream_t do forall j : segment_t do
    j < streams[s].chain_count ->
      (segments[group_of(s)][streams[s].chain[j]].used &
       segments[group_of(s)][streams[s].chain[j]].stream = s)
  endforall endforall;

invariant "reader inside its head segment"
  forall s : stream_t do
    streams[s].offset > 0 -> has_head(s)
  endforall;

invariant "segment credits conserved"
  forall s : stream_t do
    top[s].segment_credits + ghost_in_flight[s][LINE] + segments_owned(s) +
    streams[s].pending[LINE] = segment_init()
  endforall;

invariant "start-time credits conserved"
  forall s : stream_t do
    top[s].time_credits + ghost_in_flight[s][TIME] + streams[s].times_held +
    streams[s].pending[TIME] +
    (receive[group_of(s)].busy & receive[group_of(s)].stream = s &
     receive[group_of(s)].kind = TIME & !receive[group_of(s)].discard ? 1 : 0)
    = time_init()
  endforall;

invariant "slot in one issue queue"
  forall i : slot_t do
    slots[i].state = ISSUED ->
      (exists j : order_t do
         j < issue_count[group_of(slots[i].stream)] &
         issue_queue[group_of(slots[i].stream)][j] = i endexists)
  endforall;

liveness "credits return to full"
  forall s : stream_t do
    top[s].segment_credits = segment_init() & top[s].time_credits = time_init() &
    !top[s].stopped
  endforall;
