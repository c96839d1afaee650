// Ingest: every response that closes holds at least one beat
module response_lemma (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       complete_valid,
  input  wire [3:0] complete_beats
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

  always @(*)
    if (edges >= 3'd6)
      assert (!complete_valid || complete_beats != 4'd0);

endmodule

bind vault_partition response_lemma u_lemma (.*);
