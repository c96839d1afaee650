// Response packer reference model

package accordion_model;

  localparam int VAULTS = 8;
  localparam int SLOTS = 56;
  localparam int TAGS = 512;
  localparam int COUNTER_MAX = 16'hffff;

  // ECC outcome of one half or one beat
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  // One response as the link must carry it
  typedef struct packed {
    logic [2:0] vault;
    logic [8:0] tag;
    logic [3:0] length;
    logic corrected;
    logic uncorrectable;
    logic protocol;
    logic backlog;
    logic [7:0][127:0] data;
    logic [63:0] done_cycle;
  } response_t;

  // One beat as a vault presents it
  typedef struct packed {
    logic [8:0] tag;
    logic [2:0] index;
    logic last;
    logic [127:0] data;
    logic [15:0] check;
  } beat_t;

  // Small random source, identical in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Return a value in 0 .. limit-1
    function int below(int limit);
      logic [63:0] value;
      value = next();
      if (limit <= 1) return 0;
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      logic [127:0] value;
      value[63:0] = next();
      value[127:64] = next();
      return value;
    endfunction
  endclass

  // Hamming position of data bit i: the (i+1)-th integer from 3 that is not a power of two
  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int p = 3; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) return p;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [6:0][63:0] make_check_masks();
    logic [6:0][63:0] masks;
    int position;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      position = data_position(i);
      for (int k = 0; k < 7; k++) begin
        masks[k][i] = position[k];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = make_check_masks();

  function automatic logic [7:0] secded_encode(logic [63:0] data);
    logic [7:0] check;
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & CHECK_MASKS[k]);
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic logic [15:0] beat_check(logic [127:0] data);
    return {secded_encode(data[127:64]), secded_encode(data[63:0])};
  endfunction

  // Decode one half; fixed gets the data after correction
  function automatic int secded_decode(input logic [63:0] data, input logic [7:0] check,
                                       output logic [63:0] fixed);
    logic [7:0] expected;
    logic [6:0] syndrome;
    logic parity;
    int s;
    int index;
    expected = secded_encode(data);
    syndrome = check[6:0] ^ expected[6:0];
    parity = ^{data, check};
    fixed = data;
    s = int'(syndrome);
    if (!parity) begin
      return (s == 0) ? ECC_CLEAN : ECC_UNCORRECTABLE;
    end
    if (s == 0) return ECC_CORRECTED;
    if ((s & (s - 1)) == 0) return ECC_CORRECTED;
    if (s > 71) return ECC_UNCORRECTABLE;

    // Find the data bit at position s
    index = s - ($clog2(s + 1) - 1) - 2;
    fixed[index] = ~fixed[index];
    return ECC_CORRECTED;
  endfunction

  // Decode one beat; a half that is uncorrectable passes unchanged, the other is still corrected
  function automatic int beat_decode(input logic [127:0] data, input logic [15:0] check,
                                     output logic [127:0] fixed);
    int low;
    int high;
    logic [63:0] low_fixed;
    logic [63:0] high_fixed;
    low = secded_decode(data[63:0], check[7:0], low_fixed);
    high = secded_decode(data[127:64], check[15:8], high_fixed);
    fixed = {high_fixed, low_fixed};
    if (low == ECC_UNCORRECTABLE || high == ECC_UNCORRECTABLE) return ECC_UNCORRECTABLE;
    if (low == ECC_CORRECTED || high == ECC_CORRECTED) return ECC_CORRECTED;
    return ECC_CLEAN;
  endfunction

  // CRC-32 of zlib, reflected, one byte at a time
  function automatic logic [255:0][31:0] make_crc_table();
    logic [255:0][31:0] table_value;
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
      end
      table_value[n] = value;
    end
    return table_value;
  endfunction

  localparam logic [255:0][31:0] CRC_TABLE = make_crc_table();

  function automatic logic [31:0] crc_bytes(logic [31:0] state, logic [127:0] value, int count);
    logic [7:0] index;
    for (int n = 0; n < count; n++) begin
      index = state[7:0] ^ value[8*n +: 8];
      state = (state >> 8) ^ CRC_TABLE[index];
    end
    return state;
  endfunction

  // CRC of a packet over the header, the data and the low half of the tail
  function automatic logic [31:0] packet_crc(logic [63:0] header, logic [7:0][127:0] data,
                                             int length, logic [31:0] tail_low);
    logic [31:0] state;
    state = 32'hffffffff;
    state = crc_bytes(state, {64'h0, header}, 8);
    for (int b = 0; b < length; b++) begin
      state = crc_bytes(state, data[b], 16);
    end
    state = crc_bytes(state, {96'h0, tail_low}, 4);
    return ~state;
  endfunction

  function automatic logic [63:0] make_header(response_t response);
    logic [63:0] header;
    header = '0;
    header[8:0] = response.tag;
    header[11:9] = response.vault;
    header[15:12] = response.length;
    header[16] = response.corrected;
    header[17] = response.uncorrectable;
    header[18] = response.protocol;
    return header;
  endfunction

  function automatic logic [31:0] make_tail_low(logic [15:0] sequence_number, logic [4:0] tokens);
    return {11'h0, tokens, sequence_number};
  endfunction

  // Build the N+1 FLITs of a packet with the half-FLIT shift
  function automatic logic [8:0][127:0] build_packet(response_t response, logic [15:0] sequence_number,
                                                     logic [4:0] tokens);
    logic [8:0][127:0] flits;
    logic [63:0] header;
    logic [31:0] tail_low;
    logic [31:0] crc;
    int length;
    flits = '0;
    length = int'(response.length);
    header = make_header(response);
    tail_low = make_tail_low(sequence_number, tokens);
    crc = packet_crc(header, response.data, length, tail_low);
    flits[0] = {response.data[0][63:0], header};
    for (int k = 1; k < length; k++) begin
      flits[k] = {response.data[k][63:0], response.data[k - 1][127:64]};
    end
    flits[length] = {crc, tail_low, response.data[length - 1][127:64]};
    return flits;
  endfunction

  // Expected responses and error counts of one vault
  class vault_model;
    int vault;
    bit open_valid [TAGS];
    int open_next [TAGS];
    longint open_age [TAGS];
    response_t open_response [TAGS];
    int open_count;
    longint age_counter;
    int corrected_count;
    int uncorrectable_count;
    int protocol_count;
    response_t pending [$];
    int accepted_beats;
    int dropped_beats;
    int closed_responses;

    function new(int id);
      vault = id;
      reset();
    endfunction

    // Forget everything, as a reset of clk's logic does
    function void reset();
      for (int t = 0; t < TAGS; t++) begin
        open_valid[t] = 0;
        open_next[t] = 0;
        open_age[t] = 0;
        open_response[t] = '0;
      end
      open_count = 0;
      age_counter = 0;
      pending.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      corrected_count = 0;
      uncorrectable_count = 0;
      protocol_count = 0;
    endfunction

    function void count_protocol();
      if (protocol_count < COUNTER_MAX) protocol_count++;
    endfunction

    function void close(int tag, bit protocol, longint cycle);
      response_t response;
      response = open_response[tag];
      response.length = 4'(open_next[tag]);
      response.protocol = response.protocol | protocol;
      response.done_cycle = 64'(cycle);
      pending.push_back(response);
      open_valid[tag] = 0;
      open_count--;
      closed_responses++;
    endfunction

    function void store(int tag, logic [127:0] data, logic [15:0] check);
      logic [127:0] fixed;
      int status;
      status = beat_decode(data, check, fixed);
      if (status == ECC_UNCORRECTABLE) begin
        open_response[tag].uncorrectable = 1;
        if (uncorrectable_count < COUNTER_MAX) uncorrectable_count++;
      end else if (status == ECC_CORRECTED) begin
        open_response[tag].corrected = 1;
        if (corrected_count < COUNTER_MAX) corrected_count++;
      end
      open_response[tag].data[open_next[tag]] = fixed;
      open_next[tag]++;
      accepted_beats++;
    endfunction

    // The oldest open response sits at the allocation pointer when every slot is open
    function int oldest_open();
      int found;
      found = -1;
      for (int t = 0; t < TAGS; t++) begin
        if (open_valid[t] && (found < 0 || open_age[t] < open_age[found])) found = t;
      end
      return found;
    endfunction

    // Apply one transferred beat
    function void accept(beat_t beat, longint cycle);
      int tag;
      int victim;
      tag = int'(beat.tag);
      if (beat.index == 0) begin
        if (open_valid[tag]) begin
          close(tag, 1, cycle);
          count_protocol();
        end
        if (open_count >= SLOTS) begin
          victim = oldest_open();
          close(victim, 1, cycle);
          count_protocol();
        end
        open_valid[tag] = 1;
        open_next[tag] = 0;
        open_age[tag] = age_counter;
        age_counter++;
        open_response[tag] = '0;
        open_response[tag].vault = 3'(vault);
        open_response[tag].tag = beat.tag;
        open_count++;
        store(tag, beat.data, beat.check);
        if (beat.last) close(tag, 0, cycle);
        return;
      end
      if (!open_valid[tag]) begin
        count_protocol();
        dropped_beats++;
        return;
      end
      if (int'(beat.index) != open_next[tag]) begin
        close(tag, 1, cycle);
        count_protocol();
        dropped_beats++;
        return;
      end
      store(tag, beat.data, beat.check);
      if (beat.last) begin
        close(tag, 0, cycle);
      end else if (beat.index == 7) begin
        close(tag, 1, cycle);
        count_protocol();
      end
    endfunction

    // Take the pending response that equals a received one: 1 the oldest of its tag, 2 a younger one of its tag
    // (out of closure order), 0 none equal, -1 no response of that tag
    function int take(response_t received, output response_t expected);
      int first;
      first = -1;
      expected = '0;
      for (int n = 0; n < pending.size(); n++) begin
        if (pending[n].tag == received.tag) begin
          if (first < 0) first = n;
          if (pending[n].length == received.length && pending[n].corrected == received.corrected &&
              pending[n].uncorrectable == received.uncorrectable && pending[n].protocol == received.protocol &&
              same_data(pending[n], received)) begin
            expected = pending[n];
            pending.delete(n);
            return (n == first) ? 1 : 2;
          end
        end
      end
      if (first < 0) return -1;
      expected = pending[first];
      pending.delete(first);
      return 0;
    endfunction

    // The oldest pending response of a tag, as the next packet of that tag must carry it
    function int oldest_of_tag(logic [8:0] tag);
      for (int n = 0; n < pending.size(); n++) begin
        if (pending[n].tag == tag) return n;
      end
      return -1;
    endfunction

    function bit same_data(response_t a, response_t b);
      for (int k = 0; k < int'(a.length); k++) begin
        if (a.data[k] !== b.data[k]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Return-token pool
  localparam int POOL_MAX = 16'hffff;
  localparam int TAIL_TOKENS = 31;
  localparam int WRITE_DONE = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_ABANDONED = 2;

  // The cycle in which a TOKENS write lands is not seen at the ports. While one is in flight the model therefore
  // keeps every pool value that agrees with the tails seen so far, each marked with whether the write is in it.
  // Near the limit the landing cycle decides how much saturation cuts off, so these values can stay apart until
  // a read or the tail that empties the pool settles them.
  class token_model;
    int pool [$];
    bit landed [$];
    int frame_tokens [$];
    int next_pool [$];
    bit next_landed [$];
    bit next_seen [int];
    int adding;
    bit writing;

    function new();
      adding = 0;
      writing = 0;
      reset();
    endfunction

    // Empty the pool, as a reset of clk's logic does; a write in flight can still land after it
    function void reset();
      pool = '{0};
      landed = '{0};
      frame_tokens.delete();
    endfunction

    function int saturate(int value);
      return (value > POOL_MAX) ? POOL_MAX : value;
    endfunction

    function void keep(int value, bit has_write);
      if (next_seen.exists(2 * value + int'(has_write))) return;
      next_seen[2 * value + int'(has_write)] = 1;
      next_pool.push_back(value);
      next_landed.push_back(has_write);
    endfunction

    function void commit();
      pool = next_pool;
      landed = next_landed;
      next_pool.delete();
      next_landed.delete();
      next_seen.delete();
    endfunction

    // Take the frame's tails in lane order from one pool value; -1 when they do not fit it
    function int take_from(int value);
      foreach (frame_tokens[k]) begin
        if (frame_tokens[k] != ((value < TAIL_TOKENS) ? value : TAIL_TOKENS)) return -1;
        value -= frame_tokens[k];
      end
      return value;
    endfunction

    function void tail(int tokens);
      frame_tokens.push_back(tokens);
    endfunction

    // Apply the tails of one frame, with the write landed before the frame or not yet; a write that lands in the
    // frame's own cycle is added after its tails, as if it landed later
    function bit end_frame();
      int after;
      int total;
      bit short_tail;
      bit fits;
      if (frame_tokens.size() == 0) return 1;
      foreach (pool[n]) begin
        after = take_from(pool[n]);
        if (after >= 0) keep(after, landed[n]);
        if (writing && !landed[n]) begin
          after = take_from(saturate(pool[n] + adding));
          if (after >= 0) keep(after, 1);
        end
      end
      fits = next_pool.size() > 0;

      // Go on after a mismatch from what the frame shows: a tail of fewer than 31 tokens empties the pool,
      // otherwise the values held lose what the frame carried
      if (!fits) begin
        total = 0;
        short_tail = 0;
        foreach (frame_tokens[k]) begin
          total += frame_tokens[k];
          if (frame_tokens[k] < TAIL_TOKENS) short_tail = 1;
        end
        if (short_tail) begin
          keep(0, 0);
          if (writing) keep(0, 1);
        end else begin
          foreach (pool[n]) keep((pool[n] > total) ? pool[n] - total : 0, landed[n]);
        end
      end
      commit();
      frame_tokens.delete();
      return fits;
    endfunction

    function void begin_write(int amount);
      writing = 1;
      adding = amount;
    endfunction

    // Close a write: done adds it where it has not landed yet, refused drops it, abandoned allows both; returns 0
    // when a refused write had already reached the pool
    function bit end_write(int outcome);
      bit fits;
      foreach (pool[n]) begin
        if (landed[n]) begin
          if (outcome != WRITE_REFUSED) keep(pool[n], 0);
        end else begin
          if (outcome != WRITE_DONE) keep(pool[n], 0);
          if (outcome != WRITE_REFUSED) keep(saturate(pool[n] + adding), 0);
        end
      end
      fits = next_pool.size() > 0;
      if (!fits) begin
        foreach (pool[n]) keep(pool[n], 0);
      end
      commit();
      writing = 0;
      adding = 0;
      return fits;
    endfunction

    // Settle on a value read while no tail leaves; returns 0 when the value is not one the model holds
    function bit settle(int value);
      bit found;
      found = 0;
      foreach (pool[n]) begin
        if (pool[n] == value) found = 1;
      end
      pool = '{value};
      landed = '{0};
      return found;
    endfunction

    function bit holds_only(int value);
      return pool.size() == 1 && pool[0] == value;
    endfunction

    function string describe();
      int low;
      int high;
      if (pool.size() == 1) return $sformatf("%h", 16'(pool[0]));
      low = pool[0];
      high = pool[0];
      foreach (pool[n]) begin
        if (pool[n] < low) low = pool[n];
        if (pool[n] > high) high = pool[n];
      end
      return $sformatf("one of %0d values from %h to %h", pool.size(), 16'(low), 16'(high));
    endfunction

    function string frame_text();
      string text;
      text = "";
      foreach (frame_tokens[k]) text = (k == 0) ? $sformatf("%0d", frame_tokens[k]) :
                                                   $sformatf("%s and %0d", text, frame_tokens[k]);
      return text;
    endfunction
  endclass

endpackage
