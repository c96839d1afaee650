// Ingest pipeline: decode, tag match, slot update
module ingest_pipeline #(
  parameter integer SLOTS = 48
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [2:0]          vault_id,

  // FIFO head
  input  wire                head_valid,
  input  wire [127:0]        head_data,
  input  wire [15:0]         head_check,
  input  wire [8:0]          head_tag,
  input  wire [2:0]          head_index,
  input  wire                head_last,
  output wire                head_pop,
  output wire                stalled,

  // Slot table contents
  input  wire [SLOTS-1:0]    open_slots,
  input  wire [SLOTS*9-1:0]  tags,
  input  wire [SLOTS*4-1:0]  counts,
  input  wire [SLOTS*3-1:0]  flags,
  input  wire [SLOTS*32-1:0] crcs,

  // Allocation
  input  wire                cand_valid,
  input  wire [5:0]          cand_index,
  input  wire [SLOTS-1:0]    cand_onehot,
  input  wire [SLOTS-1:0]    victim_onehot,
  output wire                alloc_consume,
  output wire [SLOTS-1:0]    pending_onehot,

  // Slot table write
  output wire                write_enable,
  output wire [SLOTS-1:0]    write_onehot,
  output wire                write_allocates,
  output wire                write_closes,
  output wire [8:0]          write_tag,
  output wire [3:0]          write_count,
  output wire [2:0]          write_flags,
  output wire [31:0]         write_crc,

  // Completed slot
  output wire                complete_valid,
  output wire [5:0]          complete_slot,
  output wire [3:0]          complete_beats,

  // Bank write
  output wire                bank_write_valid,
  output wire [1:0]          bank_write_bank,
  output wire [7:0]          bank_write_row,
  output wire [127:0]        bank_write_data,
  input  wire                bank_write_go,

  // Event pulses
  output wire                event_corrected,
  output wire                event_uncorrectable,
  output wire                event_protocol
);

  // Stage 3 (slot update) state, declared first for forwarding
  reg               update_valid;
  reg               update_has_data;
  reg               update_allocates;
  reg               update_closes;
  reg  [SLOTS-1:0]  update_onehot;
  reg  [5:0]        update_index;
  reg  [8:0]        update_tag;
  reg  [2:0]        update_beat;
  reg  [3:0]        update_count;
  reg  [2:0]        update_flags;
  reg  [127:0]      update_data;
  reg  [31:0]       update_term;

  wire update_keeps_open = update_valid & update_has_data & ~update_closes;
  wire update_retire = update_valid & (~update_has_data | bank_write_go);
  wire update_free = ~update_valid | update_retire;

  // Stage 2 (decode) state
  reg               decode_valid;
  reg  [SLOTS-1:0]  decode_hit;
  reg               decode_same;
  reg               decode_evict;
  reg  [127:0]      decode_data;
  reg  [6:0]        decode_syndrome_low;
  reg  [6:0]        decode_syndrome_high;
  reg               decode_parity_low;
  reg               decode_parity_high;
  reg  [8:0]        decode_tag;
  reg  [2:0]        decode_beat;
  reg               decode_last;

  // ------------------------------------------------------------------
  // Stage 1: syndrome and tag match on the FIFO head

  wire [6:0] syndrome_low;
  wire [6:0] syndrome_high;
  wire parity_low;
  wire parity_high;

  secded_syndrome u_syndrome_low (
    .data     (head_data[63:0]),
    .check    (head_check[7:0]),
    .syndrome (syndrome_low),
    .parity   (parity_low)
  );

  secded_syndrome u_syndrome_high (
    .data     (head_data[127:64]),
    .check    (head_check[15:8]),
    .syndrome (syndrome_high),
    .parity   (parity_high)
  );

  // Match the open slots, less the one stage 3 closes, plus the one it opens
  wire [SLOTS-1:0] table_hit;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_match
      assign table_hit[s] = open_slots[s] & (tags[9*s +: 9] == head_tag);
    end
  endgenerate

  wire update_opens_tag = update_valid & update_allocates & ~update_closes & (update_tag == head_tag);
  wire [SLOTS-1:0] update_close_mask = {SLOTS{update_valid & update_closes}} & update_onehot;
  wire [SLOTS-1:0] head_hit = (table_hit & ~update_close_mask) | ({SLOTS{update_opens_tag}} & update_onehot);

  // A beat of the same tag ahead of this one decides its slot: the one in stage 2 when it moves on, or
  // the one in stage 3 when its bank write waits past this beat's arrival in stage 2
  wire update_waits = update_valid & ~update_retire;
  wire head_same = (decode_valid & (decode_tag == head_tag)) | (update_waits & (update_tag == head_tag));

  // ------------------------------------------------------------------
  // Stage 2: resolve the slot, correct, classify

  wire [SLOTS-1:0] resolved_onehot = decode_same ? ({SLOTS{update_keeps_open}} & update_onehot) : decode_hit;
  wire hit = decode_same ? update_keeps_open : |decode_hit;

  // Read the matched slot's fields, or take them from stage 3 when it holds that slot
  reg [3:0] table_count;
  reg [1:0] table_flags;
  reg [5:0] table_index;
  integer slot;

  always @(*) begin
    table_count = 4'd0;
    table_flags = 2'd0;
    table_index = 6'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      table_count = table_count | ({4{decode_hit[slot]}} & counts[4*slot +: 4]);
      table_flags = table_flags | ({2{decode_hit[slot]}} & flags[3*slot +: 2]);
      table_index = table_index | ({6{decode_hit[slot]}} & slot[5:0]);
    end
  end

  wire [3:0] slot_count = decode_same ? update_count : table_count;
  wire [1:0] slot_flags = decode_same ? update_flags[1:0] : table_flags;
  wire [5:0] slot_index = decode_same ? update_index : table_index;

  // Correct both halves
  wire [63:0] corrected_low;
  wire [63:0] corrected_high;
  wire corrected_low_flag;
  wire corrected_high_flag;
  wire uncorrectable_low;
  wire uncorrectable_high;

  secded_decode u_decode_low (
    .data           (decode_data[63:0]),
    .syndrome       (decode_syndrome_low),
    .parity         (decode_parity_low),
    .corrected_data (corrected_low),
    .corrected      (corrected_low_flag),
    .uncorrectable  (uncorrectable_low)
  );

  secded_decode u_decode_high (
    .data           (decode_data[127:64]),
    .syndrome       (decode_syndrome_high),
    .parity         (decode_parity_high),
    .corrected_data (corrected_high),
    .corrected      (corrected_high_flag),
    .uncorrectable  (uncorrectable_high)
  );

  wire beat_uncorrectable = uncorrectable_low | uncorrectable_high;
  wire beat_corrected = ~beat_uncorrectable & (corrected_low_flag | corrected_high_flag);
  wire [127:0] corrected_data = {corrected_high, corrected_low};

  wire [31:0] term;

  crc32_beat_term u_term (
    .data (corrected_data),
    .term (term)
  );

  // Decide what the beat does
  wire first_beat = decode_beat == 3'd0;
  wire expected = {1'b0, decode_beat} == slot_count;
  wire every_slot_open = &open_slots;
  wire update_closing = update_valid & update_closes;
  wire normal = decode_valid & ~decode_evict;

  wire act_evict_close = decode_valid & decode_evict;
  wire act_reopen = normal & hit & first_beat;
  wire act_accept = normal & hit & ~first_beat & expected;
  wire act_mismatch = normal & hit & ~first_beat & ~expected;
  wire act_orphan = normal & ~hit & ~first_beat;
  wire act_allocate = normal & ~hit & first_beat & cand_valid;
  wire act_evict_start = normal & ~hit & first_beat & ~cand_valid & every_slot_open & ~update_closing;

  wire takes_data = act_accept | act_allocate;
  wire rule_d = act_accept & (decode_beat == 3'd7) & ~decode_last;
  wire closes_slot = act_mismatch | act_reopen | act_evict_close | (takes_data & (decode_last | (decode_beat == 3'd7)));

  wire decode_leaves = update_free & (act_accept | act_allocate | act_mismatch | act_orphan);
  wire update_load = update_free & (takes_data | act_mismatch | act_reopen | act_evict_close);
  wire decode_load = head_valid & (~decode_valid | decode_leaves);

  assign head_pop = decode_load;
  assign stalled = decode_valid & ~decode_leaves;
  assign alloc_consume = update_free & act_allocate;

  // Values for stage 3
  wire [SLOTS-1:0] next_onehot = act_allocate ? cand_onehot : resolved_onehot;
  wire [5:0] next_index = act_allocate ? cand_index : slot_index;
  wire [3:0] next_count = act_allocate ? 4'd1 : (takes_data ? slot_count + 4'd1 : slot_count);
  wire [1:0] prior_flags = act_allocate ? 2'd0 : slot_flags;
  wire [2:0] next_flags = takes_data ? {rule_d, prior_flags | {beat_uncorrectable, beat_corrected}} : {1'b1, prior_flags};

  // Stage 2 registers
  wire decode_clk;

  clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode_load),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always @(posedge decode_clk) begin
    decode_data <= head_data;
    decode_syndrome_low <= syndrome_low;
    decode_syndrome_high <= syndrome_high;
    decode_parity_low <= parity_low;
    decode_parity_high <= parity_high;
    decode_tag <= head_tag;
    decode_beat <= head_index;
    decode_last <= head_last;
  end

  // A beat that stays in stage 2 has no open slot of its tag, unless it is evicting one
  always @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_hit <= {SLOTS{1'b0}};
      decode_same <= 1'b0;
      decode_evict <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
      decode_hit <= head_same ? {SLOTS{1'b0}} : head_hit;
      decode_same <= head_same;
      decode_evict <= 1'b0;
    end else if (decode_leaves) begin
      decode_valid <= 1'b0;
      decode_hit <= {SLOTS{1'b0}};
      decode_same <= 1'b0;
      decode_evict <= 1'b0;
    end else if (decode_valid & update_free) begin
      decode_hit <= act_evict_start ? victim_onehot : {SLOTS{1'b0}};
      decode_same <= 1'b0;
      decode_evict <= act_evict_start;
    end
  end

  // Stage 3 registers
  wire update_clk;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_load),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always @(posedge update_clk) begin
    update_has_data <= takes_data;
    update_allocates <= act_allocate;
    update_closes <= closes_slot;
    update_onehot <= next_onehot;
    update_index <= next_index;
    update_tag <= decode_tag;
    update_beat <= decode_beat;
    update_count <= next_count;
    update_flags <= next_flags;
    update_data <= corrected_data;
    update_term <= term;
  end

  always @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= update_load | (update_valid & ~update_retire);
  end

  // Event pulses, whose port registers hold the complement so that no inverter follows them
  reg corrected_n;
  reg uncorrectable_n;
  reg protocol_n;

  assign event_corrected = ~corrected_n;
  assign event_uncorrectable = ~uncorrectable_n;
  assign event_protocol = ~protocol_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_n <= 1'b1;
      uncorrectable_n <= 1'b1;
      protocol_n <= 1'b1;
    end else begin
      corrected_n <= ~(update_free & takes_data & beat_corrected);
      uncorrectable_n <= ~(update_free & takes_data & beat_uncorrectable);
      protocol_n <= ~(update_free & (act_mismatch | act_reopen | act_evict_close | act_orphan | rule_d));
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: slot CRC update, fold at close, bank write

  reg [31:0] table_crc;
  reg [8:0] table_tag;
  integer entry;

  always @(*) begin
    table_crc = 32'd0;
    table_tag = 9'd0;
    for (entry = 0; entry < SLOTS; entry = entry + 1) begin
      table_crc = table_crc | ({32{update_onehot[entry]}} & crcs[32*entry +: 32]);
      table_tag = table_tag | ({9{update_onehot[entry]}} & tags[9*entry +: 9]);
    end
  end

  wire [31:0] advanced_crc;

  crc32_advance u_advance (
    .state    (table_crc),
    .advanced (advanced_crc)
  );

  wire [8:0] header_tag = update_allocates ? update_tag : table_tag;
  wire [31:0] fold;

  crc32_fold u_fold (
    .tag   (header_tag),
    .vault (vault_id),
    .beats (update_count),
    .flags (update_flags),
    .fold  (fold)
  );

  reg [31:0] base_crc;

  always @(*) begin
    if (!update_has_data)
      base_crc = table_crc;
    else if (update_allocates)
      base_crc = 32'd0;
    else
      base_crc = advanced_crc;
  end

  wire [31:0] data_crc = {32{update_has_data}} & update_term;
  wire [31:0] fold_crc = {32{update_closes}} & fold;

  assign write_enable = update_retire;
  assign write_onehot = update_onehot;
  assign write_allocates = update_allocates;
  assign write_closes = update_closes;
  assign write_tag = update_tag;
  assign write_count = update_count;
  assign write_flags = update_flags;
  assign write_crc = base_crc ^ data_crc ^ fold_crc;

  assign complete_valid = update_retire & update_closes;
  assign complete_slot = update_index;
  assign complete_beats = update_count;

  assign pending_onehot = {SLOTS{update_valid & update_allocates}} & update_onehot;

  // Copy A row 2s + b[2]; the banks add copy B
  assign bank_write_valid = update_valid & update_has_data;
  assign bank_write_bank = update_beat[1:0] + update_index[1:0];
  assign bank_write_row = {1'b0, update_index, update_beat[2]};
  assign bank_write_data = update_data;

  // Hazards
`ifndef SYNTHESIS
  // Check only once a reset has been held for four edges, because the state
  // before it is unknown and the reset pipelines start from that state too
  reg [1:0] reset_edges;
  reg       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      reset_seen <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($countones(resolved_onehot) <= 1)
        else $error("ingest_pipeline: tag matches more than one open slot");
    end
  end
`endif

endmodule
