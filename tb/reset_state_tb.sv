// Reset state testbench

`timescale 1ns/1ps

module reset_state_tb;

  localparam real CLK_HALF = 0.3545;
  localparam real APB_HALF = 5.0;
  localparam int APB_BOUND = 64;
  localparam int BEAT_BOUND = 400;
  localparam int SHOWN = 20;

  // Register map and reset values
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_INIT = 12'h008;
  localparam logic [11:0] ADDR_TOKENS = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CREDITS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] RESET_WEIGHTS = 32'h11111111;
  localparam logic [31:0] RESET_CREDIT_INIT = 32'h00000010;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic [7:0] vault_valid;
  wire [7:0] vault_ready;
  logic [8:0] vault_tag [8];
  logic [7:0] vault_last;
  wire [511:0] frame_data;
  wire [3:0] frame_valid;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [11:0] scan_out;

  // Every beat is all zeros, a valid codeword, so only the tag and last differ
  accordion_rsp dut (
    .clk (clk),
    .rst_n (rst_n),
    .vault0_valid (vault_valid[0]), .vault0_ready (vault_ready[0]), .vault0_data ('0), .vault0_check ('0),
    .vault0_tag (vault_tag[0]), .vault0_beat ('0), .vault0_last (vault_last[0]),
    .vault1_valid (vault_valid[1]), .vault1_ready (vault_ready[1]), .vault1_data ('0), .vault1_check ('0),
    .vault1_tag (vault_tag[1]), .vault1_beat ('0), .vault1_last (vault_last[1]),
    .vault2_valid (vault_valid[2]), .vault2_ready (vault_ready[2]), .vault2_data ('0), .vault2_check ('0),
    .vault2_tag (vault_tag[2]), .vault2_beat ('0), .vault2_last (vault_last[2]),
    .vault3_valid (vault_valid[3]), .vault3_ready (vault_ready[3]), .vault3_data ('0), .vault3_check ('0),
    .vault3_tag (vault_tag[3]), .vault3_beat ('0), .vault3_last (vault_last[3]),
    .vault4_valid (vault_valid[4]), .vault4_ready (vault_ready[4]), .vault4_data ('0), .vault4_check ('0),
    .vault4_tag (vault_tag[4]), .vault4_beat ('0), .vault4_last (vault_last[4]),
    .vault5_valid (vault_valid[5]), .vault5_ready (vault_ready[5]), .vault5_data ('0), .vault5_check ('0),
    .vault5_tag (vault_tag[5]), .vault5_beat ('0), .vault5_last (vault_last[5]),
    .vault6_valid (vault_valid[6]), .vault6_ready (vault_ready[6]), .vault6_data ('0), .vault6_check ('0),
    .vault6_tag (vault_tag[6]), .vault6_beat ('0), .vault6_last (vault_last[6]),
    .vault7_valid (vault_valid[7]), .vault7_ready (vault_ready[7]), .vault7_data ('0), .vault7_check ('0),
    .vault7_tag (vault_tag[7]), .vault7_beat ('0), .vault7_last (vault_last[7]),
    .frame_data (frame_data),
    .frame_valid (frame_valid),
    .frame_credit (1'b0),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_sel (apb_sel),
    .apb_enable (apb_enable),
    .apb_write (apb_write),
    .apb_addr (apb_addr),
    .apb_wdata (apb_wdata),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('0),
    .scan_out (scan_out)
  );

  int failures = 0;
  int unknown_clk = 0;
  int unknown_apb = 0;
  int clk_cycles = 0;
  int apb_cycles = 0;
  int flits = 0;
  bit clk_released = 0;
  bit apb_released = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= SHOWN)
      $error("%s", message);
  endfunction

  // Clocks, running from the start
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.0;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // Check the clk outputs in the middle of every cycle after rst_n is released
  always @(negedge clk) begin
    if (clk_released) begin
      clk_cycles++;
      if ($isunknown({vault_ready, frame_valid, frame_data})) begin
        unknown_clk++;
        if ($isunknown(vault_ready))
          fail($sformatf("cycle %0d after rst_n: vault ready %b", clk_cycles, vault_ready));
        if ($isunknown(frame_valid))
          fail($sformatf("cycle %0d after rst_n: frame_valid %b", clk_cycles, frame_valid));
        if ($isunknown(frame_data))
          fail($sformatf("cycle %0d after rst_n: frame_data has unknown bits, frame_valid %b", clk_cycles,
            frame_valid));
      end
      flits += $countones(frame_valid);
    end
  end

  // Check the APB outputs in the middle of every cycle after apb_rst_n is released
  always @(negedge apb_clk) begin
    if (apb_released) begin
      apb_cycles++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        unknown_apb++;
        fail($sformatf("apb_clk cycle %0d after apb_rst_n: apb_ready %b, apb_slverr %b", apb_cycles, apb_ready,
          apb_slverr));
      end
    end
  end

  // One APB access, driven between edges
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1 && waits < APB_BOUND) begin
      @(negedge apb_clk);
      waits++;
    end
    if (waits >= APB_BOUND)
      fail($sformatf("access to %h did not end within %0d cycles", addr, APB_BOUND));
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(posedge apb_clk);
    #(APB_HALF / 2);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Read a register and compare the bits under the mask
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b0, addr, '0, rdata, slverr);
    if ($isunknown({rdata, slverr}))
      fail($sformatf("%s reads %h with apb_slverr %b", name, rdata, slverr));
    else if (slverr)
      fail($sformatf("%s ends with apb_slverr", name));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", name, rdata & mask, expected & mask));
    else
      $display("%s reads %h", name, rdata);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string name);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write of %s ends with apb_slverr %b", name, slverr));
  endtask

  // Offer one single-beat response on a vault until it is taken
  task automatic send_beat(int vault);
    int waits = 0;
    @(negedge clk);
    vault_tag[vault] = 9'(vault + 1);
    vault_last[vault] = 1'b1;
    vault_valid[vault] = 1'b1;
    while (vault_ready[vault] !== 1'b1 && waits < BEAT_BOUND) begin
      @(negedge clk);
      waits++;
    end
    if (waits >= BEAT_BOUND)
      fail($sformatf("vault %0d did not take its beat within %0d cycles", vault, BEAT_BOUND));
    @(negedge clk);
    vault_valid[vault] = 1'b0;
    vault_last[vault] = 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    logic slverr;
    int polls;
    int reset_cycles;
    int apb_reset_cycles;

    $timeformat(-9, 3, " ns", 0);

    // Hold rst_n by default until apb_clk has made three edges in reset. Released earlier, clk's
    // logic samples the configuration request before the APB reset pipeline has cleared it, and
    // four states cannot show that the request can then only fall.
    reset_cycles = 48;
    apb_reset_cycles = 5;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));

    // Drive every input from the start, with both resets asserted
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    vault_valid = '0;
    vault_last = '0;
    for (int vault = 0; vault < 8; vault++)
      vault_tag[vault] = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    $display("reset state: both resets asserted from an unknown state, rst_n for %0d clk cycles, apb_rst_n for %0d apb_clk cycles",
      reset_cycles, apb_reset_cycles);

    // Release the resets in the order that their lengths give
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        clk_released = 1'b1;
        $display("rst_n released at %0t", $time);
      end
      begin
        repeat (apb_reset_cycles) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_released = 1'b1;
        $display("apb_rst_n released at %0t", $time);
      end
    join

    // Wait for the reload to reach clk
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, status, slverr);
      polls++;
    end while (status[1] !== 1'b1 && polls < 20);
    if (status[1] !== 1'b1)
      fail($sformatf("the configuration was not loaded on clk, STATUS %h", status));
    else
      $display("configuration loaded on clk after %0d STATUS reads", polls);

    // Read every register that has a reset value
    expect_read(ADDR_CTRL, '0, '1, "CTRL");
    expect_read(ADDR_WEIGHTS, RESET_WEIGHTS, '1, "WEIGHTS");
    expect_read(ADDR_CREDIT_INIT, RESET_CREDIT_INIT, '1, "CREDIT_INIT");
    expect_read(ADDR_TOKENS, '0, '1, "TOKENS");
    expect_read(ADDR_STATUS, 32'h2, '1, "STATUS");
    expect_read(ADDR_CREDITS, RESET_CREDIT_INIT, '1, "CREDITS");
    for (int vault = 0; vault < 8; vault++) begin
      expect_read(ADDR_COUNTERS + 12'(16 * vault), '0, '1, $sformatf("CORRECTED%0d", vault));
      expect_read(ADDR_COUNTERS + 12'(16 * vault + 4), '0, '1, $sformatf("UNCORRECTABLE%0d", vault));
      expect_read(ADDR_COUNTERS + 12'(16 * vault + 8), '0, '1, $sformatf("PROTOCOL%0d", vault));
    end

    // Send one single-beat response on every vault over the enabled link
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    for (int vault = 0; vault < 8; vault++) begin
      fork
        automatic int index = vault;
        send_beat(index);
      join_none
    end
    wait fork;
    repeat (100) @(negedge clk);
    if (flits != 16)
      fail($sformatf("%0d FLITs left on the link, 16 expected from eight single-beat responses", flits));
    expect_read(ADDR_CREDITS, '0, '0, "CREDITS after the traffic");

    $display("checked %0d clk cycles after rst_n and %0d apb_clk cycles after apb_rst_n, %0d FLITs sent",
      clk_cycles, apb_cycles, flits);
    $display("cycles with unknown outputs: %0d of clk, %0d of apb_clk", unknown_clk, unknown_apb);
    if (failures == 0)
      $display("RESET STATE PASS");
    else
      $display("RESET STATE FAIL, %0d faults", failures);
    $finish;
  end

endmodule
