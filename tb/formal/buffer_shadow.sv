// Prefetch buffer beside a second one
module buffer_shadow (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [767:0] column_flit,
  input  wire [5:0]   column_tail,
  input  wire [5:0]   column_enable,
  input  wire [11:0]  column_row,
  input  wire [3:0]   pkt_lanes,
  input  wire [2:0]   pop_count,
  input  wire [511:0] pkt_flit,
  input  wire [3:0]   pkt_valid,
  input  wire [3:0]   pkt_tail
);

  // Feed a second buffer the columns of the mutant's assembly, which may differ from the RTL's
  // in any column that is not written, and anywhere before the reset. The proof cuts them to
  // any value. They are driven by a gate of their own, so that the cut leaves the RTL's
  // columns apart from them.
  wire [767:0] mutant_column_flit = ~column_flit;
  wire [2:0]   mutant_pop_count;
  wire [511:0] mutant_flit;
  wire [3:0]   mutant_valid;
  wire [3:0]   mutant_tail;

  prefetch_buffer u_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .column_flit   (mutant_column_flit),
    .column_tail   (column_tail),
    .column_enable (column_enable),
    .column_row    (column_row),
    .pkt_lanes     (pkt_lanes),
    .pop_count     (mutant_pop_count),
    .pkt_flit      (mutant_flit),
    .pkt_valid     (mutant_valid),
    .pkt_tail      (mutant_tail)
  );

  // Hold the reset for six edges, in functional mode
  reg [2:0] edges = 3'd0;

  always @(posedge clk)
    if (edges != 3'd7)
      edges <= edges + 3'd1;

  always @(*) begin
    assume (!scan_en && !test_mode);
    if (edges < 3'd6)
      assume (!rst_n);
  end

  // Take the written columns to agree after the reset, as the assembly's step shows
  reg [5:0] flit_same;
  integer column;

  always @(*)
    for (column = 0; column < 6; column = column + 1)
      flit_same[column] = mutant_column_flit[128*column +: 128] == column_flit[128*column +: 128];

  always @(*)
    if (edges >= 3'd6)
      assume ((flit_same | ~column_enable) == 6'h3F);

  // Mark the entries written since the last reset, entry 6r + c at row r, column c
  reg [23:0] writing;
  reg [23:0] fresh;
  integer row;

  always @(*)
    for (row = 0; row < 4; row = row + 1)
      for (column = 0; column < 6; column = column + 1)
        writing[6*row + column] = column_enable[column] && column_row[2*column +: 2] == row[1:0];

  always @(posedge clk)
    if (!reset_n)
      fresh <= 24'd0;
    else
      fresh <= fresh | writing;

  // Take the lanes to read only entries written since the reset, as the window's lemma shows
  wire [1:0] read_row = u_prefetch_buffer.read_row;
  wire [2:0] read_column = u_prefetch_buffer.read_column;
  wire [4:0] read_position = {read_row, 2'd0} + {1'b0, read_row, 1'b0} + {2'd0, read_column};
  reg [23:0] entry_read;
  reg [4:0] distance;
  integer position;

  always @(*)
    for (position = 0; position < 24; position = position + 1) begin
      distance = (position[4:0] >= read_position) ? position[4:0] - read_position
                                                  : position[4:0] + 5'd24 - read_position;
      entry_read[position] = distance < {2'd0, pop_count};
    end

  always @(*)
    if (edges >= 3'd6)
      assume ((fresh | ~entry_read) == 24'hFFFFFF);

  // Compare the entries written since the reset and the registers of both buffers
  reg [23:0] entry_same;

  genvar r;
  genvar m;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_row
      for (m = 0; m < 6; m = m + 1) begin : g_column
        always @(*)
          entry_same[6*r + m] = u_buffer.g_row[r].g_column[m].flit == u_prefetch_buffer.g_row[r].g_column[m].flit
                             && u_buffer.g_row[r].g_column[m].tail == u_prefetch_buffer.g_row[r].g_column[m].tail;
      end
    end
  endgenerate

  wire buffer_same = u_buffer.read_row == read_row && u_buffer.read_column == read_column
                  && u_buffer.valid_n == u_prefetch_buffer.valid_n
                  && u_buffer.tail_n == u_prefetch_buffer.tail_n
                  && u_buffer.flit_n == u_prefetch_buffer.flit_n;

  // Compare what leaves both buffers, in one assertion. The pop count returns to the drain, so
  // it is compared from the first edge on, when the lane registers have loaded. The partition's
  // reset register is low from the second edge to the sixth, so the rest holds from the third.
  wire lanes_same = u_buffer.lanes == u_prefetch_buffer.lanes && mutant_pop_count == pop_count;
  wire ports_same = mutant_flit == pkt_flit && mutant_valid == pkt_valid && mutant_tail == pkt_tail;

  always @(*)
    assert ((edges < 3'd1 || lanes_same)
            && (edges < 3'd2 || edges == 3'd7 || !reset_n)
            && (edges < 3'd3 || (buffer_same && (entry_same | ~fresh) == 24'hFFFFFF && ports_same)));

endmodule

bind vault_partition buffer_shadow u_buffer_shadow (.*);
