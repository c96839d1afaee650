// Drain: read planning and packet announcement
module drain #(
  parameter integer SLOTS = 48
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [2:0]          vault_id,

  // Completed slot from ingest
  input  wire                complete_valid,
  input  wire [5:0]          complete_slot,
  input  wire [3:0]          complete_beats,

  // Completion queue
  input  wire [5:0]          queue_occupancy,
  input  wire [5:0]          queue_first_slot,
  input  wire [3:0]          queue_first_beats,
  input  wire [5:0]          queue_second_slot,
  input  wire [3:0]          queue_second_beats,
  output wire                queue_enqueue,
  output wire [1:0]          queue_dequeue,

  // Slot table
  input  wire [SLOTS*9-1:0]  tags,
  input  wire [SLOTS*3-1:0]  flags,
  input  wire [SLOTS*32-1:0] crcs,
  output wire [SLOTS-1:0]    release_onehot,

  // FLITs leaving the prefetch buffer this cycle
  input  wire [2:0]          pop_count,

  // Bank reads
  output reg  [3:0]          read_enable,
  output reg  [31:0]         read_rows,

  // Read description for FLIT assembly
  output reg                 lead_valid,
  output reg                 lead_first,
  output reg                 lead_end,
  output reg  [2:0]          lead_count,
  output reg  [1:0]          lead_bank,
  output reg  [18:0]         lead_header,
  output reg  [31:0]         lead_crc,
  output reg                 follow_valid,
  output reg                 follow_end,
  output reg  [2:0]          follow_count,
  output reg  [1:0]          follow_bank,
  output reg  [18:0]         follow_header,
  output reg  [31:0]         follow_crc,

  // Announcement
  output wire [1:0]          pkt_start,
  output wire [3:0]          pkt_length0,
  output wire [3:0]          pkt_length1
);

  localparam [5:0] BUFFER_FLITS = 6'd24;

  // Oldest packet (lead) and the one behind it (follow)
  reg        head_valid;
  reg  [5:0] head_slot;
  reg  [3:0] head_beats;
  reg  [3:0] head_next;
  reg        head_started;
  reg        back_valid;
  reg  [5:0] back_slot;
  reg  [3:0] back_beats;

  // FLITs announced and not yet sent
  reg  [4:0] reserved;

  wire [5:0] room = BUFFER_FLITS - {1'b0, reserved} + {3'd0, pop_count};

  // Lead: the next four beats of the oldest packet, copy A
  wire [3:0] head_remaining = head_beats - head_next;
  wire [4:0] head_need = {1'b0, head_beats} + 5'd1;
  wire head_start = head_valid & ~head_started;
  wire head_go = head_valid & (head_started | ({1'b0, head_need} <= room));
  wire head_end = head_remaining <= 4'd4;
  wire [2:0] head_count = head_end ? head_remaining[2:0] : 3'd4;
  wire [1:0] head_bank = head_slot[1:0] + head_next[1:0];

  // Follow: first beats of the next packet in the banks the lead leaves, from whichever copy
  // starts on the right bank parity
  wire [1:0] after_head = head_slot[1:0] + head_beats[1:0];
  wire parity_offset = back_slot[0] ^ after_head[0];
  wire [2:0] free_banks = 3'd4 - head_count;
  wire back_space = free_banks > {2'd0, parity_offset};
  wire [2:0] back_fit = free_banks - {2'd0, parity_offset};
  wire [2:0] back_count = (back_beats <= {1'b0, back_fit}) ? back_beats[2:0] : back_fit;
  wire [4:0] back_need = {1'b0, back_beats} + 5'd1;
  wire [5:0] total_need = (head_start ? {1'b0, head_need} : 6'd0) + {1'b0, back_need};
  wire back_go = head_go & head_end & back_valid & back_space & (total_need <= room);
  wire [1:0] back_bank = after_head + {1'b0, parity_offset};
  wire back_copy = back_slot[1:0] != back_bank;
  wire back_end = {1'b0, back_count} == back_beats;

  // Bank addresses
  reg [3:0] plan_enable;
  reg [31:0] plan_rows;
  integer bank;
  reg [1:0] head_offset;
  reg [1:0] back_offset;
  reg head_row;
  reg head_reads;
  reg back_reads;

  always @(*) begin
    plan_enable = 4'd0;
    plan_rows = 32'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      head_offset = bank[1:0] - head_bank;
      back_offset = bank[1:0] - back_bank;
      head_row = ({1'b0, head_next} + {3'd0, head_offset}) >= 5'd4;
      head_reads = head_go & ({1'b0, head_offset} < head_count);
      back_reads = back_go & ({1'b0, back_offset} < back_count);
      plan_enable[bank] = head_reads | back_reads;
      if (head_reads)
        plan_rows[8*bank +: 8] = {1'b0, head_slot, head_row};
      else
        plan_rows[8*bank +: 8] = {back_copy, back_slot, 1'b0};
    end
  end

  // Header fields and CRC of both packets
  reg [8:0] head_tag;
  reg [2:0] head_flags;
  reg [31:0] head_crc;
  reg [8:0] back_tag;
  reg [2:0] back_flags;
  reg [31:0] back_crc;
  integer slot;

  always @(*) begin
    head_tag = 9'd0;
    head_flags = 3'd0;
    head_crc = 32'd0;
    back_tag = 9'd0;
    back_flags = 3'd0;
    back_crc = 32'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      head_tag = head_tag | ({9{head_slot == slot[5:0]}} & tags[9*slot +: 9]);
      head_flags = head_flags | ({3{head_slot == slot[5:0]}} & flags[3*slot +: 3]);
      head_crc = head_crc | ({32{head_slot == slot[5:0]}} & crcs[32*slot +: 32]);
      back_tag = back_tag | ({9{back_slot == slot[5:0]}} & tags[9*slot +: 9]);
      back_flags = back_flags | ({3{back_slot == slot[5:0]}} & flags[3*slot +: 3]);
      back_crc = back_crc | ({32{back_slot == slot[5:0]}} & crcs[32*slot +: 32]);
    end
  end

  // Release each slot with its packet's last read
  wire head_done = head_go & head_end;
  wire back_done = back_go & back_end;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_release
      localparam [5:0] POSITION = s;
      assign release_onehot[s] = (head_done & (head_slot == POSITION)) | (back_done & (back_slot == POSITION));
    end
  endgenerate

  // Shift the two packets and refill from the queue, or from ingest when the queue is empty
  reg        shift_valid_0;
  reg  [5:0] shift_slot_0;
  reg  [3:0] shift_beats_0;
  reg  [3:0] shift_next_0;
  reg        shift_started_0;
  reg        shift_valid_1;
  reg  [5:0] shift_slot_1;
  reg  [3:0] shift_beats_1;

  always @(*) begin
    if (!head_done) begin
      shift_valid_0 = head_valid;
      shift_slot_0 = head_slot;
      shift_beats_0 = head_beats;
      shift_next_0 = head_go ? head_next + 4'd4 : head_next;
      shift_started_0 = head_started | head_go;
      shift_valid_1 = back_valid;
      shift_slot_1 = back_slot;
      shift_beats_1 = back_beats;
    end else if (!back_done) begin
      shift_valid_0 = back_valid;
      shift_slot_0 = back_slot;
      shift_beats_0 = back_beats;
      shift_next_0 = back_go ? {1'b0, back_count} : 4'd0;
      shift_started_0 = back_go;
      shift_valid_1 = 1'b0;
      shift_slot_1 = back_slot;
      shift_beats_1 = back_beats;
    end else begin
      shift_valid_0 = 1'b0;
      shift_slot_0 = head_slot;
      shift_beats_0 = head_beats;
      shift_next_0 = 4'd0;
      shift_started_0 = 1'b0;
      shift_valid_1 = 1'b0;
      shift_slot_1 = back_slot;
      shift_beats_1 = back_beats;
    end
  end

  wire queue_has_one = queue_occupancy != 6'd0;
  wire queue_has_two = queue_occupancy > 6'd1;
  wire source_valid_0 = queue_has_one | complete_valid;
  wire [5:0] source_slot_0 = queue_has_one ? queue_first_slot : complete_slot;
  wire [3:0] source_beats_0 = queue_has_one ? queue_first_beats : complete_beats;
  wire source_valid_1 = queue_has_two | (queue_has_one & complete_valid);
  wire [5:0] source_slot_1 = queue_has_two ? queue_second_slot : complete_slot;
  wire [3:0] source_beats_1 = queue_has_two ? queue_second_beats : complete_beats;

  wire fill_both = ~shift_valid_0;
  wire fill_back = shift_valid_0 & ~shift_valid_1;
  wire complete_taken = complete_valid & ((fill_both & ~queue_has_two) | (fill_back & ~queue_has_one));

  assign queue_enqueue = complete_valid & ~complete_taken;
  assign queue_dequeue = fill_both ? {queue_has_two, queue_has_one & ~queue_has_two} : {1'b0, fill_back & queue_has_one};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= 6'd0;
      head_beats <= 4'd0;
      head_next <= 4'd0;
      head_started <= 1'b0;
      back_valid <= 1'b0;
      back_slot <= 6'd0;
      back_beats <= 4'd0;
    end else if (fill_both) begin
      head_valid <= source_valid_0;
      head_slot <= source_slot_0;
      head_beats <= source_beats_0;
      head_next <= 4'd0;
      head_started <= 1'b0;
      back_valid <= source_valid_1;
      back_slot <= source_slot_1;
      back_beats <= source_beats_1;
    end else begin
      head_valid <= shift_valid_0;
      head_slot <= shift_slot_0;
      head_beats <= shift_beats_0;
      head_next <= shift_next_0;
      head_started <= shift_started_0;
      if (fill_back) begin
        back_valid <= source_valid_0;
        back_slot <= source_slot_0;
        back_beats <= source_beats_0;
      end else begin
        back_valid <= shift_valid_1;
        back_slot <= shift_slot_1;
        back_beats <= shift_beats_1;
      end
    end
  end

  // Reserve buffer space at announcement, give it back as FLITs leave
  wire announce_head = head_go & head_start;
  wire [4:0] reserve_head = announce_head ? head_need : 5'd0;
  wire [4:0] reserve_back = back_go ? back_need : 5'd0;

  always @(posedge clk) begin
    if (!rst_n)
      reserved <= 5'd0;
    else
      reserved <= reserved - {2'd0, pop_count} + reserve_head + reserve_back;
  end

  // Announcement port registers hold the complement, so that the scan flop's inverted output
  // drives the pin with no inverter between
  reg [1:0] start_n;
  reg [3:0] length0_n;
  reg [3:0] length1_n;

  assign pkt_start = ~start_n;
  assign pkt_length0 = ~length0_n;
  assign pkt_length1 = ~length1_n;

  // Announcement and read registers
  always @(posedge clk) begin
    if (!rst_n) begin
      start_n <= 2'b11;
      length0_n <= 4'hF;
      length1_n <= 4'hF;
      read_enable <= 4'd0;
      read_rows <= 32'd0;
      lead_valid <= 1'b0;
      lead_first <= 1'b0;
      lead_end <= 1'b0;
      lead_count <= 3'd0;
      lead_bank <= 2'd0;
      follow_valid <= 1'b0;
      follow_end <= 1'b0;
      follow_count <= 3'd0;
      follow_bank <= 2'd0;
    end else begin
      start_n <= ~{announce_head & back_go, announce_head | back_go};
      length0_n <= ~(announce_head ? head_need[3:0] : back_need[3:0]);
      length1_n <= ~back_need[3:0];
      read_enable <= plan_enable;
      read_rows <= plan_rows;
      lead_valid <= head_go;
      lead_first <= ~head_started;
      lead_end <= head_end;
      lead_count <= head_count;
      lead_bank <= head_bank;
      follow_valid <= back_go;
      follow_end <= back_end;
      follow_count <= back_count;
      follow_bank <= back_bank;
    end
  end

  wire header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (head_go),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    lead_header <= {head_flags, head_beats, vault_id, head_tag};
    lead_crc <= head_crc;
    follow_header <= {back_flags, back_beats, vault_id, back_tag};
    follow_crc <= back_crc;
  end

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
      assert ({1'b0, reserved} + {1'b0, reserve_head} + {1'b0, reserve_back} <= {1'b0, BUFFER_FLITS[4:0]} + {3'd0, pop_count})
        else $error("drain: packet announced without space in the prefetch buffer");
      assert ({2'd0, pop_count} <= reserved)
        else $error("drain: FLITs sent that were never announced");
      assert (!(back_valid && !head_valid))
        else $error("drain: follow packet without a lead packet");
      assert (!(complete_valid && (head_valid & (complete_slot == head_slot) | back_valid & (complete_slot == back_slot))))
        else $error("drain: slot completed twice");
    end
  end
`endif

endmodule
