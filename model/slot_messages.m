const
  PORTS: 2;
  DESTS: 2;
  RING_WORDS: 4;
  DESC_ENTRIES: 2;
  MAX_PACKET_WORDS: 2;
  MAX_PAYLOAD_WORDS: 3;
  PREFETCH_DESCS: 1;
  PREFETCH_WORDS: 1;

  -- fault switches, all false in the committed run
  LOSER_CLEARS_BUSY: false;
  LIVE_TAIL: false;
  WAIT_FOR_ANSWER: false;

type
  port_t: 0..PORTS-1;
  dest_t: scalarset(DESTS);
  index_t: 0..2*DESC_ENTRIES-1;
  entry_t: 0..DESC_ENTRIES-1;
  free_words_t: 0..RING_WORDS;
  free_descs_t: 0..DESC_ENTRIES;
  length_t: 1..MAX_PACKET_WORDS;
  unit_t: 0..MAX_PACKET_WORDS-1;
  room_t: 0..MAX_PAYLOAD_WORDS;
  budget_t: 1..MAX_PAYLOAD_WORDS;

  -- a payload word is named by the descriptor index of its packet and its place in the packet
  word_t: record
    packet: index_t;
    unit: unit_t;
  end;

  command_t: record
    enable: boolean;
    dest: dest_t;
    budget: budget_t;
  end;

  query_t: record
    valid: boolean;
    dest: dest_t;
  end;

  commit_t: record
    valid: boolean;
    dest: dest_t;
    enable: boolean;
    null: boolean;
    head: index_t;
    carry: unit_t;
    words: free_words_t;
    descs: free_descs_t;
    start_head: index_t;
    start_carry: unit_t;
  end;

  prefetch_state_t: enum { EMPTY, ASKED, READY, DISCARD };
  drain_state_t: enum { IDLE, WAITING, BURST };

  port_state_t: record
    next_valid: boolean;
    next: command_t;

    prefetch: prefetch_state_t;
    prefetch_dest: dest_t;
    prefetch_head: index_t;
    prefetch_tail: index_t;
    prefetch_carry: unit_t;
    prefetch_desc_count: 0..PREFETCH_DESCS;
    prefetch_lengths: array [0..PREFETCH_DESCS-1] of length_t;
    prefetch_word_count: 0..PREFETCH_WORDS;
    prefetch_words: array [0..PREFETCH_WORDS-1] of word_t;

    current_valid: boolean;
    current: command_t;
    drain: drain_state_t;
  end;

  voq_t: record
    head: index_t;
    tail: index_t;
    carry: unit_t;
    busy: boolean;
    owner: port_t;
  end;

  host_t: record
    free_words: free_words_t;
    free_descs: free_descs_t;
  end;

var
  running: boolean;
  awaiting_commit: array [port_t] of boolean;
  query: array [port_t] of query_t;
  commit: array [port_t] of commit_t;
  port: array [port_t] of port_state_t;
  voq: array [dest_t] of voq_t;
  lengths: array [dest_t] of array [entry_t] of length_t;
  host: array [dest_t] of host_t;
  receiver: array [dest_t] of word_t;

function entry_of(index: index_t): entry_t;
begin
  return index % DESC_ENTRIES;
end;

function next_index(index: index_t): index_t;
begin
  return (index + 1) % (2 * DESC_ENTRIES);
end;

function queued(head: index_t; tail: index_t): 0..2*DESC_ENTRIES-1;
begin
  return (tail + 2 * DESC_ENTRIES - head) % (2 * DESC_ENTRIES);
end;

function used_words(d: dest_t): 0..DESC_ENTRIES*MAX_PACKET_WORDS;
var total: 0..DESC_ENTRIES*MAX_PACKET_WORDS;
begin
  total := 0;
  for e: entry_t do
    if !isundefined(lengths[d][e]) then
      total := total + lengths[d][e];
    endif;
  endfor;
  return total;
end;

