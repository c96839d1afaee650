// Input FIFO and ready
module ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Beat from the port
  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  input  wire [15:0]  beat_check,
  input  wire [8:0]   beat_tag,
  input  wire [2:0]   beat_index,
  input  wire         beat_last,
  output wire         ready,

  // Head of the FIFO
  output wire         head_valid,
  output wire [127:0] head_data,
  output wire [15:0]  head_check,
  output wire [8:0]   head_tag,
  output wire [2:0]   head_index,
  output wire         head_last,
  input  wire         head_pop,
  input  wire         stalled
);

  localparam integer WIDTH = 157;

  // The pointer and count leave out the beat taken at the last edge, which arrived marks. The port's
  // valid then reaches one plain register and the ready register only, because the port leaves
  // little time after its register.
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;
  reg arrived;

  wire [1:0] write_position = write_pointer + {1'b0, arrived};
  wire [2:0] held = count + {2'b00, arrived};
  wire full = held[2];

  // Entries load from the port every cycle the FIFO is not full
  wire [WIDTH-1:0] beat_word = {beat_last, beat_index, beat_tag, beat_check, beat_data};
  wire [WIDTH-1:0] entry_word [0:3];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      localparam [1:0] POSITION = i;
      wire entry_clk;
      reg [WIDTH-1:0] word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (~full & (write_position == POSITION)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        word <= beat_word;

      assign entry_word[i] = word;
    end
  endgenerate

  wire [WIDTH-1:0] head_word = entry_word[read_pointer];

  assign head_valid = held != 3'd0;
  assign {head_last, head_index, head_tag, head_check, head_data} = head_word;

  // Count with and without an arriving beat
  wire [2:0] count_kept = held - {2'b00, head_pop};
  wire [2:0] count_grown = count_kept + 3'd1;
  wire ready_kept = (count_kept <= 3'd1) & ~stalled;
  wire ready_grown = (count_grown <= 3'd1) & ~stalled;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      arrived <= 1'b0;
    end else begin
      write_pointer <= write_position;
      read_pointer <= read_pointer + {1'b0, head_pop};
      count <= count_kept;
      arrived <= beat_valid;
    end
  end

  // Fold the reset into both choices, so that the port's valid only selects between them. The ready
  // port register holds the complement, because the scan flop has an inverted output alone.
  wire ready_kept_next_n = ~(rst_n & ready_kept);
  wire ready_grown_next_n = ~(rst_n & ready_grown);

  reg ready_n;

  assign ready = ~ready_n;

  always @(posedge clk)
    ready_n <= beat_valid ? ready_grown_next_n : ready_kept_next_n;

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
      assert (!(beat_valid && full))
        else $error("ingest: input FIFO overflow");
      assert (!(head_pop && !head_valid))
        else $error("ingest: pop of an empty FIFO");
    end
  end
`endif

endmodule
