// Ingest: closing responses hold a beat
module response_lemma (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        write_enable,
  input  wire [55:0] write_onehot,
  input  wire [55:0] open_slots,
  input  wire        complete_valid,
  input  wire [3:0]  complete_beats
);

  localparam integer SLOTS = 56;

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

  // Mark the slots written since the last reset
  reg [SLOTS-1:0] written;

  always @(posedge clk)
    if (!reset_n)
      written <= {SLOTS{1'b0}};
    else if (write_enable)
      written <= written | write_onehot;

  reg [SLOTS-1:0] count_set;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      always @(*)
        count_set[s] = u_slot_table.g_slot[s].count != 4'd0;
    end
  endgenerate

  // Check that every count written is at least one, and that stage 2 matches only written
  // slots, so that a close reads a count of at least one. The response in stage 3 is checked
  // whether or not its bank write retires, because a close that waits shows nothing at the
  // port. All of it is one assertion.
  wire [SLOTS-1:0] decode_hit = u_ingest_pipeline.decode_hit;
  wire decode_valid = u_ingest_pipeline.decode_valid;
  wire update_valid = u_ingest_pipeline.update_valid;
  wire [3:0] update_count = u_ingest_pipeline.update_count;

  wire table_set = (count_set | ~written) == {SLOTS{1'b1}}
                && (written | ~open_slots) == {SLOTS{1'b1}}
                && u_slot_table.pointer <= 6'd55;
  wire decode_set = !decode_valid
                 || ((written | ~decode_hit) == {SLOTS{1'b1}}
                     && (!u_ingest_pipeline.decode_evict || decode_hit != {SLOTS{1'b0}}));

  always @(*)
    if (edges >= 3'd6)
      assert (table_set && decode_set && (!update_valid || update_count != 4'd0)
              && (!complete_valid || complete_beats != 4'd0));

endmodule

bind vault_partition response_lemma u_lemma (.*);
