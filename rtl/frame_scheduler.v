// Frame scheduler
module frame_scheduler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] pkt_start,
  input  wire [31:0] pkt_length0,
  input  wire [31:0] pkt_length1,
  input  wire        credit_available,
  input  wire        config_loaded,
  input  wire        link_enable,
  input  wire [31:0] weights,
  output wire        frame_sent,
  output reg  [31:0] lane_grant,
  output reg  [3:0]  lane_valid,
  output reg  [3:0]  lane_tail
);

  // Lanes below a count, saturating at four
  function [3:0] lanes_below;
    input [3:0] count;
    begin
      case (count)
        4'd0: lanes_below = 4'b0000;
        4'd1: lanes_below = 4'b0001;
        4'd2: lanes_below = 4'b0011;
        4'd3: lanes_below = 4'b0111;
        default: lanes_below = 4'b1111;
      endcase
    end
  endfunction

  // Lowest request
  function [7:0] lowest;
    input [7:0] request;
    reg   [7:0] below;
    integer     span;
    begin
      below = {request[6:0], 1'b0};
      for (span = 1; span < 8; span = span * 2)
        below = below | (below << span);
      lowest = request & ~below;
    end
  endfunction

  // Lowest request within the window, else the lowest request
  function [7:0] first_from;
    input [7:0] request;
    input [7:0] window;
    reg   [7:0] upper;
    begin
      upper = request & window;
      first_from = (upper != 8'd0) ? lowest(upper) : lowest(request);
    end
  endfunction

  // Positions at and above each set bit
  function [7:0] at_or_above;
    input [7:0] position;
    integer     span;
    begin
      at_or_above = position;
      for (span = 1; span < 8; span = span * 2)
        at_or_above = at_or_above | (at_or_above << span);
    end
  endfunction

  // Announcement input registers
  reg [15:0] announce_start;
  reg [31:0] announce_length0;
  reg [31:0] announce_length1;

  always @(posedge clk) begin
    if (!rst_n) begin
      announce_start <= 16'd0;
      announce_length0 <= 32'd0;
      announce_length1 <= 32'd0;
    end else begin
      announce_start <= pkt_start;
      announce_length0 <= pkt_length0;
      announce_length1 <= pkt_length1;
    end
  end

  // Take the configuration into local registers, because it comes from the
  // far end of the band and would otherwise start the decision late
  reg        loaded;
  reg        enabled;
  reg  [3:0] weight_less [0:7];
  reg  [7:0] weight_two;
  reg  [7:0] weight_three;

  integer v;
  integer a;

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      enabled <= 1'b0;
    end else begin
      loaded <= config_loaded;
      enabled <= link_enable;
    end
  end

  always @(posedge clk) begin
    for (v = 0; v < 8; v = v + 1) begin
      weight_less[v] <= (weights[4*v +: 4] == 4'd0) ? 4'd0 : weights[4*v +: 4] - 4'd1;
      weight_two[v] <= weights[4*v +: 4] >= 4'd2;
      weight_three[v] <= weights[4*v +: 4] >= 4'd3;
    end
  end

  // Waiting packets per partition
  wire [7:0] has_one;
  wire [7:0] has_two;
  wire [3:0] first_length [0:7];
  wire [3:0] second_length [0:7];
  reg  [1:0] pop_count [0:7];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : queue
      length_queue u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .announce_start   (announce_start[2*g+1:2*g]),
        .announce_length0 (announce_length0[4*g+3:4*g]),
        .announce_length1 (announce_length1[4*g+3:4*g]),
        .pop_count        (pop_count[g]),
        .has_one          (has_one[g]),
        .has_two          (has_two[g]),
        .first_length     (first_length[g]),
        .second_length    (second_length[g])
      );
    end
  endgenerate

  // Packet in progress and round-robin turn. The window marks the vaults
  // from which the next first start is searched: from the pointer while its
  // turn lasts, else from the vault after it.
  reg       current_active;
  reg [7:0] current_vault;
  reg [3:0] current_remaining;
  reg [7:0] pointer;
  reg [3:0] quota;
  reg [7:0] window;

  // Lanes left to new packets, one-hot from none to four
  wire       current_full = current_active & (current_remaining > 4'd4);
  wire [4:0] free;

  assign free[4] = ~current_active;
  assign free[3] = current_active & (current_remaining == 4'd1);
  assign free[2] = current_active & (current_remaining == 4'd2);
  assign free[1] = current_active & (current_remaining == 4'd3);
  assign free[0] = current_active & (current_remaining >= 4'd4);

  wire [3:0] current_count = current_active ? ((current_remaining >= 4'd4) ? 4'd4 : current_remaining) : 4'd0;
  wire [3:0] current_mask = lanes_below(current_count);
  wire [3:0] current_tail = (current_active && current_remaining <= 4'd4) ? (current_mask & ~{1'b0, current_mask[3:1]}) : 4'd0;

  // Frame and start conditions
  wire go = credit_available & loaded;
  wire start_a = go & enabled & ~free[0] & (|has_one);

  assign frame_sent = go & (current_active | (enabled & (|has_one)));

  // Outcome of each partition's first packet taken as the first start
  wire       turn_open = quota != 4'd0;
  wire       quota_two = quota >= 4'd2;
  wire       quota_three = quota >= 4'd3;

  reg  [7:0] first_two;
  reg  [7:0] first_three;
  reg  [7:0] first_four;
  reg  [7:0] second_two;
  reg  [3:0] a_mask [0:7];
  reg  [3:0] a_tail [0:7];
  reg  [7:0] a_short;
  reg  [7:0] a_continues;
  reg  [3:0] a_remaining [0:7];
  reg  [7:0] a_stays;
  reg  [3:0] a_quota [0:7];
  reg  [7:0] a_open;
  reg  [3:0] b_mask_if [0:7];
  reg  [7:0] b_one_lane;

  // Compare each length with the free lanes by flags, since a packet holds
  // at least two FLITs, rather than by adding the lanes taken
  always @(*) begin
    for (v = 0; v < 8; v = v + 1) begin
      first_two[v] = first_length[v] == 4'd2;
      first_three[v] = first_length[v] == 4'd3;
      first_four[v] = first_length[v] == 4'd4;
      second_two[v] = second_length[v] == 4'd2;

      a_mask[v] = ({4{free[4]}} & {~first_two[v] & ~first_three[v], ~first_two[v], 2'b11})
                | ({4{free[3]}} & {~first_two[v], 3'b110})
                | ({4{free[2]}} & 4'b1100)
                | ({4{free[1]}} & 4'b1000);
      a_tail[v] = ({4{free[4]}} & {first_four[v], first_three[v], first_two[v], 1'b0})
                | ({4{free[3]}} & {first_three[v], first_two[v], 2'b00})
                | ({4{free[2]}} & {first_two[v], 3'b000});
      b_mask_if[v] = ({4{free[4]}} & {first_two[v] | first_three[v], first_two[v], 2'b00})
                   | ({4{free[3]}} & {first_two[v], 3'b000});
      b_one_lane[v] = (free[4] & first_three[v]) | (free[3] & first_two[v]);
      a_short[v] = (free[4] & (first_two[v] | first_three[v])) | (free[3] & first_two[v]);
      a_continues[v] = (free[4] & ~first_two[v] & ~first_three[v] & ~first_four[v])
                     | (free[3] & ~first_two[v] & ~first_three[v])
                     | (free[2] & ~first_two[v]) | free[1];
      a_remaining[v] = first_length[v] + {2'b11, current_count[1:0]};

      // The pointer's own turn goes on, or a new turn begins
      a_stays[v] = pointer[v] & turn_open;
      a_quota[v] = a_stays[v] ? quota - 4'd1 : weight_less[v];
      a_open[v] = a_stays[v] ? quota_two : weight_two[v];
    end
  end

  // First start
  wire [7:0] pick_a = first_from(has_one, window);

  // Second start for every choice of the first, each searched from its own
  // fixed position, and the state it would leave
  reg  [7:0] b_request [0:7];
  reg  [7:0] b_pick [0:7];
  reg  [7:0] start_b_if;
  reg  [7:0] b_stays;
  reg  [3:0] b_remaining [0:7];
  reg  [7:0] b_ends;
  reg  [3:0] b_weight [0:7];
  reg  [7:0] b_weight_open;
  reg  [3:0] b_length_less;
  reg  [7:0] next_pointer [0:7];
  reg  [3:0] next_quota [0:7];
  reg  [7:0] next_window [0:7];
  reg  [7:0] next_active;
  reg  [7:0] next_vault [0:7];
  reg  [3:0] next_remaining [0:7];
  reg  [3:0] b_open_quota;
  reg        b_open;

  always @(*) begin
    for (a = 0; a < 8; a = a + 1) begin
      b_request[a] = has_one;
      b_request[a][a] = has_two[a];
      b_stays[a] = has_two[a] & a_open[a];
      b_pick[a] = first_from(b_request[a], a_open[a] ? ~((8'd1 << a) - 8'd1) : ~((8'd2 << a) - 8'd1));
      start_b_if[a] = a_short[a] & (|b_request[a]);

      b_remaining[a] = 4'd0;
      b_ends[a] = 1'b0;
      b_weight[a] = 4'd0;
      b_weight_open[a] = 1'b0;
      for (v = 0; v < 8; v = v + 1) begin
        if (v == a)
          b_length_less = b_one_lane[a] ? second_length[v] - 4'd1 : second_length[v] - 4'd2;
        else
          b_length_less = b_one_lane[a] ? first_length[v] - 4'd1 : first_length[v] - 4'd2;
        if (b_pick[a][v]) begin
          b_remaining[a] = b_remaining[a] | b_length_less;
          b_ends[a] = b_ends[a] | (~b_one_lane[a] & ((v == a) ? second_two[v] : first_two[v]));
          b_weight[a] = b_weight[a] | weight_less[v];
          b_weight_open[a] = b_weight_open[a] | weight_two[v];
        end
      end

      // Turn after both starts
      if (!b_stays[a]) begin
        b_open_quota = b_weight[a];
        b_open = b_weight_open[a];
      end else if (a_stays[a]) begin
        b_open_quota = quota - 4'd2;
        b_open = quota_three;
      end else begin
        b_open_quota = weight_less[a] - 4'd1;
        b_open = weight_three[a];
      end

      if (start_b_if[a]) begin
        next_pointer[a] = b_pick[a];
        next_quota[a] = b_open_quota;
        next_window[a] = b_open ? at_or_above(b_pick[a]) : at_or_above({b_pick[a][6:0], 1'b0});
      end else begin
        next_pointer[a] = 8'd1 << a;
        next_quota[a] = a_quota[a];
        next_window[a] = a_open[a] ? ~((8'd1 << a) - 8'd1) : ~((8'd2 << a) - 8'd1);
      end

      // Packet left in progress
      if (a_continues[a]) begin
        next_active[a] = 1'b1;
        next_vault[a] = 8'd1 << a;
        next_remaining[a] = a_remaining[a];
      end else begin
        next_active[a] = start_b_if[a] & ~b_ends[a];
        next_vault[a] = b_pick[a];
        next_remaining[a] = b_remaining[a];
      end
    end
  end

  // Select by the first start
  reg        start_b;
  reg  [7:0] pick_b;
  reg  [3:0] b_mask;
  reg  [3:0] a_tail_pick;
  reg        b_ends_pick;
  reg        active_pick;
  reg  [7:0] vault_pick;
  reg  [3:0] remaining_pick;
  reg  [7:0] pointer_pick;
  reg  [3:0] quota_pick;
  reg  [7:0] window_pick;

  always @(*) begin
    start_b = 1'b0;
    pick_b = 8'd0;
    b_mask = 4'd0;
    a_tail_pick = 4'd0;
    b_ends_pick = 1'b0;
    active_pick = 1'b0;
    vault_pick = 8'd0;
    remaining_pick = 4'd0;
    pointer_pick = 8'd0;
    quota_pick = 4'd0;
    window_pick = 8'd0;
    for (a = 0; a < 8; a = a + 1) begin
      if (pick_a[a]) begin
        start_b = start_b | start_b_if[a];
        pick_b = pick_b | (start_b_if[a] ? b_pick[a] : 8'd0);
        b_mask = b_mask | b_mask_if[a];
        a_tail_pick = a_tail_pick | a_tail[a];
        b_ends_pick = b_ends_pick | b_ends[a];
        active_pick = active_pick | next_active[a];
        vault_pick = vault_pick | next_vault[a];
        remaining_pick = remaining_pick | next_remaining[a];
        pointer_pick = pointer_pick | next_pointer[a];
        quota_pick = quota_pick | next_quota[a];
        window_pick = window_pick | next_window[a];
      end
    end
    start_b = start_b & start_a;
  end

  // Starts taken from each queue
  always @(*) begin
    for (v = 0; v < 8; v = v + 1)
      pop_count[v] = {start_a & pick_a[v] & start_b & pick_b[v], (start_a & pick_a[v]) ^ (start_b & pick_b[v])};
  end

  // Lane masks to the partitions
  reg [31:0] grant_next;

  always @(*) begin
    for (v = 0; v < 8; v = v + 1)
      grant_next[4*v +: 4] = ({4{go & current_active & current_vault[v]}} & current_mask)
                           | ({4{start_a & pick_a[v]}} & a_mask[v])
                           | ({4{start_b & pick_b[v]}} & b_mask);
  end

  // Tails of the frame, as three parts joined in the next stage
  reg [3:0] tail_current;
  reg [3:0] tail_first;
  reg       tail_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_grant <= 32'd0;
      tail_current <= 4'd0;
      tail_first <= 4'd0;
      tail_second <= 1'b0;
    end else begin
      lane_grant <= grant_next;
      tail_current <= go ? current_tail : 4'd0;
      tail_first <= start_a ? a_tail_pick : 4'd0;
      tail_second <= start_b & b_ends_pick;
    end
  end

  // Lanes and tails to the sealer, one cycle behind the lane masks
  integer m;
  reg [3:0] valid_join;

  always @(*) begin
    valid_join = 4'd0;
    for (m = 0; m < 8; m = m + 1)
      valid_join = valid_join | lane_grant[4*m +: 4];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_tail <= 4'd0;
    end else begin
      lane_valid <= valid_join;
      lane_tail <= tail_current | tail_first | {tail_second, 3'b000};
    end
  end

  // Advance the packet in progress and the turn
  always @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_vault <= 8'd0;
      current_remaining <= 4'd0;
      pointer <= 8'b1000_0000;
      quota <= 4'd0;
      window <= 8'd0;
    end else if (go) begin
      if (current_full) begin
        current_remaining <= current_remaining - 4'd4;
      end else if (start_a) begin
        current_active <= active_pick;
        current_vault <= vault_pick;
        current_remaining <= remaining_pick;
      end else begin
        current_active <= 1'b0;
      end

      if (start_a) begin
        pointer <= pointer_pick;
        quota <= quota_pick;
        window <= window_pick;
      end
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

  // Check lane ownership, starts, credits and the window
  integer lane;
  wire [7:0] pointer_above = at_or_above({pointer[6:0], 1'b0});

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (window == (turn_open ? at_or_above(pointer) : pointer_above))
        else $error("frame_scheduler: window %b out of step with pointer %b and quota %0d", window, pointer, quota);
      assert (!frame_sent || credit_available)
        else $error("frame_scheduler: frame without a credit");
      assert (!start_b || start_a)
        else $error("frame_scheduler: second start without a first");
      assert (!(start_a && current_active && current_remaining > 4'd4))
        else $error("frame_scheduler: start while the packet in progress continues");
      assert (frame_sent == (grant_next != 32'd0))
        else $error("frame_scheduler: frame_sent out of step with the lanes");
      for (lane = 0; lane < 4; lane = lane + 1) begin
        assert ($countones({grant_next[28+lane], grant_next[24+lane], grant_next[20+lane], grant_next[16+lane],
                            grant_next[12+lane], grant_next[8+lane], grant_next[4+lane], grant_next[lane]}) <= 1)
          else $error("frame_scheduler: lane %0d has more than one owner", lane);
      end
      assert (valid_join == 4'b0000 || valid_join == 4'b0001 || valid_join == 4'b0011 || valid_join == 4'b0111 || valid_join == 4'b1111)
        else $error("frame_scheduler: lanes %b are not a prefix", valid_join);
      assert (!(start_a && |(pick_a & (pick_a - 8'd1))) && !(start_b && |(pick_b & (pick_b - 8'd1))))
        else $error("frame_scheduler: start picks more than one partition");
      assert (!(start_a && !(|(pick_a & has_one))))
        else $error("frame_scheduler: first start from a partition without a packet");
    end
  end
`endif

endmodule
