// Merge and sealer reset across the landing's first agreeing edges
module reset_window (
  input  wire clk,
  input  wire rst_n,
  input  wire apb_rst_n,
  input  wire scan_en,
  input  wire test_mode,
  input  wire packer_rst_n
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

  // Check that the merge and the sealer take three edges of reset after the sixth
  always @(*)
    if (edges >= 4'd6 && edges <= 4'd8)
      assert (!packer_rst_n);

endmodule

bind accordion_rsp reset_window u_shadow (.*);
