// Tail sealer and frame port register
module tail_sealer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   lane_valid,
  input  wire [3:0]   lane_tail,
  input  wire         token_add,
  input  wire [15:0]  token_add_value,
  output reg  [15:0]  token_pool,
  input  wire [511:0] merged_flits,
  output wire [511:0] frame_data,
  output reg  [3:0]   frame_valid
);

  // Wait one cycle for the FLITs' landing stage, so that the tails are
  // numbered two cycles before the frame port register as before
  reg [3:0] valid_landed;
  reg [3:0] tail_landed;
  reg [1:0] tail_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_landed <= 4'd0;
      tail_landed <= 4'd0;
      tail_count <= 2'd0;
    end else begin
      valid_landed <= lane_valid;
      tail_landed <= lane_tail;
      tail_count <= {1'b0, lane_tail[0]} + {1'b0, lane_tail[1]} + {1'b0, lane_tail[2]} + {1'b0, lane_tail[3]};
    end
  end

  // Advance a reflected CRC-32 state over 32 zero bits
  function [31:0] crc_advance;
    input [31:0] state;
    integer step;
    begin
      crc_advance = state;
      for (step = 0; step < 32; step = step + 1)
        crc_advance = {1'b0, crc_advance[31:1]} ^ (crc_advance[0] ? 32'hedb88320 : 32'd0);
    end
  endfunction

  // Hand out sequence numbers and return tokens, lower lane first
  reg  [15:0] sequence_number;

  // Compare the pool with one and two full tails, and form the pool's next
  // value for no, one and two tails side by side, so that the tail count
  // only selects among finished sums
  wire        pool_one = token_pool >= 16'd31;
  wire        pool_two = token_pool >= 16'd62;
  wire [15:0] pool_less_one = token_pool - 16'd31;
  wire [4:0]  first_tokens = pool_one ? 5'd31 : token_pool[4:0];
  wire [4:0]  second_tokens = pool_two ? 5'd31 : (pool_one ? pool_less_one[4:0] : 5'd0);
  wire [16:0] pool_added = token_add ? {1'b0, token_add_value} : 17'd0;
  wire [16:0] sum_none = {1'b0, token_pool} + pool_added;
  wire [16:0] sum_one = {1'b0, token_pool} + pool_added - 17'd31;
  wire [16:0] sum_two = {1'b0, token_pool} + pool_added - 17'd62;
  reg  [16:0] pool_sum;

  always @(*) begin
    case (tail_count)
      2'd0: pool_sum = sum_none;
      2'd1: pool_sum = pool_one ? sum_one : pool_added;
      default: pool_sum = pool_two ? sum_two : pool_added;
    endcase
  end

  reg  [20:0] tail_word [0:3];
  reg  [3:0]  tail_first;
  integer     n;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      tail_first[n] = (tail_landed & ((4'd1 << n) - 4'd1)) == 4'd0;
      tail_word[n] = tail_first[n] ? {first_tokens, sequence_number} : {second_tokens, sequence_number + 16'd1};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 16'd0;
      token_pool <= 16'd0;
    end else begin
      sequence_number <= sequence_number + {14'd0, tail_count};
      token_pool <= pool_sum[16] ? 16'hffff : pool_sum[15:0];
    end
  end

  // Tail pipeline to the merge stage
  reg [3:0]   valid_numbered;
  reg [3:0]   tail_numbered;
  reg [83:0]  word_numbered;
  reg [3:0]   valid_merge;
  reg [3:0]   tail_merge;
  reg [255:0] share_merge;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_numbered <= 4'd0;
      tail_numbered <= 4'd0;
      valid_merge <= 4'd0;
      tail_merge <= 4'd0;
    end else begin
      valid_numbered <= valid_landed;
      tail_numbered <= tail_landed;
      valid_merge <= valid_numbered;
      tail_merge <= tail_numbered;
    end
  end

  // Precompute each tail's low word and its share of the CRC, inverted for
  // the final XOR
  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1) begin
      word_numbered[21*n +: 21] <= tail_word[n];
      share_merge[64*n +: 64] <= {~crc_advance({11'd0, word_numbered[21*n +: 21]}), 11'd0, word_numbered[21*n +: 21]};
    end
  end

  // Seal the tails: the partition has already stepped its CRC over the 32
  // bits of the tail word, so only the word's share and the inversion remain
  reg [511:0] sealed;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1)
      sealed[128*n +: 128] = merged_flits[128*n +: 128] ^ {{64{tail_merge[n]}} & share_merge[64*n +: 64], 64'd0};
  end

  always @(posedge clk) begin
    if (!rst_n)
      frame_valid <= 4'd0;
    else
      frame_valid <= valid_merge;
  end

  // Clock each lane of the frame register while it loads or clears
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire        lane_clk;
      reg [127:0] flit;

      clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (valid_merge[j] | frame_valid[j] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always @(posedge lane_clk)
        flit <= sealed[128*j +: 128];

      assign frame_data[128*j +: 128] = flit;
    end
  endgenerate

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

  // Check that the partitions leave the tail word to the sealer
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (n = 0; n < 4; n = n + 1)
        assert (!tail_merge[n] || merged_flits[128*n+64 +: 32] == 32'd0)
          else $error("tail_sealer: tail in lane %0d arrives with a nonzero tail word", n);
    end
  end
`endif

endmodule
