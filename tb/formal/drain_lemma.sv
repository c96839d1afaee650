// Drain: shape of a read
module drain_lemma (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       complete_valid,
  input  wire [3:0] complete_beats,
  input  wire [5:0] queue_occupancy,
  input  wire [3:0] queue_first_beats,
  input  wire [3:0] queue_second_beats,
  input  wire       lead_valid,
  input  wire       lead_end,
  input  wire [2:0] lead_count,
  input  wire       follow_valid,
  input  wire [2:0] follow_count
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

  // Take every response that closes, in the pipeline and in the queue, to hold at least one
  // beat, since the proof cuts the drain's inputs to any value
  always @(*)
    if (edges >= 3'd6)
      assume ((!complete_valid || complete_beats != 4'd0)
              && (queue_occupancy == 6'd0 || queue_first_beats != 4'd0)
              && (queue_occupancy <= 6'd1 || queue_second_beats != 4'd0));

  // Check the follow packet's lead, and that one read places at most six FLITs
  always @(*)
    if (edges >= 3'd6) begin
      assert (!follow_valid || (lead_valid && lead_end && lead_count != 3'd0));
      assert (!lead_valid || lead_count <= 3'd4);
      assert (!follow_valid || {1'b0, lead_count} + {1'b0, follow_count} <= 4'd4);
    end

endmodule

bind vault_partition drain_lemma u_lemma (.*);
