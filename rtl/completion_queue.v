// Completed slots in order of completion
module completion_queue #(
  parameter integer SLOTS = 48
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       enqueue,
  input  wire [5:0] enqueue_slot,
  input  wire [3:0] enqueue_beats,
  input  wire [1:0] dequeue,
  output reg  [5:0] occupancy,
  output wire [5:0] first_slot,
  output wire [3:0] first_beats,
  output wire [5:0] second_slot,
  output wire [3:0] second_beats
);

  localparam [5:0] CAPACITY = SLOTS[5:0];

  // Pointers are kept one-hot, so that reading the first two entries needs no decoder
  reg [SLOTS-1:0] head;
  reg [SLOTS-1:0] tail;

  wire [SLOTS-1:0] head_plus_one = {head[SLOTS-2:0], head[SLOTS-1]};
  wire [SLOTS-1:0] head_plus_two = {head[SLOTS-3:0], head[SLOTS-1:SLOTS-2]};
  wire [SLOTS-1:0] tail_plus_one = {tail[SLOTS-2:0], tail[SLOTS-1]};

  // Entries
  reg [9:0] first_word;
  reg [9:0] second_word;
  wire [9:0] entry [0:SLOTS-1];

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_entry
      wire entry_clk;
      reg [9:0] word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (enqueue & tail[s]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        word <= {enqueue_beats, enqueue_slot};

      assign entry[s] = word;
    end
  endgenerate

  integer k;

  always @(*) begin
    first_word = 10'd0;
    second_word = 10'd0;
    for (k = 0; k < SLOTS; k = k + 1) begin
      first_word = first_word | ({10{head[k]}} & entry[k]);
      second_word = second_word | ({10{head_plus_one[k]}} & entry[k]);
    end
  end

  assign {first_beats, first_slot} = first_word;
  assign {second_beats, second_slot} = second_word;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= {{(SLOTS-1){1'b0}}, 1'b1};
      tail <= {{(SLOTS-1){1'b0}}, 1'b1};
      occupancy <= 6'd0;
    end else begin
      if (enqueue)
        tail <= tail_plus_one;
      if (dequeue == 2'd1)
        head <= head_plus_one;
      else if (dequeue == 2'd2)
        head <= head_plus_two;
      occupancy <= occupancy + {5'd0, enqueue} - {4'd0, dequeue};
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
      assert (!(enqueue && occupancy == CAPACITY))
        else $error("completion_queue: overflow");
      assert ({4'd0, dequeue} <= occupancy)
        else $error("completion_queue: dequeue beyond the entries held");
    end
  end
`endif

endmodule
