// FLIT assembly and prefetch buffer beside a mutant of the assembly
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
  input  wire [3:0]   pkt_lanes,
  input  wire [2:0]   pop_count,
  input  wire [511:0] pkt_flit,
  input  wire [3:0]   pkt_valid,
  input  wire [3:0]   pkt_tail
);

  // Feed the mutant the inputs of u_flit_assembly, and a second buffer its columns
  wire [767:0] column_flit;
  wire [5:0]   column_tail;
  wire [5:0]   column_enable;
  wire [11:0]  column_row;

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
    .column_flit   (column_flit),
    .column_tail   (column_tail),
    .column_enable (column_enable),
    .column_row    (column_row)
  );

  wire [2:0]   mutant_pop_count;
  wire [511:0] mutant_flit;
  wire [3:0]   mutant_valid;
  wire [3:0]   mutant_tail;

  prefetch_buffer u_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .column_flit   (column_flit),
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

  // Start the assembly's registers that no reset sets as the RTL's start, since the cut read
  // description may use a row, the carry or a header before a read has loaded it
  always @(*)
    if (edges == 3'd0)
      assume (u_mutant.access_lead_header == u_flit_assembly.access_lead_header
              && u_mutant.access_lead_crc == u_flit_assembly.access_lead_crc
              && u_mutant.access_follow_header == u_flit_assembly.access_follow_header
              && u_mutant.access_follow_crc == u_flit_assembly.access_follow_crc
              && u_mutant.assemble_lead_header == u_flit_assembly.assemble_lead_header
              && u_mutant.assemble_lead_crc == u_flit_assembly.assemble_lead_crc
              && u_mutant.assemble_follow_header == u_flit_assembly.assemble_follow_header
              && u_mutant.assemble_follow_crc == u_flit_assembly.assemble_follow_crc
              && u_mutant.g_row[0].captured == u_flit_assembly.g_row[0].captured
              && u_mutant.g_row[1].captured == u_flit_assembly.g_row[1].captured
              && u_mutant.g_row[2].captured == u_flit_assembly.g_row[2].captured
              && u_mutant.g_row[3].captured == u_flit_assembly.g_row[3].captured
              && u_mutant.carry == u_flit_assembly.carry);

  // Take lanes only for FLITs in the buffer, as the top grants them. The buffer's own
  // assertion checks this rule in every run of the testbench.
  always @(*)
    if (edges >= 3'd6)
      assume ({2'd0, pop_count} <= u_prefetch_buffer.held);

  // Take a read with a follow packet to have a lead of at least one beat and its tail, as the
  // drain's lemma shows, since the proof cuts the read description to any value
  always @(*)
    if (edges >= 3'd6)
      assume (!follow_valid || (lead_valid && lead_end && lead_count != 3'd0));

  // Compare what leaves both buffers once the reset has been held. The pop count returns to the
  // drain, so it is compared from the first edge on, when the lane registers have loaded.
  always @(*) begin
    if (edges >= 3'd1)
      assert (mutant_pop_count == pop_count);
    if (edges >= 3'd6)
      assert (mutant_flit == pkt_flit && mutant_valid == pkt_valid && mutant_tail == pkt_tail);
  end

endmodule

bind vault_partition assembly_shadow u_shadow (.*);
