const
  PORTS: 2;
  DESTS: 2;
  RING_WORDS: 4;
  DESC_ENTRIES: 2;
  MAX_PACKET_WORDS: 2;
  BUDGET_WORDS: 2;
  QUEUE_DEPTH: 2;
  MAX_READ_WAIT: 2;

  -- fault switches, all false in the committed run
  COMMIT_AT_ISSUE: false;
  BUSY_BYPASS: false;

type
  port_t: 0..PORTS-1;
  dest_t: 0..DESTS-1;
  position_t: 0..RING_WORDS-1;
  index_t: 0..2*DESC_ENTRIES-1;
  entry_t: 0..DESC_ENTRIES-1;
  free_words_t: 0..RING_WORDS;
  free_descs_t: 0..DESC_ENTRIES;
  length_t: 1..MAX_PACKET_WORDS;
  unit_t: 0..MAX_PACKET_WORDS-1;
  room_t: 0..BUDGET_WORDS;

  word_t: record
    packet: index_t;
    unit: unit_t;
    last: boolean;
  end;

  descriptor_t: record
    offset: position_t;
    length: length_t;
  end;

  command_t: record
    enable: boolean;
    dest: dest_t;
  end;

  read_t: record
    position: position_t;
    prefetch: boolean;
    last: boolean;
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
  end;

  prefetch_state_t: enum { EMPTY, ASKED, READING, READY, DISCARD };
  drain_state_t: enum { IDLE, STARTING, ISSUING, RETURNING };

  port_state_t: record
    go_in: boolean;
    next_in_valid: boolean;
    next_in: command_t;
    next_valid: boolean;
    next: command_t;

    request_valid: boolean;
    request_dest: dest_t;
    response_valid: boolean;
    prefetch: prefetch_state_t;
    prefetch_dest: dest_t;
    prefetch_head: index_t;
    prefetch_tail: index_t;
    prefetch_carry: unit_t;
    prefetch_word: word_t;
    ready: boolean;
    drop_read: boolean;

    current_valid: boolean;
    current: command_t;
    drain: drain_state_t;
    burst_tail: index_t;
    burst_index: index_t;
    burst_offset: unit_t;
    burst_room: room_t;
    burst_words: free_words_t;
    burst_descs: free_descs_t;

    read_count: 0..QUEUE_DEPTH;
    reads: array [0..QUEUE_DEPTH-1] of read_t;
    read_wait: 0..MAX_READ_WAIT;
    read_data_valid: boolean;
    read_data: word_t;
    read_data_prefetch: boolean;
    read_data_last: boolean;

    commit: commit_t;
  end;

  voq_t: record
    head: index_t;
    tail: index_t;
    carry: unit_t;
    busy: boolean;
    owner: port_t;
    read_pointer: position_t;
  end;

  host_t: record
    free_words: free_words_t;
    free_descs: free_descs_t;
    write_pointer: position_t;
    credit_valid: boolean;
    credit_words: free_words_t;
    credit_descs: free_descs_t;
  end;

var
  running: boolean;
  capture: boolean;
  issued: array [port_t] of command_t;
  awaiting_commit: array [port_t] of boolean;
  pending_query: array [port_t] of boolean;
  pending_dest: array [port_t] of dest_t;
  port: array [port_t] of port_state_t;
  voq: array [dest_t] of voq_t;
  ring: array [dest_t] of array [position_t] of word_t;
  descriptors: array [dest_t] of array [entry_t] of descriptor_t;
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

-- schedule field choice: 0 off, 1 + d destination d
function field(choice: 0..DESTS): command_t;
var command: command_t;
begin
  command.enable := choice != 0;
  if choice = 0 then
    undefine command.dest;
  else
    command.dest := choice - 1;
  endif;
  return command;
end;

procedure receive(d: dest_t; word: word_t);
begin
  assert word.packet = receiver[d].packet & word.unit = receiver[d].unit "payload word out of order, stale or sent twice";
  if word.last then
    receiver[d].packet := next_index(receiver[d].packet);
    receiver[d].unit := 0;
  else
    receiver[d].unit := receiver[d].unit + 1;
  endif;
end;

procedure push_read(p: port_t; position: position_t; prefetch: boolean; last: boolean);
begin
  assert port[p].read_count < QUEUE_DEPTH "word request without a credit";
  port[p].reads[port[p].read_count].position := position;
  port[p].reads[port[p].read_count].prefetch := prefetch;
  port[p].reads[port[p].read_count].last := last;
  port[p].read_count := port[p].read_count + 1;
