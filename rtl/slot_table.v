// Slot table
module slot_table #(
  parameter integer SLOTS = 48
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // Ingest write
  input  wire                write_enable,
  input  wire [SLOTS-1:0]    write_onehot,
  input  wire                write_allocates,
  input  wire                write_closes,
  input  wire [8:0]          write_tag,
  input  wire [3:0]          write_count,
  input  wire [2:0]          write_flags,
  input  wire [31:0]         write_crc,

  // Drain release
  input  wire [SLOTS-1:0]    release_onehot,

  // Allocation
  input  wire                alloc_consume,
  input  wire [SLOTS-1:0]    pending_onehot,
  output reg                 cand_valid,
  output reg  [5:0]          cand_index,
  output reg  [SLOTS-1:0]    cand_onehot,
  output wire [SLOTS-1:0]    victim_onehot,

  // Contents
  output reg  [SLOTS-1:0]    open_slots,
  output wire [SLOTS*9-1:0]  tags,
  output wire [SLOTS*4-1:0]  counts,
  output wire [SLOTS*3-1:0]  flags,
  output wire [SLOTS*32-1:0] crcs
);

  localparam integer LAST_SLOT = SLOTS - 1;
  localparam [5:0] LAST = LAST_SLOT[5:0];

  // Slot state
  reg [SLOTS-1:0] closed_slots;
  wire [SLOTS-1:0] written = {SLOTS{write_enable}} & write_onehot;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_slots <= {SLOTS{1'b0}};
      closed_slots <= {SLOTS{1'b0}};
    end else begin
      if (write_closes)
        open_slots <= open_slots & ~written;
      else if (write_allocates)
        open_slots <= open_slots | written;
      if (write_closes)
        closed_slots <= (closed_slots & ~release_onehot) | written;
      else
        closed_slots <= closed_slots & ~release_onehot;
    end
  end

  // Slot fields, clocked only when written
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire field_clk;
      wire tag_clk;
      reg [8:0] tag;
      reg [3:0] count;
      reg [2:0] flag;
      reg [31:0] crc;

      clock_gate u_field_gate (
        .clk       (clk),
        .enable    (written[s]),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
      );

      clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (written[s] & write_allocates),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always @(posedge field_clk) begin
        count <= write_count;
        flag <= write_flags;
        crc <= write_crc;
      end

      always @(posedge tag_clk)
        tag <= write_tag;

      assign tags[9*s +: 9] = tag;
      assign counts[4*s +: 4] = count;
      assign flags[3*s +: 3] = flag;
      assign crcs[32*s +: 32] = crc;
    end
  endgenerate

  // Allocation pointer: the slot after the last one taken
  reg [5:0] pointer;

  wire [SLOTS-1:0] free_slots = ~open_slots & ~closed_slots & ~pending_onehot;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_victim
      localparam [5:0] POSITION = s;
      assign victim_onehot[s] = pointer == POSITION;
    end
  endgenerate

  // Search from the pointer, and from past the candidate in case it is taken this cycle
  wire [5:0] after_cand = (cand_index == LAST) ? 6'd0 : cand_index + 6'd1;

  wire keep_found;
  wire [SLOTS-1:0] keep_onehot;
  wire [5:0] keep_index;
  wire next_found;
  wire [SLOTS-1:0] next_onehot;
  wire [5:0] next_index;

  round_robin_pick #(.WIDTH(SLOTS)) u_keep_pick (
    .request (free_slots),
    .start   (pointer),
    .found   (keep_found),
    .onehot  (keep_onehot),
    .index   (keep_index)
  );

  round_robin_pick #(.WIDTH(SLOTS)) u_next_pick (
    .request (free_slots & ~cand_onehot),
    .start   (after_cand),
    .found   (next_found),
    .onehot  (next_onehot),
    .index   (next_index)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 6'd0;
      cand_valid <= 1'b0;
      cand_index <= 6'd0;
      cand_onehot <= {SLOTS{1'b0}};
    end else if (alloc_consume) begin
      pointer <= after_cand;
      cand_valid <= next_found;
      cand_index <= next_index;
      cand_onehot <= next_onehot;
    end else begin
      cand_valid <= keep_found;
      cand_index <= keep_index;
      cand_onehot <= keep_onehot;
    end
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
      assert (!(write_enable && write_allocates && |(written & (open_slots | closed_slots))))
        else $error("slot_table: allocation of a slot that is not free");
      assert (!(write_enable && !write_allocates && |(written & ~open_slots)))
        else $error("slot_table: write to a slot that is not open");
      assert (!(|(release_onehot & ~closed_slots)))
        else $error("slot_table: release of a slot that is not complete");
      assert (!(alloc_consume && !cand_valid))
        else $error("slot_table: allocation without a free slot");
    end
  end
`endif

endmodule
