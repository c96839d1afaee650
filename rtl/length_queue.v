// Packet length queue
module length_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] announce_start,
  input  wire [3:0] announce_length0,
  input  wire [3:0] announce_length1,
  input  wire [1:0] pop_count,
  output wire       has_one,
  output wire       has_two,
  output wire [3:0] first_length,
  output wire [3:0] second_length
);

  localparam DEPTH = 12;

  // Entries below the count hold lengths, oldest in entry 0. The starts of
  // the last cycle are dropped from the entries one cycle late, and the two
  // oldest packets are kept apart in head registers, so that the late start
  // decision only drives the select of a small multiplexer.
  reg  [3:0]       entry [0:DEPTH-1];
  reg  [DEPTH-1:0] filled;
  reg  [1:0]       popped;

  reg              head_one;
  reg              head_two;
  reg  [3:0]       head_first;
  reg  [3:0]       head_second;

  // Storage followed by this cycle's announcements
  wire [DEPTH+3:0] occupied = {2'b00, filled, 2'b11};
  reg  [3:0]       combined [0:DEPTH+1];
  reg  [DEPTH+1:0] total;

  integer j;

  always @(*) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
      if (occupied[j+2])
        combined[j] = entry[j];
      else if (occupied[j+1])
        combined[j] = announce_length0;
      else
        combined[j] = announce_length1;
    end
    combined[DEPTH] = occupied[DEPTH+1] ? announce_length0 : announce_length1;
    combined[DEPTH+1] = announce_length1;

    for (j = 0; j < DEPTH + 2; j = j + 1)
      total[j] = occupied[j+2] | (announce_start[0] & occupied[j+1]) | (announce_start[1] & occupied[j]);
  end

  // Waiting packets: the head registers followed by this cycle's announcements
  assign has_one = head_one | announce_start[0];
  assign has_two = head_two | (head_one & announce_start[0]) | announce_start[1];
  assign first_length = head_one ? head_first : announce_length0;
  assign second_length = head_two ? head_second : (head_one ? announce_length0 : announce_length1);

  // Third and fourth waiting packets, from the entries
  reg       third_one;
  reg       fourth_one;
  reg [3:0] third_length;
  reg [3:0] fourth_length;

  always @(*) begin
    case (popped)
      2'd1: begin
        third_one = total[3];
        fourth_one = total[4];
        third_length = combined[3];
        fourth_length = combined[4];
      end
      2'd2: begin
        third_one = total[4];
        fourth_one = total[5];
        third_length = combined[4];
        fourth_length = combined[5];
      end
      default: begin
        third_one = total[2];
        fourth_one = total[3];
        third_length = combined[2];
        fourth_length = combined[3];
      end
    endcase
  end

  // Load the head with the packets left after this cycle's starts
  always @(posedge clk) begin
    if (!rst_n) begin
      head_one <= 1'b0;
      head_two <= 1'b0;
    end else begin
      case (pop_count)
        2'd1: begin
          head_one <= has_two;
          head_two <= third_one;
        end
        2'd2: begin
          head_one <= third_one;
          head_two <= fourth_one;
        end
        default: begin
          head_one <= has_one;
          head_two <= has_two;
        end
      endcase
    end

    case (pop_count)
      2'd1: begin
        head_first <= second_length;
        head_second <= third_length;
      end
      2'd2: begin
        head_first <= third_length;
        head_second <= fourth_length;
      end
      default: begin
        head_first <= first_length;
        head_second <= second_length;
      end
    endcase
  end

  // Apply the last cycle's starts to the entries and append the announcements
  always @(posedge clk) begin
    popped <= rst_n ? pop_count : 2'd0;
    for (j = 0; j < DEPTH; j = j + 1) begin
      case (popped)
        2'd1: begin
          entry[j] <= combined[j+1];
          filled[j] <= rst_n & total[j+1];
        end
        2'd2: begin
          entry[j] <= combined[j+2];
          filled[j] <= rst_n & total[j+2];
        end
        default: begin
          entry[j] <= combined[j];
          filled[j] <= rst_n & total[j];
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // Check only once a reset has been held for four edges, because the state
  // before it is unknown and the reset pipelines start from that state too
  reg [1:0] reset_edges;
  reg       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      reset_seen <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  // Check the head against the entries, and against overflow and empty starts
  reg       entry_one;
  reg       entry_two;
  reg [3:0] entry_first;
  reg [3:0] entry_second;

  always @(*) begin
    case (popped)
      2'd1: begin
        entry_one = total[1];
        entry_two = total[2];
        entry_first = combined[1];
        entry_second = combined[2];
      end
      2'd2: begin
        entry_one = total[2];
        entry_two = total[3];
        entry_first = combined[2];
        entry_second = combined[3];
      end
      default: begin
        entry_one = total[0];
        entry_two = total[1];
        entry_first = combined[0];
        entry_second = combined[1];
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (has_one == entry_one && has_two == entry_two && (!has_one || first_length == entry_first) && (!has_two || second_length == entry_second))
        else $error("length_queue: head registers differ from the entries");
      assert (pop_count != 2'd3)
        else $error("length_queue: pop count 3");
      assert (!(pop_count >= 2'd1 && !has_one) && !(pop_count == 2'd2 && !has_two))
        else $error("length_queue: start taken from an empty queue");
      assert (!(announce_start[1] && !announce_start[0]))
        else $error("length_queue: second announcement without the first");
      assert (!(popped == 2'd0 && total[DEPTH]) && !(popped == 2'd1 && total[DEPTH+1]))
        else $error("length_queue: more than %0d packets held", DEPTH);
    end
  end
`endif

endmodule
