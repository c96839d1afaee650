// Prefetch buffer and lane placement
module prefetch_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Columns written by FLIT assembly
  input  wire [767:0] column_flit,
  input  wire [5:0]   column_tail,
  input  wire [5:0]   column_enable,
  input  wire [11:0]  column_row,

  // Lanes from the top and the FLITs placed in them
  input  wire [3:0]   pkt_lanes,
  output wire [2:0]   pop_count,
  output wire [511:0] pkt_flit,
  output wire [3:0]   pkt_valid,
  output wire [3:0]   pkt_tail
);

  // Port registers hold the complement, so that the scan flop's inverted output drives the pin
  // with no inverter between: the hop to the top leaves little time after the register.
  reg [511:0] flit_n;
  reg [3:0] valid_n;
  reg [3:0] tail_n;

  assign pkt_flit = ~flit_n;
  assign pkt_valid = ~valid_n;
  assign pkt_tail = ~tail_n;

  // Entries: FLIT q of the stream sits in column q mod 6, row (q div 6) mod 4
  wire [127:0] entry_flit [0:3][0:5];
  wire entry_tail [0:3][0:5];

  genvar r;
  genvar c;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_row
      for (c = 0; c < 6; c = c + 1) begin : g_column
        localparam [1:0] ROW = r;
        wire entry_clk;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (column_enable[c] & (column_row[2*c +: 2] == ROW)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        reg [127:0] flit;
        reg tail;

        always @(posedge entry_clk) begin
          flit <= column_flit[128*c +: 128];
          tail <= column_tail[c];
        end

        assign entry_flit[r][c] = flit;
        assign entry_tail[r][c] = tail;
      end
    end
  endgenerate

  // Lane mask input register
  reg [3:0] lanes;

  always @(posedge clk) begin
    if (!rst_n)
      lanes <= 4'd0;
    else
      lanes <= pkt_lanes;
  end

  // Read position
  reg [1:0] read_row;
  reg [2:0] read_column;

  // Each column holds at most one of the next four FLITs
  reg [127:0] column_out [0:7];
  reg column_out_tail [0:7];
  integer k;
  reg [1:0] row_select;

  // Columns 6 and 7 do not exist and read as empty
  always @(*) begin
    column_out[6] = 128'd0;
    column_out[7] = 128'd0;
    column_out_tail[6] = 1'b0;
    column_out_tail[7] = 1'b0;
    for (k = 0; k < 6; k = k + 1) begin
      row_select = (k[2:0] >= read_column) ? read_row : read_row + 2'd1;
      column_out[k] = entry_flit[row_select][k];
      column_out_tail[k] = entry_tail[row_select][k];
    end
  end

  // Lane j takes FLIT rank(j), where rank counts the lanes set below j
  wire [1:0] rank1 = {1'b0, lanes[0]};
  wire [1:0] rank2 = {1'b0, lanes[0]} + {1'b0, lanes[1]};
  wire [1:0] rank3 = {1'b0, lanes[0]} + {1'b0, lanes[1]} + {1'b0, lanes[2]};
  wire [7:0] ranks = {rank3, rank2, rank1, 2'd0};

  assign pop_count = {2'd0, lanes[0]} + {2'd0, lanes[1]} + {2'd0, lanes[2]} + {2'd0, lanes[3]};

  reg [511:0] lane_flit;
  reg [3:0] lane_tail;
  integer j;
  reg [3:0] column_sum;
  reg [2:0] column;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      column_sum = {1'b0, read_column} + {2'd0, ranks[2*j +: 2]};
      column = (column_sum >= 4'd6) ? column_sum[2:0] - 3'd6 : column_sum[2:0];
      lane_flit[128*j +: 128] = {128{lanes[j]}} & column_out[column];
      lane_tail[j] = lanes[j] & column_out_tail[column];
    end
  end

  wire [3:0] read_sum = {1'b0, read_column} + {1'b0, pop_count};
  wire read_wraps = read_sum >= 4'd6;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_row <= 2'd0;
      read_column <= 3'd0;
      valid_n <= 4'hF;
      tail_n <= 4'hF;
    end else begin
      read_row <= read_wraps ? read_row + 2'd1 : read_row;
      read_column <= read_wraps ? read_sum[2:0] - 3'd6 : read_sum[2:0];
      valid_n <= ~lanes;
      tail_n <= ~lane_tail;
    end
  end

  // Output FLITs, clocked while lanes are set and once more to clear them
  wire output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((|lanes) | (|pkt_valid) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n)
      flit_n <= {512{1'b1}};
    else
      flit_n <= ~lane_flit;
  end

  // FLITs held, for the hazard check
  reg [4:0] held;
  wire [2:0] written = {2'd0, column_enable[0]} + {2'd0, column_enable[1]} + {2'd0, column_enable[2]}
                     + {2'd0, column_enable[3]} + {2'd0, column_enable[4]} + {2'd0, column_enable[5]};

  always @(posedge clk) begin
    if (!rst_n)
      held <= 5'd0;
    else
      held <= held + {2'd0, written} - {2'd0, pop_count};
  end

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
      assert ({2'd0, pop_count} <= held)
        else $error("prefetch_buffer: lane requested with no FLIT in the buffer");
      assert ({1'b0, held} + {3'd0, written} - {3'd0, pop_count} <= 6'd24)
        else $error("prefetch_buffer: buffer overflow");
    end
  end
`endif

endmodule
