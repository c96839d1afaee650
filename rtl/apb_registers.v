// APB register block
module apb_registers (
  input  wire        apb_clk,
  input  wire        rst_n,
  input  wire        apb_rst_n_pin,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [11:0] apb_addr,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,
  input  wire        main_in_reset,
  input  wire        main_loaded,
  output reg         config_request,
  output reg         config_ctrl,
  output reg  [31:0] config_weights,
  output reg  [7:0]  config_credit_init,
  input  wire        config_acknowledge,
  output reg         access_request,
  output reg  [2:0]  access_operation,
  output reg  [4:0]  access_index,
  output reg  [15:0] access_value,
  input  wire        access_acknowledge,
  input  wire [15:0] access_result
);

  localparam OP_TOKEN_ADD = 3'd0;
  localparam OP_TOKEN_READ = 3'd1;
  localparam OP_CREDIT_READ = 3'd2;
  localparam OP_COUNTER_READ = 3'd3;
  localparam OP_COUNTER_CLEAR = 3'd4;

  localparam IDLE = 2'd0;
  localparam CONFIG_WAIT = 2'd1;
  localparam ACCESS_WAIT = 2'd2;
  localparam DONE = 2'd3;

  localparam LINK_IDLE = 2'd0;
  localparam LINK_REQUEST = 2'd1;
  localparam LINK_RELEASE = 2'd2;

  // Port registers
  reg        sel_q;
  reg        enable_q;
  reg        write_q;
  reg [11:2] addr_q;
  reg [31:0] wdata_q;
  reg        ready_q;
  reg        slverr_q;
  reg [31:0] rdata_q;

  always @(posedge apb_clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 10'd0;
      wdata_q <= 32'd0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
      write_q <= apb_write;
      addr_q <= apb_addr[11:2];
      wdata_q <= apb_wdata;
    end
  end

  // Gate ready with the reset pin itself, so that no access completes from the
  // moment the APB reset asserts
  assign apb_ready = ready_q & apb_rst_n_pin;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

  // Synchronise the clk side's handshake and state
  wire config_acknowledge_seen;
  wire access_acknowledge_seen;
  wire main_loaded_seen;

  sync_cell u_config_sync (
    .clk (apb_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_seen)
  );

  sync_cell u_access_sync (
    .clk (apb_clk),
    .d   (access_acknowledge),
    .q   (access_acknowledge_seen)
  );

  sync_cell u_loaded_sync (
    .clk (apb_clk),
    .d   (main_loaded),
    .q   (main_loaded_seen)
  );

  // Decode the access
  reg  [1:0] state;
  reg  [1:0] link_state;
  reg        config_pending;
  reg        config_started;

  wire access_phase = sel_q & enable_q & (state == IDLE);
  wire hit_ctrl = addr_q == 10'h000;
  wire hit_weights = addr_q == 10'h001;
  wire hit_credit_init = addr_q == 10'h002;
  wire hit_tokens = addr_q == 10'h003;
  wire hit_status = addr_q == 10'h004;
  wire hit_credits = addr_q == 10'h005;
  wire hit_counter = addr_q[11:7] == 5'b00010 && addr_q[3:2] != 2'b11;
  wire hit_config = hit_ctrl | hit_weights | hit_credit_init;
  wire needs_clk = (hit_tokens | hit_counter | (hit_credits & ~write_q));
  wire config_write = access_phase & write_q & hit_config & ~(link_state == LINK_REQUEST & ~main_in_reset);

  reg [2:0]  operation;
  reg [31:0] local_data;

  always @(*) begin
    if (hit_tokens)
      operation = write_q ? OP_TOKEN_ADD : OP_TOKEN_READ;
    else if (hit_credits)
      operation = OP_CREDIT_READ;
    else
      operation = write_q ? OP_COUNTER_CLEAR : OP_COUNTER_READ;

    if (hit_ctrl)
      local_data = {31'd0, config_ctrl};
    else if (hit_weights)
      local_data = config_weights;
    else if (hit_credit_init)
      local_data = {24'd0, config_credit_init};
    else if (hit_status)
      local_data = {30'd0, main_loaded_seen, main_in_reset};
    else
      local_data = 32'd0;
  end

  // Serve the access
  always @(posedge apb_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
      config_ctrl <= 1'b0;
      config_weights <= 32'h11111111;
      config_credit_init <= 8'h10;
      config_started <= 1'b0;
      access_request <= 1'b0;
      access_operation <= OP_TOKEN_READ;
      access_index <= 5'd0;
      access_value <= 16'd0;
    end else begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      case (state)
        IDLE: begin
          if (access_phase) begin
            if (hit_config) begin
              // Configuration: update, then wait for the transfer to clk
              if (!write_q) begin
                ready_q <= 1'b1;
                rdata_q <= local_data;
                state <= DONE;
              end else if (config_write) begin
                if (hit_ctrl)
                  config_ctrl <= wdata_q[0];
                if (hit_weights)
                  config_weights <= wdata_q;
                if (hit_credit_init)
                  config_credit_init <= wdata_q[7:0];
                config_started <= 1'b0;
                if (main_in_reset) begin
                  ready_q <= 1'b1;
                  rdata_q <= 32'd0;
                  state <= DONE;
                end else begin
                  state <= CONFIG_WAIT;
                end
              end
            end else if (needs_clk) begin
              // Counters, tokens and credits: ask clk, which must be running
              if (main_in_reset) begin
                ready_q <= 1'b1;
                slverr_q <= 1'b1;
                rdata_q <= 32'd0;
                state <= DONE;
              end else if (!access_acknowledge_seen) begin
                access_request <= 1'b1;
                access_operation <= operation;
                access_index <= {addr_q[6:4], addr_q[3:2]};
                access_value <= wdata_q[15:0];
                state <= ACCESS_WAIT;
              end
            end else begin
              // Status, credit writes and unmapped addresses
              ready_q <= 1'b1;
              slverr_q <= ~(hit_status | hit_credits);
              rdata_q <= write_q ? 32'd0 : local_data;
              state <= DONE;
            end
          end
        end

        CONFIG_WAIT: begin
          if (link_state == LINK_REQUEST)
            config_started <= 1'b1;
          if (main_in_reset || (config_started && link_state != LINK_REQUEST)) begin
            ready_q <= 1'b1;
            rdata_q <= 32'd0;
            state <= DONE;
          end
        end

        ACCESS_WAIT: begin
          if (main_in_reset) begin
            access_request <= 1'b0;
            ready_q <= 1'b1;
            slverr_q <= 1'b1;
            rdata_q <= 32'd0;
            state <= DONE;
          end else if (access_acknowledge_seen) begin
            access_request <= 1'b0;
            ready_q <= 1'b1;
            rdata_q <= (access_operation == OP_TOKEN_ADD || access_operation == OP_COUNTER_CLEAR) ? 32'd0 : {16'd0, access_result};
            state <= DONE;
          end
        end

        default: begin
          if (!enable_q)
            state <= IDLE;
        end
      endcase
    end
  end

  // Send the configuration to clk after a write or when clk asks for it
  always @(posedge apb_clk) begin
    if (!rst_n) begin
      link_state <= LINK_IDLE;
      config_request <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (!main_in_reset && !config_acknowledge_seen && (config_pending || !main_loaded_seen)) begin
            config_request <= 1'b1;
            link_state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (main_in_reset || config_acknowledge_seen) begin
            config_request <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        default: begin
          if (!config_acknowledge_seen)
            link_state <= LINK_IDLE;
        end
      endcase

      if (config_write)
        config_pending <= 1'b1;
      else if (link_state == LINK_IDLE && !main_in_reset && !config_acknowledge_seen)
        config_pending <= 1'b0;
      else if (link_state == LINK_REQUEST && main_in_reset)
        config_pending <= 1'b1;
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

  always @(posedge apb_clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      reset_seen <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  // Check that the held data stays stable through a request
  always @(posedge apb_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(config_write && link_state == LINK_REQUEST && !main_in_reset))
        else $error("apb_registers: configuration changed during a transfer");
      assert (!(access_request && state != ACCESS_WAIT))
        else $error("apb_registers: request left high outside an access");
    end
  end
`endif

endmodule
