// Merge and sealer of the top
module merge_stage (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [1535:0] column_flits,
  input  wire [31:0]   lane_grant,
  input  wire [31:0]   pkt_tail,
  input  wire [3:0]    lane_valid,
  input  wire [3:0]    lane_tail,
  input  wire          token_add,
  input  wire [15:0]   token_add_value,
  output wire [15:0]   token_pool,
  output wire [511:0]  frame_data,
  output wire [3:0]    frame_valid
);

  wire [511:0] merged_flits;

  frame_packer u_frame_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .column_flits (column_flits),
    .lane_grant   (lane_grant),
    .pkt_tail     (pkt_tail),
    .merged_flits (merged_flits)
  );

  tail_sealer u_tail_sealer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_tail       (lane_tail),
    .token_add       (token_add),
    .token_add_value (token_add_value),
    .token_pool      (token_pool),
    .merged_flits    (merged_flits),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid)
  );

endmodule
