// Prefetch buffer: lanes read only FLITs written since the reset
module window_lemma (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        lead_valid,
  input  wire        lead_end,
  input  wire [2:0]  lead_count,
  input  wire        follow_valid,
  input  wire [2:0]  follow_count,
  input  wire [5:0]  column_enable,
  input  wire [11:0] column_row,
  input  wire [2:0]  pop_count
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

  // Take lanes only for FLITs in the buffer, as the top grants them. The buffer's own
  // assertion checks this rule in every run of the testbench.
  wire [4:0] held = u_prefetch_buffer.held;

  always @(*)
    if (edges >= 3'd6)
      assume ({2'd0, pop_count} <= held);

  // Take the read description as the drain's lemma shows it, since the proof cuts it to any
  // value: a follow packet has a lead of at least one beat and its tail, and a read spans at
  // most four banks
  wire read_shape = (!follow_valid || (lead_valid && lead_end && lead_count != 3'd0))
                 && (!lead_valid || lead_count <= 3'd4)
                 && (!follow_valid || {1'b0, lead_count} + {1'b0, follow_count} <= 4'd4);
  wire access_shape = (!u_flit_assembly.access_follow_valid
                       || (u_flit_assembly.access_lead_valid && u_flit_assembly.access_lead_end
                           && u_flit_assembly.access_lead_count != 3'd0))
                   && (!u_flit_assembly.access_lead_valid || u_flit_assembly.access_lead_count <= 3'd4)
                   && (!u_flit_assembly.access_follow_valid
                       || {1'b0, u_flit_assembly.access_lead_count} + {1'b0, u_flit_assembly.access_follow_count} <= 4'd4);

  always @(*)
    if (edges >= 3'd6)
      assume (read_shape);

  // Mark the entries written since the last reset, entry 6r + c at row r, column c
  reg [23:0] writing;
  reg [23:0] fresh;
  integer row;
  integer column;

  always @(*)
    for (row = 0; row < 4; row = row + 1)
      for (column = 0; column < 6; column = column + 1)
        writing[6*row + column] = column_enable[column] && column_row[2*column +: 2] == row[1:0];

  always @(posedge clk)
    if (!reset_n)
      fresh <= 24'd0;
    else
      fresh <= fresh | writing;

  // Positions in the buffer, FLIT q of the stream at row (q div 6) mod 4, column q mod 6
  wire [1:0] write_row = u_flit_assembly.write_row;
  wire [2:0] write_column = u_flit_assembly.write_column;
  wire [1:0] read_row = u_prefetch_buffer.read_row;
  wire [2:0] read_column = u_prefetch_buffer.read_column;
  wire [4:0] write_position = {write_row, 2'd0} + {1'b0, write_row, 1'b0} + {2'd0, write_column};
  wire [4:0] read_position = {read_row, 2'd0} + {1'b0, read_row, 1'b0} + {2'd0, read_column};
  wire [2:0] pending = {2'd0, column_enable[0]} + {2'd0, column_enable[1]} + {2'd0, column_enable[2]}
                     + {2'd0, column_enable[3]} + {2'd0, column_enable[4]} + {2'd0, column_enable[5]};

  // Find the entries held and those read this cycle, by their distance from the read position
  reg [23:0] entry_held;
  reg [23:0] entry_read;
  reg [4:0] distance;
  integer position;

  always @(*)
    for (position = 0; position < 24; position = position + 1) begin
      distance = (position[4:0] >= read_position) ? position[4:0] - read_position
                                                  : position[4:0] + 5'd24 - read_position;
      entry_held[position] = distance < held;
      entry_read[position] = distance < {2'd0, pop_count};
    end

  // Find the end of the FLITs written, the read position moved on by those held and pending
  wire [6:0] stream_end = {2'd0, read_position} + {2'd0, held} + {4'd0, pending};
  wire [6:0] stream_end_wrapped = stream_end >= 7'd48 ? stream_end - 7'd48
                                : stream_end >= 7'd24 ? stream_end - 7'd24 : stream_end;

  // Check that the columns pending in the assembly are the last ones before the write position
  reg [5:0] pending_placed;
  reg [2:0] back;
  reg [1:0] pending_row;
  integer c;

  always @(*)
    for (c = 0; c < 6; c = c + 1) begin
      back = (write_column > c[2:0]) ? write_column - c[2:0] : write_column + 3'd6 - c[2:0];
      pending_row = (c[2:0] < write_column) ? write_row : write_row - 2'd1;
      pending_placed[c] = column_enable[c] == (back <= pending)
                       && (!column_enable[c] || column_row[2*c +: 2] == pending_row);
    end

  wire aligned = write_column <= 3'd5 && read_column <= 3'd5 && held <= 5'd24
              && stream_end_wrapped == {2'd0, write_position} && &pending_placed;

  // Check in one assertion that the entries held, and so those read, were written since the
  // reset, or that every entry was, after which a wrap of the count held does no harm. The
  // partition's reset register is low from the second edge to the sixth, so this holds from
  // the third.
  always @(*)
    assert ((edges < 3'd2 || edges == 3'd7 || !reset_n)
            && (edges < 3'd3 || (access_shape
                                 && (&fresh || (aligned && (fresh | ~entry_held) == 24'hFFFFFF))
                                 && (fresh | ~entry_read) == 24'hFFFFFF)));

endmodule

bind vault_partition window_lemma u_window_lemma (.*);
