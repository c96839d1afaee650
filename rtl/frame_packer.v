// Frame packer: joins the three columns' partial merges into the merge register
module frame_packer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [1535:0] column_flits,
  input  wire [31:0]   lane_grant,
  input  wire [31:0]   pkt_tail,
  output reg  [511:0]  merged_flits
);

  // Merge register: each column leaves zero in the lanes that it does not
  // hold, so the columns are joined by OR. It loads every cycle, so a lane
  // with no grant is zero here.
  always @(posedge clk)
    merged_flits <= column_flits[511:0] | column_flits[1023:512] | column_flits[1535:1024];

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

  // Check the packet framing in the merge register. The grants and tail
  // flags are followed here to the merge register's cycle.
  reg [31:0] grant_sent;
  reg [31:0] grant_returning;
  reg [31:0] grant_landed;
  reg [31:0] grant_held;
  reg [31:0] hop_tail;
  reg [31:0] merge_tail;
  reg [2:0]  packet_vault;
  reg [3:0]  packet_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_sent <= 32'd0;
      grant_returning <= 32'd0;
      grant_landed <= 32'd0;
      grant_held <= 32'd0;
    end else begin
      grant_sent <= lane_grant;
      grant_returning <= grant_sent;
      grant_landed <= grant_returning;
      grant_held <= grant_landed;
    end
    hop_tail <= pkt_tail;
    merge_tail <= hop_tail;
  end

  always @(posedge clk) begin : framing
    reg [2:0] vault_now;
    reg [3:0] left_now;
    reg [3:0] owners;
    reg [2:0] owner;
    integer   lane;
    integer   part;
    vault_now = packet_vault;
    left_now = packet_left;
    if (!rst_n) begin
      left_now = 4'd0;
    end
    if (rst_n && reset_seen) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        owners = 4'd0;
        owner = 3'd0;
        for (part = 0; part < 8; part = part + 1) begin
          if (grant_held[4*part+lane]) begin
            owners = owners + 4'd1;
            owner = part[2:0];
          end
        end
        assert (owners <= 4'd1)
          else $error("frame_packer: lane %0d granted to %0d partitions", lane, owners);
        if (owners != 4'd0) begin
          if (left_now == 4'd0) begin
            assert (merged_flits[128*lane+12 +: 4] >= 4'd1 && merged_flits[128*lane+12 +: 4] <= 4'd8 && merged_flits[128*lane+9 +: 3] == owner)
              else $error("frame_packer: lane %0d from partition %0d does not hold its header", lane, owner);
            vault_now = owner;
            left_now = merged_flits[128*lane+12 +: 4] + 4'd1;
          end
          assert (owner == vault_now)
            else $error("frame_packer: lane %0d from partition %0d interleaves a packet of partition %0d", lane, owner, vault_now);
          left_now = left_now - 4'd1;
          assert (merge_tail[4*owner+lane] == (left_now == 4'd0))
            else $error("frame_packer: tail flag of lane %0d out of place", lane);
        end
      end
    end
    packet_vault <= vault_now;
    packet_left <= left_now;
  end
`endif

endmodule
