// Column 1 landing beside a mutant of it
module landing_shadow (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          apb_rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [2:0]    landing_rst_n,
  input  wire [31:0]   lane_grant,
  input  wire [4095:0] pkt_flit,
  input  wire [31:0]   pkt_valid,
  input  wire [1535:0] column_flits
);

  // Feed the mutant the inputs of u_landing_column1
  wire [511:0] mutant_column;

  lane_landing_mutant #(
    .VAULTS (2)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (landing_rst_n[0]),
    .scan_en      (scan_en),
    .lane_grant   ({lane_grant[15:12], lane_grant[3:0]}),
    .pkt_flit     ({pkt_flit[2047:1536], pkt_flit[511:0]}),
    .pkt_valid    ({pkt_valid[15:12], pkt_valid[3:0]}),
    .column_flits (mutant_column)
  );

  // Hold both resets for eight edges of clk, in functional mode
  reg [3:0] edges = 4'd0;

  always @(posedge clk)
    if (edges != 4'd15)
      edges <= edges + 4'd1;

  always @(*) begin
    assume (!scan_en && !test_mode);
    if (edges < 4'd8)
      assume (!rst_n && !apb_rst_n);
  end

  // Compare the column's merged lanes from the sixth edge on
  always @(*)
    if (edges >= 4'd6)
      assert (mutant_column == column_flits[511:0]);

endmodule

bind accordion_rsp landing_shadow u_shadow (.*);