function holds(p: port_t; d: dest_t): boolean;
begin
  return (port[p].drain = BURST & port[p].current.dest = d) |
         (commit[p].valid & !commit[p].null & commit[p].dest = d) |
         (port[p].prefetch = READY & port[p].prefetch_dest = d);
end;

-- A query that busy does not hold back is answered before any other move except a slot start.
-- Every other move is independent of the answer, or for a host append gives the same answer when
-- taken before the query, so this only removes interleavings.
function answer_due(): boolean;
begin
  return exists p: port_t do query[p].valid & !voq[query[p].dest].busy end;
end;

procedure take_next(p: port_t; command: command_t);
begin
  if port[p].next_valid then
    error "next command while the previous one is not yet current";
  endif;
  port[p].next_valid := true;
  port[p].next := command;
end;

-- conflict: the lowest enabled port keeps the destination, the other gets enable low
procedure issue_entry(enable0: boolean; dest0: dest_t; enable1: boolean; dest1: dest_t; full: boolean);
var command: command_t;
begin
  command.enable := enable0;
  command.dest := dest0;
  if full then
    command.budget := MAX_PAYLOAD_WORDS;
  else
    command.budget := 1;
  endif;
  if !enable0 then
    undefine command.dest;
  endif;
  take_next(0, command);

  command.enable := enable1 & !(enable0 & dest0 = dest1);
  command.dest := dest1;
  if !enable1 then
    undefine command.dest;
  endif;
  take_next(1, command);
end;

procedure clear_prefetch(p: port_t);
begin
  port[p].prefetch := EMPTY;
  undefine port[p].prefetch_dest;
  undefine port[p].prefetch_head;
  undefine port[p].prefetch_tail;
  undefine port[p].prefetch_carry;
  undefine port[p].prefetch_desc_count;
  undefine port[p].prefetch_lengths;
  undefine port[p].prefetch_word_count;
  undefine port[p].prefetch_words;
end;

procedure clear_commit(p: port_t);
begin
  commit[p].valid := false;
  undefine commit[p].dest;
  undefine commit[p].enable;
  undefine commit[p].null;
  undefine commit[p].head;
  undefine commit[p].carry;
  undefine commit[p].words;
  undefine commit[p].descs;
  undefine commit[p].start_head;
  undefine commit[p].start_carry;
end;

-- A null commit with enable 0 changes nothing in the VOQ table, so it is applied in the step that
-- sends it, except where LOSER_CLEARS_BUSY gives it an effect.
procedure send_null_commit(p: port_t);
begin
  assert !commit[p].valid "second commit for one slot command";
  if port[p].current.enable | LOSER_CLEARS_BUSY then
    commit[p].valid := true;
    if isundefined(port[p].current.dest) then
      undefine commit[p].dest;
    else
      commit[p].dest := port[p].current.dest;
    endif;
    commit[p].enable := port[p].current.enable;
    commit[p].null := true;
  else
    assert awaiting_commit[p] "commit without a slot command";
    awaiting_commit[p] := false;
  endif;

  port[p].current_valid := false;
  undefine port[p].current;
  port[p].drain := IDLE;
end;

-- A skip consumes nothing. An answer still on its way is dropped when it comes, and the port
-- sends no new query before that.
procedure skip_slot(p: port_t);
begin
  if port[p].prefetch = ASKED then
    clear_prefetch(p);
    port[p].prefetch := DISCARD;
  elsif port[p].prefetch = READY then
    clear_prefetch(p);
  endif;
  send_null_commit(p);
end;

-- burst start or null commit once the prefetch of the current command is in
procedure start_drain(p: port_t);
var tail: index_t;
begin
  if LIVE_TAIL then
    tail := voq[port[p].current.dest].tail;
  else
    tail := port[p].prefetch_tail;
  endif;

  if port[p].prefetch_head = tail & port[p].prefetch_carry = 0 then
    clear_prefetch(p);
    send_null_commit(p);
  else
    port[p].drain := BURST;
  endif;
end;

