// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 0
);

  localparam int CHAINS = TOP_LEVEL ? 12 : 4;
  localparam real HALF_PERIOD = 2.5;

  // Shift pattern: random bits, then a one between two runs of zeros, then random bits again
  localparam int RANDOM_BITS = 64;
  localparam int GAP = 32;
  localparam int WALK_AT = RANDOM_BITS + GAP;
  localparam int EXTRA_SHIFTS = WALK_AT + GAP + 72;

  logic clk;
  logic apb_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : g_top
    accordion_rsp dut (
      .clk (clk),
      .rst_n (1'b1),
      .vault0_valid (1'b0), .vault0_ready (), .vault0_data ('0), .vault0_check ('0),
      .vault0_tag ('0), .vault0_beat ('0), .vault0_last (1'b0),
      .vault1_valid (1'b0), .vault1_ready (), .vault1_data ('0), .vault1_check ('0),
      .vault1_tag ('0), .vault1_beat ('0), .vault1_last (1'b0),
      .vault2_valid (1'b0), .vault2_ready (), .vault2_data ('0), .vault2_check ('0),
      .vault2_tag ('0), .vault2_beat ('0), .vault2_last (1'b0),
      .vault3_valid (1'b0), .vault3_ready (), .vault3_data ('0), .vault3_check ('0),
      .vault3_tag ('0), .vault3_beat ('0), .vault3_last (1'b0),
      .vault4_valid (1'b0), .vault4_ready (), .vault4_data ('0), .vault4_check ('0),
      .vault4_tag ('0), .vault4_beat ('0), .vault4_last (1'b0),
      .vault5_valid (1'b0), .vault5_ready (), .vault5_data ('0), .vault5_check ('0),
      .vault5_tag ('0), .vault5_beat ('0), .vault5_last (1'b0),
      .vault6_valid (1'b0), .vault6_ready (), .vault6_data ('0), .vault6_check ('0),
      .vault6_tag ('0), .vault6_beat ('0), .vault6_last (1'b0),
      .vault7_valid (1'b0), .vault7_ready (), .vault7_data ('0), .vault7_check ('0),
      .vault7_tag ('0), .vault7_beat ('0), .vault7_last (1'b0),
      .frame_data (),
      .frame_valid (),
      .frame_credit (1'b0),
      .apb_clk (apb_clk),
      .apb_rst_n (1'b1),
      .apb_sel (1'b0),
      .apb_enable (1'b0),
      .apb_write (1'b0),
      .apb_addr ('0),
      .apb_wdata ('0),
      .apb_rdata (),
      .apb_ready (),
      .apb_slverr (),
      .scan_en (1'b1),
      .test_mode (1'b1),
      .scan_in (scan_in),
      .scan_out (scan_out)
    );
  end else begin : g_partition
    vault_partition dut (
      .clk (clk),
      .rst_n (1'b1),
      .vault_id (3'd0),
      .vault_valid (1'b0),
      .vault_data ('0),
      .vault_check ('0),
      .vault_tag ('0),
      .vault_beat ('0),
      .vault_last (1'b0),
      .vault_ready (),
      .pkt_start (),
      .pkt_length0 (),
      .pkt_length1 (),
      .pkt_lanes ('0),
      .pkt_flit (),
      .pkt_valid (),
      .pkt_tail (),
      .event_corrected (),
      .event_uncorrectable (),
      .event_protocol (),
      .scan_en (1'b1),
      .test_mode (1'b1),
      .scan_in (scan_in),
      .scan_out (scan_out)
    );
  end

  // Chains as the netlist gives them
  int length [CHAINS];
  bit inverting [CHAINS];
  int clock_of [CHAINS];

  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // Read the chain file written from the netlist
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    int clock_index;
    int rows = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain file, give +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain file %s", path);
    while ($fscanf(file, "%d %d %d %d", chain, flops, parity, clock_index) == 4) begin
      if (chain < 0 || chain >= CHAINS || clock_index < 0 || clock_index > 1 || flops < 1)
        $fatal(1, "bad row in %s: %0d %0d %0d %0d", path, chain, flops, parity, clock_index);
      length[chain] = flops;
      inverting[chain] = parity[0];
      clock_of[chain] = clock_index;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "%s holds %0d chains, the design has %0d", path, rows, CHAINS);
  endtask

  // Shift every chain of one clock, with the other clock stopped
  task automatic shift(int clock_index);
    int longest = 0;
    int shifts;
    logic [CHAINS-1:0] held;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] == clock_index && length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0)
      return;
    shifts = longest + EXTRA_SHIFTS;
    $display("shifting the %s chains %0d times", clock_index ? "apb_clk" : "clk", shifts);

    // Draw the pattern of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] != clock_index)
        continue;
      sent[chain].delete();
      seen[chain].delete();
      for (int index = 0; index < shifts; index++) begin
        if (index < RANDOM_BITS || index > WALK_AT + GAP)
          sent[chain].push_back(bit'($urandom_range(1)));
        else
          sent[chain].push_back(index == WALK_AT);
      end
    end

    held = scan_out;
    for (int index = 0; index < shifts; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock_index)
          scan_in[chain] = sent[chain][index];
      end
      #(HALF_PERIOD);

      // Sample before the edge, and hold the chains of the other clock still
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock_index)
          seen[chain].push_back(scan_out[chain]);
        else if (scan_out[chain] !== held[chain] && failures < 50)
          fail($sformatf("chain %0d moved while only %s ran", chain, clock_index ? "apb_clk" : "clk"));
      end
      if (clock_index)
        apb_clk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD);
      apb_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  // Compare one chain's output with its pattern
  task automatic check(int chain);
    int shifts = seen[chain].size();
    int arrival = -1;
    int walk = -1;
    logic background;
    int wrong = 0;
    bit alone;

    // Find the first known bit, which is the first bit shifted in
    for (int index = 0; index < shifts; index++) begin
      if (!$isunknown(seen[chain][index])) begin
        arrival = index;
        break;
      end
    end

    // Find the one between runs of zeros, whatever the polarity
    for (int index = GAP; index + GAP < shifts && arrival >= 0; index++) begin
      if (index < arrival + GAP || $isunknown(seen[chain][index]))
        continue;
      background = seen[chain][index - 1];
      alone = seen[chain][index] === !background;
      for (int offset = 1; offset <= GAP && alone; offset++) begin
        if (seen[chain][index - offset] !== background || seen[chain][index + offset] !== background)
          alone = 0;
      end
      if (alone) begin
        walk = index - WALK_AT;
        break;
      end
    end

    // Every bit after the first arrival must be the bit sent, with the chain's polarity
    for (int index = length[chain]; index < shifts; index++) begin
      if (seen[chain][index] !== (sent[chain][index - length[chain]] ^ inverting[chain])) begin
        if (wrong < 5)
          fail($sformatf("chain %0d: bit %0d out is %b, bit %0d in was %b", chain, index, seen[chain][index],
            index - length[chain], sent[chain][index - length[chain]]));
        wrong++;
      end
    end

    if (arrival != length[chain])
      fail($sformatf("chain %0d: first bit out after %0d shifts, the netlist has %0d scan flops", chain, arrival,
        length[chain]));
    if (walk != length[chain])
      fail($sformatf("chain %0d: the one came out after %0d shifts, the netlist has %0d scan flops", chain, walk,
        length[chain]));
    else if (background !== inverting[chain])
      fail($sformatf("chain %0d: polarity %s, the netlist says %s", chain, background ? "inverted" : "kept",
        inverting[chain] ? "inverted" : "kept"));
    $display("chain %0d (%s): %0d scan flops, first bit after %0d shifts, one after %0d, %s, %0d wrong bits of %0d: %s",
      chain, clock_of[chain] ? "apb_clk" : "clk", length[chain], arrival, walk,
      inverting[chain] ? "inverting" : "not inverting", wrong, shifts - length[chain],
      (arrival == length[chain] && walk == length[chain] && wrong == 0 && background === inverting[chain]) ?
      "pass" : "FAIL");
  endtask

  initial begin
    int seed;
    seed = 1;
    clk = 1'b0;
    apb_clk = 1'b0;
    scan_in = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    $display("scan shift of %s, %0d chains, seed %0d", TOP_LEVEL ? "accordion_rsp" : "vault_partition", CHAINS, seed);

    // Shift each clock's chains from the unknown start
    for (int clock_index = 0; clock_index < 2; clock_index++) begin
      shift(clock_index);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock_index)
          check(chain);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL, %0d faults", failures);
    $finish;
  end

endmodule
