package bds_ref_pkg;

  localparam int DESTS = 16;
  localparam int PORTS = 4;
  localparam int RING_WORDS = 256;
  localparam int DESC_ENTRIES = 64;
  localparam int MIN_PACKET_BYTES = 64;
  localparam int MAX_PACKET_BYTES = 1536;
  localparam int MAX_DROP_WORDS = 192;
  localparam int MIN_BUDGET_WORDS = 3;
  localparam logic [7:0] HEADER_SYNC = 8'hA5;
  localparam logic [7:0] TRAILER_SYNC = 8'h5A;
  localparam realtime NEVER_NS = 1.0e12;

  function automatic int words_of(input int bytes);
    return (bytes + 7) / 8;
  endfunction

  function automatic int drop_words_of(input int bytes);
    int words;
    words = words_of(bytes);
    return (words > MAX_DROP_WORDS) ? MAX_DROP_WORDS : words;
  endfunction

  function automatic bit length_ok(input int bytes);
    return (bytes >= MIN_PACKET_BYTES) && (bytes <= MAX_PACKET_BYTES);
  endfunction

  // ieee 802.3, reflected
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0]) begin
        value = (value >> 1) ^ 32'hEDB8_8320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  class bds_packet;
    int dest;
    int length;
    int number;
    logic [7:0] data[];
    realtime last_ns;
    bit bad;

    function new(int dest, int length, int number);
      this.dest = dest;
      this.length = length;
      this.number = number;
      data = new[length];
      last_ns = NEVER_NS;
      bad = !length_ok(length);
    endfunction
  endclass

  // fields of one burst read off the lanes
  class bds_burst;
    int port;
    int dest;
    int source;
    int seq_number;
    int carry_in;
    int to_come;
    int count;
    logic [31:0] crc;
    logic [7:0] payload[$];
    int words;
  endclass

  class bds_ref_model;

    // per destination: packets accepted and not yet sent in whole
    bds_packet queue[DESTS][$];
    int carry[DESTS];
    int seq_number[DESTS];
    bit lossy[DESTS];

    // host credits
    int word_credits[DESTS];
    int desc_credits[DESTS];

    // statistics
    longint bytes_sent[DESTS];
    longint bytes_lost[DESTS];
    int packets_appended[DESTS];
    int packets_sent[DESTS];
    int bursts_checked;

    // results of the last check_burst
    bit last_at_boundary;
    realtime last_next_ns;
    realtime last_newest_ns;
    bit last_resynced;
    int last_words_freed;
    int last_descs_freed;

    function new();
      reset();
    endfunction

    function void reset();
      for (int d = 0; d < DESTS; d++) begin
        queue[d].delete();
        carry[d] = 0;
        seq_number[d] = 0;
        lossy[d] = 0;
        word_credits[d] = RING_WORDS;
        desc_credits[d] = DESC_ENTRIES;
      end
    endfunction

    // host side
    function int credit_words_of(bds_packet packet);
      return drop_words_of(packet.length);
    endfunction

    function bit has_credit(bds_packet packet);
      return (word_credits[packet.dest] >= credit_words_of(packet)) && (desc_credits[packet.dest] >= 1);
    endfunction

    function void take_credit(bds_packet packet);
      word_credits[packet.dest] -= credit_words_of(packet);
      desc_credits[packet.dest] -= 1;
    endfunction

    function string give_credit(int dest, int words, int descs);
      word_credits[dest] += words;
      desc_credits[dest] += descs;
      if (words > RING_WORDS || descs > DESC_ENTRIES) begin
        return $sformatf("credit return of %0d words and %0d descriptors for destination %0d is out of range",
                         words, descs, dest);
      end
      if (word_credits[dest] > RING_WORDS || desc_credits[dest] > DESC_ENTRIES) begin
        return $sformatf("destination %0d got back more credits than were taken (%0d words, %0d descriptors held)",
                         dest, word_credits[dest], desc_credits[dest]);
      end
      return "";
    endfunction

    function bit credits_full(int dest);
      return (word_credits[dest] == RING_WORDS) && (desc_credits[dest] == DESC_ENTRIES);
    endfunction

    function void append(bds_packet packet);
      queue[packet.dest].push_back(packet);
      packets_appended[packet.dest]++;
    endfunction

    function int pending_bytes(int dest);
      int total;
      total = -carry[dest];
      for (int i = 0; i < queue[dest].size(); i++) begin
        total += queue[dest][i].length;
      end
      return total;
    endfunction

    // time the oldest unsent byte of a destination was accepted
    function realtime oldest_ns(int dest);
      if (queue[dest].size() == 0) begin
        return NEVER_NS;
      end
      return queue[dest][0].last_ns;
    endfunction

    // byte k of the stream counted from packet index, offset
    function bit stream_byte(int dest, int index, int offset, int k, output logic [7:0] value);
      int position;
      position = offset + k;
      while (index < queue[dest].size() && position >= queue[dest][index].length) begin
        position -= queue[dest][index].length;
        index++;
      end
      if (index >= queue[dest].size()) begin
        value = 8'h00;
        return 0;
      end
      value = queue[dest][index].data[position];
      return 1;
    endfunction

    // framing of the words of one burst; empty string when well formed
    function string parse(int port, logic [63:0] words[$], output bds_burst burst);
      logic [63:0] header;
      logic [63:0] trailer;
      logic [31:0] crc;
      int n;

      burst = new();
      burst.port = port;
      n = words.size();
      burst.words = n;
      if (n < 2) begin
        return $sformatf("burst of %0d word", n);
      end
      header = words[0];
      trailer = words[n - 1];
      burst.source = header[55:54];
      burst.dest = header[53:50];
      burst.seq_number = header[49:34];
      burst.carry_in = header[33:23];
      burst.to_come = header[22:12];
      burst.count = trailer[47:32];
      burst.crc = trailer[31:0];
      foreach (words[i]) begin
        if ($isunknown(words[i])) begin
          return $sformatf("unknown bits in word %0d", i);
        end
      end
      if (header[63:56] != HEADER_SYNC) begin
        return $sformatf("header sync 0x%02h", header[63:56]);
      end
      if (trailer[63:56] != TRAILER_SYNC) begin
        return $sformatf("marker fell after %0d words without a trailer (last word 0x%016h)", n, trailer);
      end
      if (header[11:0] != 0 || trailer[55:48] != 0) begin
        return $sformatf("reserved bits set: header 0x%016h, trailer 0x%016h", header, trailer);
      end
      if (n != 2 + words_of(burst.count)) begin
        return $sformatf("%0d words for a payload of %0d bytes", n, burst.count);
      end
      for (int k = 0; k < burst.count; k++) begin
        burst.payload.push_back(words[1 + k / 8][8 * (k % 8) +: 8]);
      end
      for (int k = burst.count; k < 8 * (n - 2); k++) begin
        if (words[1 + k / 8][8 * (k % 8) +: 8] !== 8'h00) begin
          return $sformatf("padding byte %0d is 0x%02h", k, words[1 + k / 8][8 * (k % 8) +: 8]);
        end
      end
      crc = 32'hFFFF_FFFF;
      foreach (burst.payload[k]) begin
        crc = crc32_step(crc, burst.payload[k]);
      end
      crc = ~crc;
      if (crc != burst.crc) begin
        return $sformatf("trailer crc 0x%08h, payload gives 0x%08h", burst.crc, crc);
      end
      return "";
    endfunction

    // find where a burst continues a destination's stream after lost bursts
    function bit resync(bds_burst burst);
      int d;
      int limit;
      logic [7:0] value;
      bit match;

      d = burst.dest;
      limit = (burst.count < 16) ? burst.count : 16;
      for (int i = 0; i < queue[d].size(); i++) begin
        if (burst.carry_in >= queue[d][i].length) continue;
        if (i == 0 && burst.carry_in < carry[d]) continue;
        if (burst.carry_in != 0 && queue[d][i].length != burst.carry_in + burst.to_come) continue;
        match = 1;
        for (int k = 0; k < limit; k++) begin
          if (!stream_byte(d, i, burst.carry_in, k, value) || value !== burst.payload[k]) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          bytes_lost[d] += burst.carry_in - ((i == 0) ? carry[d] : 0);
          for (int j = 0; j < i; j++) begin
            bytes_lost[d] += queue[d][0].length - ((j == 0) ? carry[d] : 0);
            void'(queue[d].pop_front());
          end
          carry[d] = burst.carry_in;
          seq_number[d] = burst.seq_number;
          lossy[d] = 0;
          return 1;
        end
      end
      return 0;
    endfunction

    // check a well formed burst against the destination's stream and consume its bytes
    function string check_burst(bds_burst burst);
      int d;
      int index;
      int offset;
      int expect_to_come;
      logic [7:0] value;

      d = burst.dest;
      last_resynced = 0;
      last_newest_ns = 0.0;
      if (burst.count == 0) begin
        return $sformatf("empty burst for destination %0d", d);
      end
      if (lossy[d]) begin
        if (!resync(burst)) begin
          return $sformatf("burst for destination %0d (seq_number %0d, carry-in %0d) matches no accepted bytes",
                           d, burst.seq_number, burst.carry_in);
        end
        last_resynced = 1;
      end
      if (burst.seq_number != (seq_number[d] & 16'hFFFF)) begin
        return $sformatf("destination %0d: seq_number %0d, expected %0d", d, burst.seq_number, seq_number[d] & 16'hFFFF);
      end
      if (burst.carry_in != carry[d]) begin
        return $sformatf("destination %0d: carry-in %0d, expected %0d", d, burst.carry_in, carry[d]);
      end
      if (queue[d].size() == 0) begin
        return $sformatf("destination %0d: burst of %0d bytes with nothing accepted", d, burst.count);
      end
      expect_to_come = 0;
      if (carry[d] != 0) begin
        expect_to_come = queue[d][0].length - carry[d];
      end
      if (burst.to_come != expect_to_come) begin
        return $sformatf("destination %0d: bytes to come %0d, expected %0d", d, burst.to_come, expect_to_come);
      end

      // payload against the stream
      index = 0;
      offset = carry[d];
      for (int k = 0; k < burst.count; k++) begin
        if (index >= queue[d].size()) begin
          return $sformatf("destination %0d: payload byte %0d of %0d lies beyond the accepted packets",
                           d, k, burst.count);
        end
        value = queue[d][index].data[offset];
        if (value !== burst.payload[k]) begin
          return $sformatf("destination %0d: payload byte %0d is 0x%02h, expected 0x%02h (packet %0d byte %0d)",
                           d, k, burst.payload[k], value, queue[d][index].number, offset);
        end
        if (queue[d][index].last_ns > last_newest_ns) begin
          last_newest_ns = queue[d][index].last_ns;
        end
        offset++;
        if (offset == queue[d][index].length) begin
          index++;
          offset = 0;
        end
      end

      // consume
      last_words_freed = 0;
      last_descs_freed = index;
      for (int j = 0; j < index; j++) begin
        last_words_freed += words_of(queue[d][0].length);
        void'(queue[d].pop_front());
        packets_sent[d]++;
      end
      carry[d] = offset;
      seq_number[d] = (seq_number[d] + 1) & 16'hFFFF;
      bytes_sent[d] += burst.count;
      bursts_checked++;
      last_at_boundary = (offset == 0);
      last_next_ns = NEVER_NS;
      if (queue[d].size() > 0) begin
        last_next_ns = queue[d][0].last_ns;
      end
      return "";
    endfunction

    // bytes that a lost burst may have taken are given up once every credit is back
    function int give_up_lost(int dest);
      int total;
      total = pending_bytes(dest);
      bytes_lost[dest] += total;
      queue[dest].delete();
      carry[dest] = 0;
      return total;
    endfunction

  endclass

  // one slot as the testbench issued it
  class bds_slot;
    int number;
    realtime start_ns;
    realtime issue_ns;
    realtime next_ns;
    int run;
    int index;
    logic [27:0] entry;
    int slot_words;
    int budget[PORTS];
    int budget_other[PORTS];
    bit enable[PORTS];
    bit loser[PORTS];
    int dest[PORTS];
    bit port_enable[PORTS];
    bit burst_seen[PORTS];
    int burst_bytes[PORTS];
    bit conflict;
    bit closed;

    function new(int number, realtime start_ns);
      this.number = number;
      this.start_ns = start_ns;
      next_ns = NEVER_NS;
      run = 0;
      index = 0;
      entry = '0;
      conflict = 0;
      closed = 0;
      for (int p = 0; p < PORTS; p++) begin
        budget[p] = 0;
        budget_other[p] = 0;
        enable[p] = 0;
        loser[p] = 0;
        dest[p] = 0;
        port_enable[p] = 1;
        burst_seen[p] = 0;
        burst_bytes[p] = 0;
      end
    endfunction

    // commands of a schedule entry after conflict resolution
    function void decode(logic [27:0] entry, int guard, int guard_other, logic [3:0] port_enable_mask);
      this.entry = entry;
      slot_words = entry[27:20];
      conflict = 0;
      for (int p = 0; p < PORTS; p++) begin
        dest[p] = entry[5 * p +: 4];
        enable[p] = entry[5 * p + 4];
        loser[p] = 0;
        port_enable[p] = port_enable_mask[p];
        budget[p] = slot_words - guard;
        budget_other[p] = slot_words - guard_other;
      end
      for (int p = 1; p < PORTS; p++) begin
        for (int q = 0; q < p; q++) begin
          if (entry[5 * p + 4] && entry[5 * q + 4] && dest[p] == dest[q]) begin
            loser[p] = 1;
          end
        end
        if (loser[p]) begin
          enable[p] = 0;
          conflict = 1;
        end
      end
    endfunction

    function int capacity_low(int p);
      int low;
      low = (budget[p] < budget_other[p]) ? budget[p] : budget_other[p];
      return (low - 2) * 8;
    endfunction

    function int capacity_high(int p);
      int high;
      high = (budget[p] > budget_other[p]) ? budget[p] : budget_other[p];
      return (high - 2) * 8;
    endfunction

    function bit budget_sure(int p);
      return (budget[p] >= MIN_BUDGET_WORDS) == (budget_other[p] >= MIN_BUDGET_WORDS);
    endfunction
  endclass

endpackage