end;

procedure clear_prefetch(p: port_t);
begin
  port[p].prefetch := EMPTY;
  undefine port[p].prefetch_dest;
  undefine port[p].prefetch_head;
  undefine port[p].prefetch_tail;
  undefine port[p].prefetch_carry;
  undefine port[p].prefetch_word;
end;

procedure end_drain(p: port_t);
begin
  port[p].current_valid := false;
  undefine port[p].current;
  port[p].drain := IDLE;
  undefine port[p].burst_tail;
  undefine port[p].burst_index;
  undefine port[p].burst_offset;
  undefine port[p].burst_room;
  undefine port[p].burst_words;
  undefine port[p].burst_descs;
end;

procedure commit_out(p: port_t; null: boolean);
begin
  port[p].commit.valid := true;
  if isundefined(port[p].current.dest) then
    undefine port[p].commit.dest;
  else
    port[p].commit.dest := port[p].current.dest;
  endif;
  port[p].commit.enable := port[p].current.enable;
  port[p].commit.null := null;
  if !null then
    port[p].commit.head := port[p].burst_index;
    port[p].commit.carry := port[p].burst_offset;
    port[p].commit.words := port[p].burst_words;
    port[p].commit.descs := port[p].burst_descs;
  endif;
end;

procedure clear_commit(p: port_t);
begin
  port[p].commit.valid := false;
  undefine port[p].commit.dest;
  undefine port[p].commit.enable;
  undefine port[p].commit.null;
  undefine port[p].commit.head;
  undefine port[p].commit.carry;
  undefine port[p].commit.words;
  undefine port[p].commit.descs;
end;

startstate "reset"
begin
  running := false;
  capture := false;
  undefine issued;
  for p: port_t do
    awaiting_commit[p] := false;
    pending_query[p] := false;
    undefine pending_dest[p];
    port[p].go_in := false;
    port[p].next_in_valid := false;
    undefine port[p].next_in;
    port[p].next_valid := false;
    undefine port[p].next;
    port[p].request_valid := false;
    undefine port[p].request_dest;
    port[p].response_valid := false;
    clear_prefetch(p);
    port[p].ready := false;
    port[p].drop_read := false;
    end_drain(p);
    port[p].read_count := 0;
    undefine port[p].reads;
    port[p].read_wait := 0;
    port[p].read_data_valid := false;
    undefine port[p].read_data;
    undefine port[p].read_data_prefetch;
    undefine port[p].read_data_last;
    clear_commit(p);
  endfor;
  for d: dest_t do
    voq[d].head := 0;
    voq[d].tail := 0;
    voq[d].carry := 0;
    voq[d].busy := false;
    undefine voq[d].owner;
    voq[d].read_pointer := 0;
    undefine ring[d];
    undefine descriptors[d];
    host[d].free_words := RING_WORDS;
    host[d].free_descs := DESC_ENTRIES;
    host[d].write_pointer := 0;
    host[d].credit_valid := false;
    undefine host[d].credit_words;
    undefine host[d].credit_descs;
    receiver[d].packet := 0;
    receiver[d].unit := 0;
  endfor;
end;

ruleset field0: 0..DESTS; field1: 0..DESTS do
  rule "run"
    !running
  ==>
  begin
    running := true;
    issued[0] := field(field0);
    issued[1] := field(field1);
    if issued[0].enable & issued[1].enable & issued[0].dest = issued[1].dest then
      issued[1].enable := false;
    endif;
    for p: port_t do
      port[p].next_in_valid := true;
      port[p].next_in := issued[p];
    endfor;
  end;
end;