-- the response fills the descriptor queue and the first payload words
procedure take_response(p: port_t; head: index_t; tail: index_t; carry: unit_t);
var d: dest_t;
    index: index_t;
    offset: unit_t;
    budget: budget_t;
begin
  if port[p].prefetch = DISCARD then
    clear_prefetch(p);
    return;
  endif;
  if port[p].prefetch != ASKED then
    error "voq response without a query";
  endif;
  d := port[p].prefetch_dest;
  if port[p].drain = WAITING then
    budget := port[p].current.budget;
  else
    budget := port[p].next.budget;
  endif;

  port[p].prefetch := READY;
  port[p].prefetch_head := head;
  port[p].prefetch_tail := tail;
  port[p].prefetch_carry := carry;

  port[p].prefetch_desc_count := 0;
  index := head;
  while port[p].prefetch_desc_count < PREFETCH_DESCS & index != tail do
    port[p].prefetch_lengths[port[p].prefetch_desc_count] := lengths[d][entry_of(index)];
    port[p].prefetch_desc_count := port[p].prefetch_desc_count + 1;
    index := next_index(index);
  end;

  port[p].prefetch_word_count := 0;
  index := head;
  offset := carry;
  while port[p].prefetch_word_count < PREFETCH_WORDS & port[p].prefetch_word_count < budget &
        index != tail do
    port[p].prefetch_words[port[p].prefetch_word_count].packet := index;
    port[p].prefetch_words[port[p].prefetch_word_count].unit := offset;
    port[p].prefetch_word_count := port[p].prefetch_word_count + 1;
    if offset + 1 = lengths[d][entry_of(index)] then
      offset := 0;
      index := next_index(index);
    else
      offset := offset + 1;
    endif;
  end;

  if port[p].drain = WAITING then
    start_drain(p);
  endif;
end;

procedure take_go(p: port_t; skip: boolean);
begin
  if !port[p].next_valid then
    error "slot start without a next command";
  endif;
  if port[p].current_valid then
    error "slot start while the drain of the previous command runs";
  endif;
  port[p].current_valid := true;
  port[p].current := port[p].next;
  port[p].next_valid := false;
  undefine port[p].next;

  if !port[p].current.enable then
    send_null_commit(p);
  elsif skip then
    skip_slot(p);
  elsif port[p].prefetch = READY then
    start_drain(p);
  elsif WAIT_FOR_ANSWER then
    port[p].drain := WAITING;
  else
    cover "skip on a late answer" port[p].prefetch = ASKED;
    cover "skip while a dropped answer is due" port[p].prefetch = DISCARD;
    skip_slot(p);
  endif;
end;

startstate "reset"
begin
  running := false;
  for p: port_t do
    awaiting_commit[p] := false;
    query[p].valid := false;
    undefine query[p].dest;
    clear_commit(p);
    port[p].next_valid := false;
    undefine port[p].next;
    clear_prefetch(p);
    port[p].current_valid := false;
    undefine port[p].current;
    port[p].drain := IDLE;
  endfor;
  for d: dest_t do
    voq[d].head := 0;
    voq[d].tail := 0;
    voq[d].carry := 0;
    voq[d].busy := false;
    undefine voq[d].owner;
    undefine lengths[d];
    host[d].free_words := RING_WORDS;
    host[d].free_descs := DESC_ENTRIES;
    receiver[d].packet := 0;
    receiver[d].unit := 0;
  endfor;
end;

