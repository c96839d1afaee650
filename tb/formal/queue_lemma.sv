// Completion queue: the first two entries held have at least one beat
module queue_lemma (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       queue_enqueue,
  input  wire [1:0] queue_dequeue,
  input  wire [3:0] complete_beats,
  input  wire [5:0] queue_occupancy,
  input  wire [3:0] queue_first_beats,
  input  wire [3:0] queue_second_beats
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

  // Take what the proof cuts as the pipeline and the drain give it: a response with a beat,
  // no entry beyond the 56 slots, and no dequeue beyond the entries held, which the queue's
  // own assertions check in every run of the testbench
  always @(*)
    if (edges >= 3'd6)
      assume ((!queue_enqueue || complete_beats != 4'd0)
              && !(queue_enqueue && queue_occupancy == 6'd56)
              && {4'd0, queue_dequeue} <= queue_occupancy);

  always @(*)
    if (edges >= 3'd6)
      assert ((queue_occupancy == 6'd0 || queue_first_beats != 4'd0)
              && (queue_occupancy <= 6'd1 || queue_second_beats != 4'd0));

endmodule

bind vault_partition queue_lemma u_queue_lemma (.*);