-- One rule firing is one core_clk cycle. Inputs of the cycle: slot_start, the schedule entry
-- read after a slot start, a host packet (0 none, else its length; destination 1 gets no packets
-- and stands for an empty queue), and a stall of each port's word read at its way.
ruleset start: boolean; field0: 0..DESTS; field1: 0..DESTS; append: 0..DESTS*MAX_PACKET_WORDS;
        stall0: boolean; stall1: boolean do
  rule "core cycle"
    running &
    (!start | (!capture & forall p: port_t do !awaiting_commit[p] end)) &
    (capture | (field0 = 0 & field1 = 0)) &
    (append <= MAX_PACKET_WORDS) &
    (!stall0 | (port[0].read_count > 0 & port[0].read_wait < MAX_READ_WAIT)) &
    (!stall1 | (port[1].read_count > 0 & port[1].read_wait < MAX_READ_WAIT))
  ==>
  var old_port: array [port_t] of port_state_t;
      old_voq: array [dest_t] of voq_t;
      old_host: array [dest_t] of host_t;
      old_capture: boolean;
      old_pending: array [port_t] of boolean;
      old_pending_dest: array [port_t] of dest_t;
      stall: array [port_t] of boolean;
      d: dest_t;
      length: length_t;
      descriptor: descriptor_t;
      index: index_t;
      words: free_words_t;
      answer_busy: boolean;
  begin
    old_port := port;
    old_voq := voq;
    old_host := host;
    old_capture := capture;
    old_pending := pending_query;
    old_pending_dest := pending_dest;
    stall[0] := stall0;
    stall[1] := stall1;

    -- slot_start capture flop
    capture := start;

    -- sequencer: busy for the winners, slot_go and the next entry to the port registers
    if old_capture then
      for p: port_t do
        assert !awaiting_commit[p] "slot start before the previous command committed";
        if issued[p].enable then
          assert !voq[issued[p].dest].busy "busy set at slot start while its owner drains";
          voq[issued[p].dest].busy := true;
          voq[issued[p].dest].owner := p;
        endif;
        awaiting_commit[p] := true;
        port[p].go_in := true;
      endfor;
      issued[0] := field(field0);
      issued[1] := field(field1);
      if issued[0].enable & issued[1].enable & issued[0].dest = issued[1].dest then
        issued[1].enable := false;
      endif;
      for p: port_t do
        port[p].next_in_valid := true;
        port[p].next_in := issued[p];
      endfor;
    else
      for p: port_t do
        port[p].go_in := false;
        port[p].next_in_valid := false;
        undefine port[p].next_in;
      endfor;
    endif;

    -- host: credit register of the last cycle
    for e: dest_t do
      if old_host[e].credit_valid then
        host[e].free_words := host[e].free_words + old_host[e].credit_words;
        host[e].free_descs := host[e].free_descs + old_host[e].credit_descs;
        host[e].credit_valid := false;
        undefine host[e].credit_words;
        undefine host[e].credit_descs;
      endif;
    endfor;

    -- voq table: commits from the port registers of the last cycle
    for p: port_t do
      if old_port[p].commit.valid then
        assert awaiting_commit[p] "commit without a slot command";
        awaiting_commit[p] := false;
        if !isundefined(old_port[p].commit.dest) then
          d := old_port[p].commit.dest;
          if !old_port[p].commit.null then
            assert voq[d].busy & voq[d].owner = p "burst committed by a port that does not own the destination";
            index := voq[d].head;
            words := 0;
            while index != old_port[p].commit.head do
              descriptor := descriptors[d][entry_of(index)];
              assert descriptor.offset = voq[d].read_pointer "ring read pointer out of step";
              voq[d].read_pointer := (voq[d].read_pointer + descriptor.length) % RING_WORDS;
              words := words + descriptor.length;
              index := next_index(index);
            end;
            assert words = old_port[p].commit.words "words freed differ from the packets completed";
            voq[d].head := old_port[p].commit.head;
            voq[d].carry := old_port[p].commit.carry;
            assert !host[d].credit_valid "two credits in one cycle";
            host[d].credit_valid := true;
            host[d].credit_words := old_port[p].commit.words;
            host[d].credit_descs := old_port[p].commit.descs;
          endif;
          if old_port[p].commit.enable & voq[d].busy & voq[d].owner = p then
            voq[d].busy := false;
            undefine voq[d].owner;
          endif;
        endif;
      endif;
    endfor;

    -- voq table: queries, answered from the registered state of the last cycle
    for p: port_t do
      if old_pending[p] then
        d := old_pending_dest[p];
        if BUSY_BYPASS then
          answer_busy := voq[d].busy;
        else
          answer_busy := old_voq[d].busy;
        endif;
        if !answer_busy then
          pending_query[p] := false;
          undefine pending_dest[p];
          port[p].response_valid := true;
          port[p].prefetch_head := old_voq[d].head;
          port[p].prefetch_tail := old_voq[d].tail;
          port[p].prefetch_carry := old_voq[d].carry;
        endif;
      endif;
      if old_port[p].request_valid then
        assert !pending_query[p] "second voq query outstanding";
        pending_query[p] := true;
        pending_dest[p] := old_port[p].request_dest;
      endif;
    endfor;

    -- host: a packet written and its tail advanced in one cycle, the earliest a freed word can
    -- be written again
    if append != 0 then
      d := (append - 1) / MAX_PACKET_WORDS;
      length := (append - 1) % MAX_PACKET_WORDS + 1;
      if host[d].free_words >= length & host[d].free_descs >= 1 then
        for k: unit_t do
          if k < length then
            ring[d][(host[d].write_pointer + k) % RING_WORDS].packet := voq[d].tail;
            ring[d][(host[d].write_pointer + k) % RING_WORDS].unit := k;
            ring[d][(host[d].write_pointer + k) % RING_WORDS].last := k + 1 = length;
          endif;
        endfor;
        descriptors[d][entry_of(voq[d].tail)].offset := host[d].write_pointer;
        descriptors[d][entry_of(voq[d].tail)].length := length;
        host[d].write_pointer := (host[d].write_pointer + length) % RING_WORDS;
        host[d].free_words := host[d].free_words - length;
        host[d].free_descs := host[d].free_descs - 1;
        voq[d].tail := next_index(voq[d].tail);
        assert queued(voq[d].head, voq[d].tail) <= DESC_ENTRIES "descriptor ring overrun";
      endif;
    endif;

    for p: port_t do
      -- word read: the head request reads its way unless stalled, data in the next cycle
      if old_port[p].read_data_valid then
        if old_port[p].read_data_prefetch & old_port[p].drop_read then
          port[p].drop_read := false;
        elsif old_port[p].read_data_prefetch then
          port[p].prefetch_word := old_port[p].read_data;
          port[p].prefetch := READY;
        else
          receive(old_port[p].current.dest, old_port[p].read_data);
          if old_port[p].read_data_last then
            if !COMMIT_AT_ISSUE then
              commit_out(p, false);
            endif;
            end_drain(p);
          endif;
        endif;
      endif;
      port[p].read_data_valid := false;
      undefine port[p].read_data;
      undefine port[p].read_data_prefetch;
      undefine port[p].read_data_last;
      if old_port[p].read_count > 0 then
        if stall[p] then
          port[p].read_wait := old_port[p].read_wait + 1;
        else
          port[p].read_data_valid := true;
          if old_port[p].reads[0].prefetch & old_port[p].drop_read then
            undefine port[p].read_data;
          elsif old_port[p].reads[0].prefetch then
            port[p].read_data := ring[old_port[p].prefetch_dest][old_port[p].reads[0].position];
          else
            port[p].read_data := ring[old_port[p].current.dest][old_port[p].reads[0].position];
          endif;
          port[p].read_data_prefetch := old_port[p].reads[0].prefetch;
          port[p].read_data_last := old_port[p].reads[0].last;
          port[p].reads[0] := port[p].reads[1];
          undefine port[p].reads[QUEUE_DEPTH-1];
          port[p].read_count := port[p].read_count - 1;
          port[p].read_wait := 0;
        endif;
      endif;

      -- commit register is a one-cycle pulse
      if old_port[p].commit.valid then
        clear_commit(p);
      endif;

      -- partition: slot_go makes the next command current. The outcome was registered a cycle
      -- earlier, so a prefetch that completes in the cycle of slot_go is still skipped.
      port[p].ready := old_port[p].prefetch = READY;
      if old_port[p].go_in then
        assert old_port[p].next_valid "slot start without a next command";
        assert !old_port[p].current_valid "slot start while the drain of the previous command runs";
        port[p].current_valid := true;
        port[p].current := old_port[p].next;
        port[p].next_valid := false;
        undefine port[p].next;
        if !port[p].current.enable then
          commit_out(p, true);
          end_drain(p);
        elsif old_port[p].ready then
          port[p].drain := STARTING;
        else
          -- skip: null commit, and whatever is still due for this prefetch is dropped on return
          cover "skip on a late answer" old_port[p].prefetch = ASKED;
          cover "skip on an incomplete read-ahead" old_port[p].prefetch = READING;
          cover "skip before the prefetch has started" old_port[p].prefetch = EMPTY | old_port[p].prefetch = DISCARD;
          if port[p].prefetch = ASKED then
            clear_prefetch(p);
            port[p].prefetch := DISCARD;
          elsif port[p].prefetch = READING then
            clear_prefetch(p);
            port[p].drop_read := true;
          elsif port[p].prefetch = READY then
            clear_prefetch(p);
          endif;
          commit_out(p, true);
          end_drain(p);
        endif;
      endif;

      -- partition: next command register and its voq query
      port[p].request_valid := false;
      undefine port[p].request_dest;
      if old_port[p].next_in_valid then
        assert !old_port[p].next_valid | old_port[p].go_in "next command while the previous one is not yet current";
        port[p].next_valid := true;
        port[p].next := old_port[p].next_in;
      elsif old_port[p].next_valid & old_port[p].next.enable & old_port[p].prefetch = EMPTY &
            !old_port[p].go_in then
        port[p].request_valid := true;
        port[p].request_dest := old_port[p].next.dest;
        port[p].prefetch := ASKED;
        port[p].prefetch_dest := old_port[p].next.dest;
      endif;

      -- partition: the response reads the head descriptor and requests the first payload word,
      -- once a dropped read-ahead word has returned
      if old_port[p].response_valid & port[p].prefetch = DISCARD then
        port[p].response_valid := false;
        clear_prefetch(p);
      elsif old_port[p].response_valid & !old_port[p].drop_read then
        port[p].response_valid := false;
        d := old_port[p].prefetch_dest;
        if old_port[p].prefetch_head = old_port[p].prefetch_tail then
          port[p].prefetch := READY;
          undefine port[p].prefetch_word;
        else
          descriptor := descriptors[d][entry_of(old_port[p].prefetch_head)];
          push_read(p, (descriptor.offset + old_port[p].prefetch_carry) % RING_WORDS, true, false);
          port[p].prefetch := READING;
        endif;
      endif;

      -- drain: header and prefetched word, then one word read a cycle
      if old_port[p].drain = STARTING then
        assert old_port[p].prefetch = READY "burst start without its read-ahead";
        if old_port[p].prefetch_head = old_port[p].prefetch_tail & old_port[p].prefetch_carry = 0 then
          clear_prefetch(p);
          commit_out(p, true);
          end_drain(p);
        else
          d := old_port[p].current.dest;
          assert old_port[p].prefetch_carry = receiver[d].unit "header carry-in differs from the bytes already received";
          receive(d, old_port[p].prefetch_word);
          port[p].burst_room := BUDGET_WORDS - 1;
          port[p].burst_words := 0;
          port[p].burst_descs := 0;
          length := descriptors[d][entry_of(old_port[p].prefetch_head)].length;
          if old_port[p].prefetch_carry + 1 = length then
            port[p].burst_index := next_index(old_port[p].prefetch_head);
            port[p].burst_offset := 0;
            port[p].burst_words := length;
            port[p].burst_descs := 1;
          else
            port[p].burst_index := old_port[p].prefetch_head;
            port[p].burst_offset := old_port[p].prefetch_carry + 1;
          endif;
          port[p].burst_tail := old_port[p].prefetch_tail;
          port[p].drain := ISSUING;
          if port[p].burst_index = old_port[p].prefetch_tail then
            commit_out(p, false);
            end_drain(p);
          endif;
          clear_prefetch(p);
        endif;
      elsif old_port[p].drain = ISSUING & port[p].read_count < QUEUE_DEPTH then
        d := old_port[p].current.dest;
        descriptor := descriptors[d][entry_of(old_port[p].burst_index)];
        port[p].burst_room := old_port[p].burst_room - 1;
        if old_port[p].burst_offset + 1 = descriptor.length then
          port[p].burst_index := next_index(old_port[p].burst_index);
          port[p].burst_offset := 0;
          port[p].burst_words := old_port[p].burst_words + descriptor.length;
          port[p].burst_descs := old_port[p].burst_descs + 1;
        else
          port[p].burst_offset := old_port[p].burst_offset + 1;
        endif;
        if port[p].burst_room = 0 | (port[p].burst_offset = 0 & port[p].burst_index = old_port[p].burst_tail) then
          push_read(p, (descriptor.offset + old_port[p].burst_offset) % RING_WORDS, false, true);
          if COMMIT_AT_ISSUE then
            commit_out(p, false);
          endif;
          port[p].drain := RETURNING;
        else
          push_read(p, (descriptor.offset + old_port[p].burst_offset) % RING_WORDS, false, false);
        endif;
      endif;
    endfor;
  end;
end;

invariant "drain holds busy"
  forall p: port_t do
    !(port[p].drain = ISSUING | (port[p].drain = RETURNING & !COMMIT_AT_ISSUE)) |
    (voq[port[p].current.dest].busy & voq[port[p].current.dest].owner = p)
  end;