-- sequencer: run, slot start, next entry
-- budgets of one word or of the full three words, and a field without a destination takes one
-- value for it only
ruleset enable0: boolean; dest0: dest_t; enable1: boolean; dest1: dest_t; full: boolean do

  rule "run"
    !running & (enable0 | dest0 = dest1) & (enable1 | dest1 = dest0)
  ==>
  begin
    running := true;
    issue_entry(enable0, dest0, enable1, dest1, full);
  end;

  -- A slot starts once every drain has committed and every winner has sent its VOQ query, whether
  -- or not the query has been answered. A free skip stands for the other null commits with enable
  -- high (port in reset, burst still in the FIFO, port disabled, budget below 3 words).
  ruleset skip0: boolean; skip1: boolean do
    rule "slot start"
      (enable0 | dest0 = dest1) & (enable1 | dest1 = dest0) & running &
      (!skip0 | port[0].next.enable) & (!skip1 | port[1].next.enable) &
      forall p: port_t do
        !awaiting_commit[p] & (!port[p].next.enable | port[p].prefetch != EMPTY)
      end
    ==>
    begin
      for p: port_t do
        if port[p].next.enable then
          if voq[port[p].next.dest].busy then
            error "busy set at slot start while its owner drains";
          endif;
          voq[port[p].next.dest].busy := true;
          voq[port[p].next.dest].owner := p;
        endif;
        awaiting_commit[p] := true;
      endfor;
      take_go(0, skip0);
      take_go(1, skip1);
      issue_entry(enable0, dest0, enable1, dest1, full);
    end;
  end;

end;

ruleset p: port_t do

  -- port: prefetch query for the next command, or for the current one while it waits for it
  rule "port asks voq"
    !answer_due() & port[p].prefetch = EMPTY &
    (port[p].drain = WAITING | (port[p].next_valid & port[p].next.enable & port[p].drain = IDLE))
  ==>
  var d: dest_t;
  begin
    if port[p].drain = WAITING then
      d := port[p].current.dest;
    else
      d := port[p].next.dest;
    endif;
    query[p].valid := true;
    query[p].dest := d;
    port[p].prefetch := ASKED;
    port[p].prefetch_dest := d;
  end;

  -- voq table: a query for a busy destination waits for the owner's commit, and the port takes
  -- the response in the same step
  rule "voq answers query"
    query[p].valid & !voq[query[p].dest].busy
  ==>
  var d: dest_t;
  begin
    d := query[p].dest;
    query[p].valid := false;
    undefine query[p].dest;
    take_response(p, voq[d].head, voq[d].tail, voq[d].carry);
  end;

  -- port: the whole burst in one step, one payload word per pass
  rule "port drains burst"
    port[p].drain = BURST & !answer_due()
  ==>
  var d: dest_t;
      index: index_t;
      offset: unit_t;
      room: room_t;
      sent: room_t;
      length: length_t;
      word: word_t;
      words: free_words_t;
      descs: free_descs_t;
      limit: index_t;
      done: boolean;
  begin
    d := port[p].current.dest;
    index := port[p].prefetch_head;
    offset := port[p].prefetch_carry;
    room := port[p].current.budget;
    sent := 0;
    words := 0;
    descs := 0;

    -- header
    assert offset = receiver[d].unit "header carry-in differs from the bytes already received";

    done := false;
    while !done do
      if queued(port[p].prefetch_head, index) < port[p].prefetch_desc_count then
        length := port[p].prefetch_lengths[queued(port[p].prefetch_head, index)];
      else
        if isundefined(lengths[d][entry_of(index)]) then
          error "drain refilled a descriptor that is not written";
        endif;
        length := lengths[d][entry_of(index)];
      endif;

      if sent < PREFETCH_WORDS then
        if sent >= port[p].prefetch_word_count then
          error "payload word taken from the prefetch buffer was never prefetched";
        endif;
        word := port[p].prefetch_words[sent];
      else
        word.packet := index;
        word.unit := offset;
      endif;

      -- receiver: every word once and in order
      assert word.packet = receiver[d].packet & word.unit = receiver[d].unit "payload word out of order or sent twice";
      if receiver[d].unit + 1 = length then
        receiver[d].packet := next_index(receiver[d].packet);
        receiver[d].unit := 0;
      else
        receiver[d].unit := receiver[d].unit + 1;
      endif;

      sent := sent + 1;
      room := room - 1;
      if offset + 1 = length then
        words := words + length;
        descs := descs + 1;
        index := next_index(index);
        offset := 0;
      else
        offset := offset + 1;
      endif;

      if LIVE_TAIL then
        limit := voq[d].tail;
      else
        limit := port[p].prefetch_tail;
      endif;
      done := room = 0 | (offset = 0 & index = limit);
    end;

    assert !commit[p].valid "second commit for one slot command";
    commit[p].valid := true;
    commit[p].dest := d;
    commit[p].enable := true;
    commit[p].null := false;
    commit[p].head := index;
    commit[p].carry := offset;
    commit[p].words := words;
    commit[p].descs := descs;
    commit[p].start_head := port[p].prefetch_head;
    commit[p].start_carry := port[p].prefetch_carry;

    clear_prefetch(p);
    port[p].current_valid := false;
    undefine port[p].current;
    port[p].drain := IDLE;
  end;

  -- voq table: commit, credit return
  rule "voq applies commit"
    commit[p].valid & !answer_due()
  ==>
  var d: dest_t;
      index: index_t;
      words: free_words_t;
  begin
    assert awaiting_commit[p] "commit without a slot command";

    if !isundefined(commit[p].dest) then
      d := commit[p].dest;

      if !commit[p].null then
        assert commit[p].enable "burst from a command with enable low";
        assert voq[d].busy & voq[d].owner = p "burst committed by a port that does not own the destination";
        assert voq[d].head = commit[p].start_head & voq[d].carry = commit[p].start_carry "burst drained from a stale voq state";

        index := voq[d].head;
        words := 0;
        while index != commit[p].head do
          words := words + lengths[d][entry_of(index)];
          undefine lengths[d][entry_of(index)];
          index := next_index(index);
        end;
        assert words = commit[p].words "words freed differ from the packets completed";
        assert queued(voq[d].head, commit[p].head) = commit[p].descs "descriptors freed differ from the head advance";

        voq[d].head := commit[p].head;
        voq[d].carry := commit[p].carry;
        host[d].free_words := host[d].free_words + commit[p].words;
        host[d].free_descs := host[d].free_descs + commit[p].descs;
      endif;

      if LOSER_CLEARS_BUSY then
        voq[d].busy := false;
      elsif commit[p].enable & voq[d].busy & voq[d].owner = p then
        voq[d].busy := false;
      endif;
      if !voq[d].busy then
        undefine voq[d].owner;
      endif;
    endif;

    awaiting_commit[p] := false;
    clear_commit(p);
  end;

