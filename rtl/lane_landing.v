// Lane landing: hop registers and partial merge below one column of partitions
module lane_landing #(
  parameter integer VAULTS = 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire [4*VAULTS-1:0]   lane_grant,
  input  wire [512*VAULTS-1:0] pkt_flit,
  input  wire [4*VAULTS-1:0]   pkt_valid,
  output reg  [511:0]          column_flits
);

  // Follow each grant to the cycle its FLITs reach the hop registers
  reg [4*VAULTS-1:0] grant_sent;
  reg [4*VAULTS-1:0] grant_returning;
  reg [4*VAULTS-1:0] grant_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_sent <= {4*VAULTS{1'b0}};
      grant_returning <= {4*VAULTS{1'b0}};
      grant_held <= {4*VAULTS{1'b0}};
    end else begin
      grant_sent <= lane_grant;
      grant_returning <= grant_sent;
      grant_held <= grant_returning;
    end
  end

  // Hop registers, clocked only for granted lanes
  wire [512*VAULTS-1:0] hop_flit;

  genvar v;
  genvar j;
  generate
    for (v = 0; v < VAULTS; v = v + 1) begin : vault
      for (j = 0; j < 4; j = j + 1) begin : lane
        wire          hop_clk;
        reg   [127:0] flit;

        clock_gate u_hop_gate (
          .clk       (clk),
          .enable    (grant_returning[4*v+j]),
          .scan_en   (scan_en),
          .gated_clk (hop_clk)
        );

        always @(posedge hop_clk)
          flit <= pkt_flit[512*v+128*j +: 128];

        assign hop_flit[512*v+128*j +: 128] = flit;
      end
    end
  endgenerate

  // Merge the column's granted lanes; a lane that no partition of the column
  // holds stays zero
  integer m;
  integer k;

  always @(*) begin
    column_flits = 512'd0;
    for (m = 0; m < VAULTS; m = m + 1)
      for (k = 0; k < 4; k = k + 1)
        column_flits[128*k +: 128] = column_flits[128*k +: 128] | ({128{grant_held[4*m+k]}} & hop_flit[512*m+128*k +: 128]);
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

  // Check the partitions' lanes against the grants
  reg [4*VAULTS-1:0] hop_valid;

  always @(posedge clk)
    hop_valid <= pkt_valid;

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (hop_valid == grant_held)
        else $error("lane_landing: partition lanes %h differ from the grants %h", hop_valid, grant_held);
  end
`endif

endmodule
