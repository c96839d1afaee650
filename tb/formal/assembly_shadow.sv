// FLIT assembly beside a mutant of it
module assembly_shadow (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   read_enable,
  input  wire         lead_valid,
  input  wire         lead_first,
  input  wire         lead_end,
  input  wire [2:0]   lead_count,
  input  wire [1:0]   lead_bank,
  input  wire [18:0]  lead_header,
  input  wire [31:0]  lead_crc,
  input  wire         follow_valid,
  input  wire         follow_end,
  input  wire [2:0]   follow_count,
  input  wire [1:0]   follow_bank,
  input  wire [18:0]  follow_header,
  input  wire [31:0]  follow_crc,
  input  wire [511:0] bank_data,
  input  wire [767:0] column_flit,
  input  wire [5:0]   column_tail,
  input  wire [5:0]   column_enable,
  input  wire [11:0]  column_row
);

  // Feed the mutant the inputs of u_flit_assembly
  wire [767:0] mutant_column_flit;
  wire [5:0]   mutant_column_tail;
  wire [5:0]   mutant_column_enable;
  wire [11:0]  mutant_column_row;

  flit_assembly_mutant u_mutant (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .lead_valid    (lead_valid),
    .lead_first    (lead_first),
    .lead_end      (lead_end),
    .lead_count    (lead_count),
    .lead_bank     (lead_bank),
    .lead_header   (lead_header),
    .lead_crc      (lead_crc),
    .follow_valid  (follow_valid),
    .follow_end    (follow_end),
    .follow_count  (follow_count),
    .follow_bank   (follow_bank),
    .follow_header (follow_header),
    .follow_crc    (follow_crc),
    .bank_data     (bank_data),
    .column_flit   (mutant_column_flit),
    .column_tail   (mutant_column_tail),
    .column_enable (mutant_column_enable),
    .column_row    (mutant_column_row)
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

  // Compare the registers of both assemblies, which start from the same power-up. Their
  // lower sources may differ only in a column that is not written.
  wire access_same = u_mutant.access_enable == u_flit_assembly.access_enable
                  && u_mutant.access_lead_valid == u_flit_assembly.access_lead_valid
                  && u_mutant.access_lead_first == u_flit_assembly.access_lead_first
                  && u_mutant.access_lead_end == u_flit_assembly.access_lead_end
                  && u_mutant.access_lead_count == u_flit_assembly.access_lead_count
                  && u_mutant.access_lead_bank == u_flit_assembly.access_lead_bank
                  && u_mutant.access_follow_valid == u_flit_assembly.access_follow_valid
                  && u_mutant.access_follow_end == u_flit_assembly.access_follow_end
                  && u_mutant.access_follow_count == u_flit_assembly.access_follow_count
                  && u_mutant.access_follow_bank == u_flit_assembly.access_follow_bank
                  && u_mutant.access_lead_header == u_flit_assembly.access_lead_header
                  && u_mutant.access_lead_crc == u_flit_assembly.access_lead_crc
                  && u_mutant.access_follow_header == u_flit_assembly.access_follow_header
                  && u_mutant.access_follow_crc == u_flit_assembly.access_follow_crc;

  wire assemble_same = u_mutant.write_row == u_flit_assembly.write_row
                    && u_mutant.write_column == u_flit_assembly.write_column
                    && u_mutant.column_enable == u_flit_assembly.column_enable
                    && u_mutant.column_row == u_flit_assembly.column_row
                    && u_mutant.assemble_carry_load == u_flit_assembly.assemble_carry_load
                    && u_mutant.assemble_carry_bank == u_flit_assembly.assemble_carry_bank
                    && u_mutant.assemble_tail == u_flit_assembly.assemble_tail
                    && u_mutant.assemble_lead_header == u_flit_assembly.assemble_lead_header
                    && u_mutant.assemble_lead_crc == u_flit_assembly.assemble_lead_crc
                    && u_mutant.assemble_follow_header == u_flit_assembly.assemble_follow_header
                    && u_mutant.assemble_follow_crc == u_flit_assembly.assemble_follow_crc
                    && u_mutant.g_row[0].captured == u_flit_assembly.g_row[0].captured
                    && u_mutant.g_row[1].captured == u_flit_assembly.g_row[1].captured
                    && u_mutant.g_row[2].captured == u_flit_assembly.g_row[2].captured
                    && u_mutant.g_row[3].captured == u_flit_assembly.g_row[3].captured
                    && u_mutant.carry == u_flit_assembly.carry;

  reg [5:0] upper_same;
  reg [5:0] lower_same;
  integer k;

  always @(*)
    for (k = 0; k < 6; k = k + 1) begin
      upper_same[k] = u_mutant.assemble_upper[k] == u_flit_assembly.assemble_upper[k];
      lower_same[k] = u_mutant.assemble_lower[k] == u_flit_assembly.assemble_lower[k];
    end

  always @(*)
    if (edges == 3'd0)
      assume (access_same && assemble_same && &upper_same && &lower_same);

  // Take the CRC advance of both assemblies, which the proof cuts, as one function of its
  // input, since it is the same module. The solver then need not prove two copies of its XOR
  // network alike.
  always @(*)
    assume ((u_mutant.access_lead_crc != u_flit_assembly.access_lead_crc
             || u_mutant.lead_crc_advanced == u_flit_assembly.lead_crc_advanced)
            && (u_mutant.access_follow_crc != u_flit_assembly.access_follow_crc
                || u_mutant.follow_crc_advanced == u_flit_assembly.follow_crc_advanced));

  // Take the read description as the drain's lemma shows it, since the proof cuts it to any
  // value: a follow packet has a lead of at least one beat and its tail, and a read spans at
  // most four banks. Check that the access stage holds it too.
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

  // Compare the columns, in one assertion with the registers. The partition's reset register
  // is low from the second edge to the sixth, so this holds from the third.
  reg [5:0] flit_same;
  integer column;

  always @(*)
    for (column = 0; column < 6; column = column + 1)
      flit_same[column] = mutant_column_flit[128*column +: 128] == column_flit[128*column +: 128];

  wire columns_same = mutant_column_enable == column_enable && mutant_column_row == column_row
                   && mutant_column_tail == column_tail && (flit_same | ~column_enable) == 6'h3F;

  always @(*)
    assert (access_same && assemble_same && &upper_same
            && (edges < 3'd2 || edges == 3'd7 || !reset_n)
            && (edges < 3'd3 || ((lower_same | ~column_enable) == 6'h3F && access_shape && columns_same)));

endmodule

bind vault_partition assembly_shadow u_shadow (.*);
