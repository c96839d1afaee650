// Frame credit counter
module credit_counter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       frame_credit,
  input  wire       frame_sent,
  input  wire       load,
  input  wire [7:0] load_value,
  output reg        credit_available,
  output reg  [7:0] credit_count
);

  // Register the credit pin
  reg credit_pulse;

  always @(posedge clk) begin
    if (!rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= frame_credit;
  end

  // Count both ways so the late frame decision only picks one
  wire [8:0] loaded_sum = {1'b0, load_value} + {8'd0, credit_pulse};
  wire [7:0] loaded_count = loaded_sum[8] ? 8'hff : loaded_sum[7:0];
  wire [7:0] kept_count = (credit_pulse && credit_count != 8'hff) ? credit_count + 8'd1 : credit_count;
  wire [7:0] spent_count = credit_pulse ? credit_count : credit_count - 8'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 8'd0;
      credit_available <= 1'b0;
    end else if (load) begin
      credit_count <= loaded_count;
      credit_available <= loaded_count != 8'd0;
    end else if (frame_sent) begin
      credit_count <= spent_count;
      credit_available <= spent_count != 8'd0;
    end else begin
      credit_count <= kept_count;
      credit_available <= kept_count != 8'd0;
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

  // Check against spending a credit that is not there
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!frame_sent || credit_count != 8'd0)
        else $error("credit_counter: frame sent without a credit");
      assert (credit_available == (credit_count != 8'd0))
        else $error("credit_counter: availability flag out of step");
    end
  end
`endif

endmodule
