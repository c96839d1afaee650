// Completion queue: the first two entries held have a beat
module queue_lemma (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reset_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       queue_enqueue,
  input  wire [1:0] queue_dequeue,
  input  wire [3:0] complete_beats,
  input  wire [5:0] queue_occupancy,
  input  wire [3:0] queue_first_beats,
  input  wire [3:0] queue_second_beats
);

  localparam integer ENTRIES = 56;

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

  // Take the queue's inputs as the two earlier lemmas give them: only a closing response with
  // a beat is queued, and no more entries leave than are held
  always @(*)
    if (edges >= 3'd6)
      assume ((!queue_enqueue || complete_beats != 4'd0)
              && queue_dequeue != 2'd3
              && {4'd0, queue_dequeue} <= queue_occupancy);

  // Mark the entries written since the last reset
  wire [ENTRIES-1:0] head = u_completion_queue.head;
  wire [ENTRIES-1:0] tail = u_completion_queue.tail;
  reg  [ENTRIES-1:0] filled;

  always @(posedge clk)
    if (!reset_n)
      filled <= {ENTRIES{1'b0}};
    else if (queue_enqueue)
      filled <= filled | tail;

  // Check the pointers and the entries. Until the tail first wraps, the entries written are
  // those below it and the occupancy is the distance from the head. After that every entry
  // has been written, and an overflow of the occupancy no longer matters.
  wire head_single = head != {ENTRIES{1'b0}} && (head & (head - 1'b1)) == {ENTRIES{1'b0}};
  wire tail_single = tail != {ENTRIES{1'b0}} && (tail & (tail - 1'b1)) == {ENTRIES{1'b0}};
  wire first_lap = filled == tail - 1'b1 && head <= tail && (head << queue_occupancy) == tail;

  reg [ENTRIES-1:0] entry_beats;

  genvar s;
  generate
    for (s = 0; s < ENTRIES; s = s + 1) begin : g_entry
      always @(*)
        entry_beats[s] = u_completion_queue.g_entry[s].word[9:6] != 4'd0;
    end
  endgenerate

  // Check all of it in one assertion, with the two entries that the drain reads. The
  // partition's reset register is low from the second edge to the sixth, so this holds from
  // the third.
  wire first_two = (queue_occupancy == 6'd0 || queue_first_beats != 4'd0)
                && (queue_occupancy <= 6'd1 || queue_second_beats != 4'd0);

  always @(*)
    assert ((edges < 3'd2 || edges == 3'd7 || !reset_n)
            && (edges < 3'd3 || (head_single && tail_single && (&filled || first_lap)
                                 && (entry_beats | ~filled) == {ENTRIES{1'b1}} && first_two)));

endmodule

bind vault_partition queue_lemma u_queue_lemma (.*);