end;

-- host: a packet enters its ring while credits allow; its descriptor is written and its last
-- word has left staging when the tail advances
ruleset d: dest_t; length: length_t do
  rule "host appends packet"
    running & host[d].free_words >= length & host[d].free_descs >= 1 & !answer_due()
  ==>
  begin
    if !isundefined(lengths[d][entry_of(voq[d].tail)]) then
      error "host overwrote a descriptor still in use";
    endif;
    lengths[d][entry_of(voq[d].tail)] := length;
    host[d].free_words := host[d].free_words - length;
    host[d].free_descs := host[d].free_descs - 1;
    voq[d].tail := next_index(voq[d].tail);
    assert queued(voq[d].head, voq[d].tail) <= DESC_ENTRIES "descriptor ring overrun";
  end;
end;

-- credits: the host's free counts and the packets in the ring always add up
invariant "ring words and descriptors accounted"
  forall d: dest_t do
    host[d].free_descs + queued(voq[d].head, voq[d].tail) = DESC_ENTRIES &
    host[d].free_words + used_words(d) = RING_WORDS
  end;

-- at most one port works from a destination's voq state at a time: a drain until its commit is
-- applied, or a prefetch from its response on
invariant "one port per destination"
  forall d: dest_t do
    forall p: port_t do
      forall q: port_t do
        p >= q | !holds(p, d) | !holds(q, d)
      end
    end
  end;

invariant "drain holds busy"
  forall p: port_t do
    port[p].drain != BURST |
    (voq[port[p].current.dest].busy & voq[port[p].current.dest].owner = p)
  end;
