// Drain: queue requests within the entries held
module dequeue_lemma (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       complete_valid,
  input  wire       queue_enqueue,
  input  wire [1:0] queue_dequeue,
  input  wire [5:0] queue_occupancy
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

  // Check the dequeue count and that only a closing response is queued
  always @(*)
    if (edges >= 3'd6) begin
      assert (queue_dequeue != 2'd3);
      assert ({4'd0, queue_dequeue} <= queue_occupancy);
      assert (!queue_enqueue || complete_valid);
    end

endmodule

bind vault_partition dequeue_lemma u_dequeue_lemma (.*);
