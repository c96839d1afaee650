// Response packer testbench

`timescale 1ns/1ps

module accordion_tb;
  import accordion_model::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_INIT = 12'h008;
  localparam logic [11:0] ADDR_TOKENS = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CREDITS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  localparam int APB_BOUND = 30;
  localparam int GENERATOR_TAGS = 256;
  localparam int SCRIPT_TAG_BASE = 256;

  // Pins
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic [7:0] vault_valid;
  wire [7:0] vault_ready;
  logic [127:0] vault_data [8];
  logic [15:0] vault_check [8];
  logic [8:0] vault_tag [8];
  logic [2:0] vault_beat [8];
  logic [7:0] vault_last;
  wire [511:0] frame_data;
  wire [3:0] frame_valid;
  logic frame_credit;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  // Present every input a fixed delay after its clock edge. A netlist's clock tree reaches its flops some delta
  // cycles after the edge, and an input that changed at the edge itself could be taken one edge early there.
  localparam realtime CLK_INPUT_DELAY = 0.1;
  localparam realtime APB_INPUT_DELAY = 4.0;

  logic [7:0] vault_valid_pin = '0;
  logic [127:0] vault_data_pin [8] = '{default: '0};
  logic [15:0] vault_check_pin [8] = '{default: '0};
  logic [8:0] vault_tag_pin [8] = '{default: '0};
  logic [2:0] vault_beat_pin [8] = '{default: '0};
  logic [7:0] vault_last_pin = '0;
  logic frame_credit_pin = 1'b0;
  logic apb_sel_pin = 1'b0;
  logic apb_enable_pin = 1'b0;
  logic apb_write_pin = 1'b0;
  logic [11:0] apb_addr_pin = '0;
  logic [31:0] apb_wdata_pin = '0;

  always @(posedge clk) begin
    #(CLK_INPUT_DELAY);
    vault_valid_pin = vault_valid;
    vault_last_pin = vault_last;
    vault_data_pin = vault_data;
    vault_check_pin = vault_check;
    vault_tag_pin = vault_tag;
    vault_beat_pin = vault_beat;
    frame_credit_pin = frame_credit;
  end

  always @(posedge apb_clk) begin
    #(APB_INPUT_DELAY);
    apb_sel_pin = apb_sel;
    apb_enable_pin = apb_enable;
    apb_write_pin = apb_write;
    apb_addr_pin = apb_addr;
    apb_wdata_pin = apb_wdata;
  end

  accordion_rsp dut (
    .clk (clk),
    .rst_n (rst_n),
    .vault0_valid (vault_valid_pin[0]),
    .vault0_ready (vault_ready[0]),
    .vault0_data (vault_data_pin[0]),
    .vault0_check (vault_check_pin[0]),
    .vault0_tag (vault_tag_pin[0]),
    .vault0_beat (vault_beat_pin[0]),
    .vault0_last (vault_last_pin[0]),
    .vault1_valid (vault_valid_pin[1]),
    .vault1_ready (vault_ready[1]),
    .vault1_data (vault_data_pin[1]),
    .vault1_check (vault_check_pin[1]),
    .vault1_tag (vault_tag_pin[1]),
    .vault1_beat (vault_beat_pin[1]),
    .vault1_last (vault_last_pin[1]),
    .vault2_valid (vault_valid_pin[2]),
    .vault2_ready (vault_ready[2]),
    .vault2_data (vault_data_pin[2]),
    .vault2_check (vault_check_pin[2]),
    .vault2_tag (vault_tag_pin[2]),
    .vault2_beat (vault_beat_pin[2]),
    .vault2_last (vault_last_pin[2]),
    .vault3_valid (vault_valid_pin[3]),
    .vault3_ready (vault_ready[3]),
    .vault3_data (vault_data_pin[3]),
    .vault3_check (vault_check_pin[3]),
    .vault3_tag (vault_tag_pin[3]),
    .vault3_beat (vault_beat_pin[3]),
    .vault3_last (vault_last_pin[3]),
    .vault4_valid (vault_valid_pin[4]),
    .vault4_ready (vault_ready[4]),
    .vault4_data (vault_data_pin[4]),
    .vault4_check (vault_check_pin[4]),
    .vault4_tag (vault_tag_pin[4]),
    .vault4_beat (vault_beat_pin[4]),
    .vault4_last (vault_last_pin[4]),
    .vault5_valid (vault_valid_pin[5]),
    .vault5_ready (vault_ready[5]),
    .vault5_data (vault_data_pin[5]),
    .vault5_check (vault_check_pin[5]),
    .vault5_tag (vault_tag_pin[5]),
    .vault5_beat (vault_beat_pin[5]),
    .vault5_last (vault_last_pin[5]),
    .vault6_valid (vault_valid_pin[6]),
    .vault6_ready (vault_ready[6]),
    .vault6_data (vault_data_pin[6]),
    .vault6_check (vault_check_pin[6]),
    .vault6_tag (vault_tag_pin[6]),
    .vault6_beat (vault_beat_pin[6]),
    .vault6_last (vault_last_pin[6]),
    .vault7_valid (vault_valid_pin[7]),
    .vault7_ready (vault_ready[7]),
    .vault7_data (vault_data_pin[7]),
    .vault7_check (vault_check_pin[7]),
    .vault7_tag (vault_tag_pin[7]),
    .vault7_beat (vault_beat_pin[7]),
    .vault7_last (vault_last_pin[7]),
    .frame_data (frame_data),
    .frame_valid (frame_valid),
    .frame_credit (frame_credit_pin),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_sel (apb_sel_pin),
    .apb_enable (apb_enable_pin),
    .apb_write (apb_write_pin),
    .apb_addr (apb_addr_pin),
    .apb_wdata (apb_wdata_pin),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  random_source rng;
  vault_model models [8];

  // Run state
  int trace_vault;
  longint cycle;
  int errors;
  bit main_started;
  int edges_in_reset;
  bit finishing;

  // Vault drivers
  bit presenting [8];
  beat_t current [8];
  beat_t script [8][$];
  longint transfers [8];
  longint recent_transfers [8][$];
  longint last_transfer [8];
  longint first_transfer_after_reset [8];
  bit gen_on [8];
  int gen_left [8];
  int gen_max_open [8];
  int gen_min_length [8];
  int gen_max_length [8];
  int gen_gap [8];
  int gen_single [8];
  int gen_double [8];
  int act_tag [8][8];
  int act_length [8][8];
  int act_next [8][8];
  int act_count [8];
  int next_tag [8];
  int pace [8];
  int pace_wait [8];
  beat_t last_taken [8];

  // Link controller
  int credits;
  bit reset_credit_pulse;
  int credit_delay;
  bit credit_hold;
  int withheld;
  longint credit_due [$];
  longint pulse_log [$];
  longint frames_sent;
  longint lanes_sent;
  longint frames_since_reset;
  longint last_frame_cycle;

  // Packet parser
  int flits_left;
  int packet_index;
  int packet_length;
  logic [8:0][127:0] packet_flits;
  logic [15:0] expected_sequence;
  longint packets_received;
  longint packets_since_reset;
  longint vault_packets [8];

  // Return tokens
  token_model token_pool;

  // Shadow of the APB registers
  logic [31:0] ctrl_value;
  logic [31:0] weights_value;
  logic [31:0] credit_init_value;
  bit enabled_since_reset;

  // Measurement windows
  bit window_on;
  bit window_full_required;
  bit window_two_tails;
  longint window_cycles;
  longint window_lanes;
  longint window_frames;
  longint window_partial;
  bit fill_check;
  bit fill_started;
  int backlog_left;
  longint backlog_frames;
  longint backlog_lanes;
  longint backlog_order;
  longint vault_backlog_done [8];
  int vault_unstarted [8];
  int others_started [8];
  bit probe_on;
  longint probe_start [8];
  longint probe_closure [8];
  bit latency_on;
  int latency_max;
  int latency_count;
  longint latency_sum;

  // Report one failed check, and give up once the failures are too many to read
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 200 && !finishing) finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Print the verdict as the last line and stop
  function automatic void finish_run();
    finishing = 1;
    $display("summary: %0d packets, %0d frames, %0d lanes, %0d errors", packets_received, frames_sent,
             lanes_sent, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever begin
      #5 apb_clk = 1'b1;
      #5 apb_clk = 1'b0;
    end
  end

  // Main clock: vault drivers, link controller and packet checker
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!finishing) begin
      if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (!rst_n) begin
        for (int v = 0; v < 8; v++) begin
          if (vault_ready[v] !== 1'b0) fail($sformatf("vault%0d_ready is not low while rst_n is low", v));
        end
        edges_in_reset++;
        if (main_started && edges_in_reset >= 4 && frame_valid !== 4'h0) begin
          fail($sformatf("frame_valid is %b on the edge %0d after rst_n fell", frame_valid, edges_in_reset));
        end
        frame_credit <= reset_credit_pulse;
        reset_credit_pulse = 0;
      end else if (main_started) begin
        monitor_frame();
        drive_credit();
      end
      drive_vaults();
    end
  end

  // Reset of clk's logic: the design forgets everything
  always @(negedge rst_n) begin
    #1ps;
    if (main_started) begin
      for (int v = 0; v < 8; v++) begin
        if (vault_ready[v] !== 1'b0) fail($sformatf("vault%0d_ready stays high after rst_n falls", v));
      end
    end
    main_reset_state();
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_ready !== 1'b0) fail("apb_ready is not low while apb_rst_n is low");
  end

  always @(negedge apb_rst_n) begin
    #1ps;
    if (apb_ready !== 1'b0) fail("apb_ready stays high after apb_rst_n falls");
    ctrl_value = 32'h0;
    weights_value = 32'h11111111;
    credit_init_value = 32'h10;
  end

  function automatic void main_reset_state();
    for (int v = 0; v < 8; v++) begin
      models[v].reset();
      script[v].delete();
      presenting[v] = 0;
      act_count[v] = 0;
      first_transfer_after_reset[v] = -1;
    end
    frame_credit = 1'b0;
    edges_in_reset = 0;
    credits = int'(credit_init_value[7:0]);
    credit_due.delete();
    pulse_log.delete();
    withheld = 0;
    flits_left = 0;
    expected_sequence = 16'h0;
    token_pool.reset();
    frames_since_reset = 0;
    packets_since_reset = 0;
    backlog_left = 0;
    enabled_since_reset = ctrl_value[0];
  endfunction

  // Vault drivers
  function automatic beat_t make_beat(int tag, int index, bit last, int single_percent, int double_percent);
    beat_t beat;
    int half;
    int first;
    int second;
    beat.tag = 9'(tag);
    beat.index = 3'(index);
    beat.last = last;
    beat.data = rng.wide();
    beat.check = beat_check(beat.data);
    half = rng.below(2);
    if (rng.chance(double_percent)) begin
      first = rng.below(72);
      second = (first + 1 + rng.below(71)) % 72;
      flip_bit(beat, half, first);
      flip_bit(beat, half, second);
    end else if (rng.chance(single_percent)) begin
      flip_bit(beat, half, rng.below(72));
    end
    return beat;
  endfunction

  // Flip bit 0..63 (data) or 64..71 (check) of one codeword of a beat
  function automatic void flip_bit(inout beat_t beat, input int half, input int position);
    if (position < 64) beat.data[64 * half + position] = ~beat.data[64 * half + position];
    else beat.check[8 * half + position - 64] = ~beat.check[8 * half + position - 64];
  endfunction

  function automatic void push_beat(int v, int tag, int index, bit last);
    script[v].push_back(make_beat(tag, index, last, 0, 0));
  endfunction

  // Queue a whole response for one vault
  function automatic void push_response(int v, int tag, int length);
    for (int b = 0; b < length; b++) push_beat(v, tag, b, b == length - 1);
  endfunction

  function automatic bit generator_tag_busy(int v, int tag);
    if (models[v].open_valid[tag]) return 1;
    for (int j = 0; j < act_count[v]; j++) begin
      if (act_tag[v][j] == tag) return 1;
    end
    return 0;
  endfunction

  function automatic bit generate_beat(int v, output beat_t beat);
    int tag;
    int j;
    beat = '0;
    if (!gen_on[v]) return 0;
    if (gen_left[v] != 0 && act_count[v] < gen_max_open[v] && (act_count[v] == 0 || rng.chance(40))) begin
      tag = -1;
      for (int n = 0; n < GENERATOR_TAGS && tag < 0; n++) begin
        if (!generator_tag_busy(v, (next_tag[v] + n) % GENERATOR_TAGS)) tag = (next_tag[v] + n) % GENERATOR_TAGS;
      end
      if (tag >= 0) begin
        next_tag[v] = (tag + 1) % GENERATOR_TAGS;
        act_tag[v][act_count[v]] = tag;
        act_length[v][act_count[v]] = rng.range(gen_min_length[v], gen_max_length[v]);
        act_next[v][act_count[v]] = 0;
        act_count[v]++;
        if (gen_left[v] > 0) gen_left[v]--;
      end
    end
    if (act_count[v] == 0) return 0;
    if (rng.chance(gen_gap[v])) return 0;
    j = rng.below(act_count[v]);
    beat = make_beat(act_tag[v][j], act_next[v][j], act_next[v][j] == act_length[v][j] - 1, gen_single[v],
                     gen_double[v]);
    act_next[v][j]++;
    if (act_next[v][j] == act_length[v][j]) begin
      act_count[v]--;
      act_tag[v][j] = act_tag[v][act_count[v]];
      act_length[v][j] = act_length[v][act_count[v]];
      act_next[v][j] = act_next[v][act_count[v]];
    end
    return 1;
  endfunction

  function automatic void drive_vaults();
    beat_t beat;
    for (int v = 0; v < 8; v++) begin
      if (rst_n && main_started && $isunknown(vault_ready[v])) fail($sformatf("vault%0d_ready is unknown", v));
      if (presenting[v] && vault_valid[v] && vault_ready[v] === 1'b1) begin
        if (v == trace_vault) note($sformatf("vault %0d takes tag %0d beat %0d last %b", v, current[v].tag,
                                             current[v].index, current[v].last));
        models[v].accept(current[v], cycle);
        transfers[v]++;
        last_transfer[v] = cycle;
        recent_transfers[v].push_back(cycle);
        if (recent_transfers[v].size() > 6) void'(recent_transfers[v].pop_front());
        if (first_transfer_after_reset[v] < 0) first_transfer_after_reset[v] = cycle;
        last_taken[v] = current[v];
        presenting[v] = 0;
        pace_wait[v] = pace[v];
      end
      if (!presenting[v] && pace_wait[v] > 0) begin
        pace_wait[v]--;
      end else if (!presenting[v]) begin
        if (script[v].size() > 0) begin
          current[v] = script[v].pop_front();
          presenting[v] = 1;
        end else if (generate_beat(v, beat)) begin
          current[v] = beat;
          presenting[v] = 1;
        end
      end
      vault_valid[v] <= presenting[v];
      if (presenting[v]) begin
        vault_data[v] <= current[v].data;
        vault_check[v] <= current[v].check;
        vault_tag[v] <= current[v].tag;
        vault_beat[v] <= current[v].index;
        vault_last[v] <= current[v].last;
      end else begin
        vault_data[v] <= rng.wide();
        vault_check[v] <= 16'(rng.next());
        vault_tag[v] <= 9'(rng.next());
        vault_beat[v] <= 3'(rng.next());
        vault_last[v] <= 1'(rng.next());
      end
    end
  endfunction

  // Link controller: one credit pulse per frame after credit_delay cycles
  function automatic void drive_credit();
    frame_credit <= 1'b0;
    if (!credit_hold && credit_due.size() > 0) begin
      if (credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        frame_credit <= 1'b1;
        credits++;
        pulse_log.push_back(cycle);
      end
    end
    while (pulse_log.size() > 0 && pulse_log[0] + 10 < cycle) void'(pulse_log.pop_front());
  endfunction

  function automatic void release_credits();
    for (int n = 0; n < withheld; n++) credit_due.push_back(cycle);
    withheld = 0;
    credit_hold = 0;
  endfunction

  function automatic int lane_count(logic [3:0] valid);
    case (valid)
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  // Check one frame as the link controller samples it
  function automatic void monitor_frame();
    logic [3:0] valid;
    int lanes;
    int starts;
    int available;
    valid = frame_valid;
    if ($isunknown(valid)) begin
      fail($sformatf("frame_valid is unknown (%b)", valid));
      return;
    end
    lanes = lane_count(valid);
    if (lanes < 0) begin
      fail($sformatf("frame_valid %b is not a prefix", valid));
      return;
    end
    for (int j = lanes; j < 4; j++) begin
      if (frame_data[128 * j +: 128] !== 128'h0) fail($sformatf("lane %0d is not valid but carries %h", j,
                                                                frame_data[128 * j +: 128]));
    end
    available = credits - pulse_log.size();
    starts = 0;
    if (lanes > 0) begin
      if (credits <= 0) fail("frame sent without a credit");
      credits--;
      if (credit_hold) withheld++;
      else credit_due.push_back(cycle + credit_delay);
      for (int j = 0; j < lanes; j++) starts += take_flit(frame_data[128 * j +: 128]);
      if (starts > 2) fail($sformatf("%0d packets start in one frame", starts));
      check_frame_tokens();
      frames_sent++;
      frames_since_reset++;
      last_frame_cycle = cycle;
      lanes_sent += lanes;
    end
    if (window_on) begin
      window_cycles++;
      window_lanes += lanes;
      if (lanes > 0) window_frames++;
      if (lanes != 4) begin
        window_partial++;
        if (window_full_required) fail($sformatf("frame of %0d lanes in a saturated window", lanes));
      end
    end
    if (fill_check && backlog_left > 0) begin
      if (lanes > 0) begin
        fill_started = 1;
        backlog_frames++;
        backlog_lanes += lanes;
      end
      if (lanes > 0 && lanes < 4) fail($sformatf("frame of %0d lanes while %0d packets wait", lanes, backlog_left));
      if (lanes == 0 && fill_started && available > 0) begin
        fail($sformatf("no frame while %0d packets wait and credits are free", backlog_left));
      end
    end
  endfunction

  // The tails of one frame take their tokens from the pool in lane order
  function automatic void check_frame_tokens();
    int tails;
    string carried;
    string expected;
    tails = token_pool.frame_tokens.size();
    carried = token_pool.frame_text();
    expected = token_pool.describe();
    if (!token_pool.end_frame()) fail($sformatf("frame tails carry %s tokens, but the pool holds %s", carried,
                                                expected));
    if (window_two_tails && tails != 2) fail($sformatf("frame of %0d tails where every frame must carry two", tails));
  endfunction

  // Take one FLIT in link order; returns 1 for a packet start
  function automatic int take_flit(logic [127:0] flit);
    logic [63:0] header;
    int vault;
    int length;
    response_t expected;
    if (flits_left > 0) begin
      packet_flits[packet_index] = flit;
      packet_index++;
      flits_left--;
      if (flits_left == 0) finish_packet();
      return 0;
    end
    header = flit[63:0];
    length = int'(header[15:12]);
    vault = int'(header[11:9]);
    if (header[63:19] != 0 || length < 1 || length > 8) begin
      fail($sformatf("FLIT %h is not a header where a packet must start", flit));
      return 0;
    end
    packet_flits = '0;
    packet_flits[0] = flit;
    packet_index = 1;
    note_start(vault, header[8:0]);
    packet_length = length;
    flits_left = length;
    if (latency_on) begin
      foreach (models[vault].pending[n]) begin
        if (models[vault].pending[n].tag == header[8:0]) begin
          expected = models[vault].pending[n];
          latency_count++;
          latency_sum += cycle - longint'(expected.done_cycle);
          if (cycle - longint'(expected.done_cycle) > latency_max) latency_max = int'(cycle - longint'(expected.done_cycle));
          break;
        end
      end
    end
    return 1;
  endfunction

  // Fairness of the merge: while a vault has a waiting packet, no more packets of other vaults start before its next
  // one than the sum of their weights; four more allow for the cycles before a partition announces a packet
  function automatic void note_start(int vault, logic [8:0] tag);
    int n;
    int bound;
    n = models[vault].oldest_of_tag(tag);
    if (n >= 0 && models[vault].pending[n].backlog && vault_unstarted[vault] > 0) vault_unstarted[vault]--;
    if (!fill_check) return;
    for (int v = 0; v < 8; v++) begin
      if (v == vault) begin
        others_started[v] = 0;
      end else if (vault_unstarted[v] > 0) begin
        others_started[v]++;
        bound = 4;
        for (int w = 0; w < 8; w++) begin
          if (w != v) bound += (weights_value[4 * w +: 4] == 0) ? 1 : int'(weights_value[4 * w +: 4]);
        end
        if (others_started[v] == bound + 1) fail($sformatf("vault %0d waits while %0d packets of other vaults start",
                                                           v, others_started[v]));
      end
    end
  endfunction

  // Check a whole packet against the expected responses
  function automatic void finish_packet();
    logic [63:0] header;
    logic [63:0] tail;
    logic [31:0] crc;
    logic [8:0][127:0] flits;
    response_t received;
    response_t expected;
    int vault;
    int found;
    header = packet_flits[0][63:0];
    tail = packet_flits[packet_length][127:64];
    vault = int'(header[11:9]);
    received = '0;
    received.vault = header[11:9];
    received.tag = header[8:0];
    received.length = header[15:12];
    received.corrected = header[16];
    received.uncorrectable = header[17];
    received.protocol = header[18];
    for (int k = 0; k < packet_length; k++) received.data[k] = {packet_flits[k + 1][63:0], packet_flits[k][127:64]};
    packets_received++;
    packets_since_reset++;
    if (vault == trace_vault) note($sformatf("packet of vault %0d tag %0d length %0d flags %b", vault, received.tag,
                                             received.length, header[18:16]));
    vault_packets[vault]++;
    if (probe_on && received.protocol && probe_closure[vault] < 0) begin
      probe_closure[vault] = transfers[vault] - probe_start[vault];
      if (probe_closure[vault] != SLOTS + 1) fail($sformatf(
          "vault %0d closed a response by rule e at its beat 0 number %0d, so it holds %0d slots, not %0d", vault,
          probe_closure[vault], probe_closure[vault] - 1, SLOTS));
    end

    // Check the tail
    if (tail[15:0] !== expected_sequence) begin
      fail($sformatf("vault %0d tag %0d: sequence number %0d, expected %0d", vault, received.tag, tail[15:0],
                     expected_sequence));
    end
    expected_sequence = tail[15:0] + 16'd1;
    if (tail[31:21] != 0) fail($sformatf("vault %0d tag %0d: tail bits 31:21 are %h", vault, received.tag, tail[31:21]));
    token_pool.tail(int'(tail[20:16]));
    crc = packet_crc(header, received.data, packet_length, tail[31:0]);
    if (crc !== tail[63:32]) begin
      fail($sformatf("vault %0d tag %0d length %0d: CRC %h, expected %h", vault, received.tag, packet_length,
                     tail[63:32], crc));
    end

    // Match the expected response of this vault and tag
    found = models[vault].take(received, expected);
    if (found == 2) fail($sformatf("vault %0d tag %0d: packet left ahead of an earlier response of its tag", vault,
                                   received.tag));
    if (found < 0) begin
      fail($sformatf("unexpected packet: vault %0d tag %0d length %0d flags %b", vault, received.tag,
                     received.length, {received.protocol, received.uncorrectable, received.corrected}));
      return;
    end
    if (found == 0) begin
      fail($sformatf("vault %0d tag %0d: received length %0d flags %b, expected length %0d flags %b", vault,
                     received.tag, received.length, {received.protocol, received.uncorrectable,
                     received.corrected}, expected.length, {expected.protocol, expected.uncorrectable,
                     expected.corrected}));
      for (int k = 0; k < packet_length; k++) begin
        if (received.data[k] !== expected.data[k]) begin
          fail($sformatf("vault %0d tag %0d beat %0d: data %h, expected %h", vault, received.tag, k,
                         received.data[k], expected.data[k]));
          break;
        end
      end
    end else begin
      flits = build_packet(expected, tail[15:0], tail[20:16]);
      for (int k = 0; k <= packet_length; k++) begin
        if (flits[k] !== packet_flits[k]) fail($sformatf("vault %0d tag %0d: FLIT %0d differs", vault, received.tag, k));
      end
    end
    if (expected.backlog) begin
      backlog_left--;
      backlog_order++;
      vault_backlog_done[vault] = backlog_order;
    end
  endfunction

  // Mark the pending responses that are surely complete in their slots: the last six beats of a vault may still
  // wait in its input FIFO and ingest stages behind a full slot table, and the last 20 cycles may still be in flight
  function automatic void mark_backlog();
    longint limit;
    backlog_left = 0;
    backlog_order = 0;
    fill_started = 0;
    backlog_frames = 0;
    backlog_lanes = 0;
    for (int v = 0; v < 8; v++) begin
      vault_backlog_done[v] = 0;
      vault_unstarted[v] = 0;
      others_started[v] = 0;
      limit = cycle - 20;
      if (recent_transfers[v].size() > 0 && recent_transfers[v][0] < limit) limit = recent_transfers[v][0];
      for (int n = 0; n < models[v].pending.size(); n++) begin
        if (longint'(models[v].pending[n].done_cycle) < limit) begin
          models[v].pending[n].backlog = 1;
          backlog_left++;
          vault_unstarted[v]++;
        end
      end
    end
  endfunction

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit slverr,
                            output int waits);
    if (!immediate) @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        waits = -1;
        break;
      end
      if (apb_ready === 1'b1) break;
      if (apb_ready !== 1'b0) fail("apb_ready is unknown during an access");
      waits++;
      if (waits > APB_BOUND) begin
        fail($sformatf("APB access to %h did not end within 32 cycles", addr));
        waits = -2;
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    if (waits == 0) fail($sformatf("APB access to %h ended without a wait state", addr));
    if (waits >= 0 && !write && slverr && rdata !== 32'h0) fail($sformatf("read of %h ends with apb_slverr and data %h",
                                                                         addr, rdata));
    if (waits >= 0 && $isunknown({rdata, slverr}) && !write) fail($sformatf("APB read of %h returns unknown bits", addr));
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
    int waits;
    apb_access(0, addr, 32'h0, 0, rdata, slverr, waits);
  endtask

  // Write a register and follow it in the shadow copy
  task automatic apb_store(input logic [11:0] addr, input logic [31:0] wdata, output bit slverr);
    logic [31:0] rdata;
    int waits;
    int outcome;
    if (addr == ADDR_TOKENS) token_pool.begin_write(int'(wdata[15:0]));
    apb_access(1, addr, wdata, 0, rdata, slverr, waits);
    if (addr == ADDR_TOKENS) begin
      outcome = (waits < 0) ? WRITE_ABANDONED : (slverr ? WRITE_REFUSED : WRITE_DONE);
      if (!token_pool.end_write(outcome)) fail("a TOKENS write ended with apb_slverr but its tokens reached the pool");
    end
    if (waits >= 0 && !slverr) note_config_write(addr, wdata);
  endtask

  function automatic void note_config_write(logic [11:0] addr, logic [31:0] wdata);
    if (addr[11:2] == ADDR_CTRL[11:2]) ctrl_value = wdata;
    else if (addr[11:2] == ADDR_WEIGHTS[11:2]) weights_value = wdata;
    else if (addr[11:2] == ADDR_CREDIT_INIT[11:2]) credit_init_value = wdata;
    else return;
    if (!enabled_since_reset && rst_n) credits = int'(credit_init_value[7:0]);
    if (ctrl_value[0]) enabled_since_reset = 1;
  endfunction

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    bit slverr;
    apb_read(addr, rdata, slverr);
    if (slverr) fail($sformatf("read of %s (%h) ends with apb_slverr", what, addr));
    else if ((rdata & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h", what, rdata & mask,
                                                                 expected & mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    bit slverr;
    apb_store(addr, wdata, slverr);
    if (slverr) fail($sformatf("write of %s (%h) ends with apb_slverr", what, addr));
  endtask

  // Read TOKENS while no tail leaves, and settle the model's pool on the value read
  task automatic expect_pool(input string what);
    logic [31:0] rdata;
    bit slverr;
    string expected;
    expected = token_pool.describe();
    apb_read(ADDR_TOKENS, rdata, slverr);
    if (slverr) fail($sformatf("read of %s ends with apb_slverr", what));
    else if (!token_pool.settle(int'(rdata[15:0]))) fail($sformatf("%s reads %h, expected %s", what, rdata[15:0],
                                                                   expected));
  endtask

  // Return credits from the link controller now
  function automatic void send_credits(int count);
    for (int n = 0; n < count; n++) credit_due.push_back(cycle);
  endfunction

  // Two configuration writes with no idle cycle between them
  task automatic back_to_back(input logic [11:0] first_addr, input logic [31:0] first_data,
                              input logic [11:0] second_addr, input logic [31:0] second_data);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1, first_addr, first_data, 0, rdata, slverr, waits);
    if (slverr || waits < 0) fail($sformatf("first back-to-back write to %h failed", first_addr));
    else note_config_write(first_addr, first_data);
    apb_access(1, second_addr, second_data, 1, rdata, slverr, waits);
    if (slverr || waits < 0) fail($sformatf("second back-to-back write to %h failed", second_addr));
    else note_config_write(second_addr, second_data);
  endtask

  task automatic add_tokens(int amount);
    expect_write(ADDR_TOKENS, 32'(amount), "TOKENS");
  endtask

  // Compare every error counter with the model
  task automatic check_counters(string when);
    for (int v = 0; v < 8; v++) begin
      expect_read(ADDR_COUNTERS + 12'(16 * v), 32'(models[v].corrected_count), 32'hffff,
                  $sformatf("CORRECTED%0d %s", v, when));
      expect_read(ADDR_COUNTERS + 12'(16 * v + 4), 32'(models[v].uncorrectable_count), 32'hffff,
                  $sformatf("UNCORRECTABLE%0d %s", v, when));
      expect_read(ADDR_COUNTERS + 12'(16 * v + 8), 32'(models[v].protocol_count), 32'hffff,
                  $sformatf("PROTOCOL%0d %s", v, when));
    end
  endtask

  task automatic clear_counters();
    for (int v = 0; v < 8; v++) begin
      for (int k = 0; k < 3; k++) expect_write(ADDR_COUNTERS + 12'(16 * v + 4 * k), 32'h0, "a counter clear");
      models[v].clear_counters();
    end
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pending_responses();
    int total;
    total = 0;
    for (int v = 0; v < 8; v++) total += models[v].pending.size();
    return total;
  endfunction

  function automatic bit traffic_done();
    for (int v = 0; v < 8; v++) begin
      if (presenting[v] || script[v].size() > 0 || act_count[v] > 0) return 0;
      if (gen_on[v] && gen_left[v] != 0) return 0;
    end
    return 1;
  endfunction

  function automatic int open_responses();
    int total;
    total = 0;
    for (int v = 0; v < 8; v++) total += models[v].open_count;
    return total;
  endfunction

  // Wait until every beat is sent and every expected packet has arrived
  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!(traffic_done() && pending_responses() == 0 && flits_left == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d responses missing, %0d beats queued after %0d cycles", what, pending_responses(),
                     script_beats(), limit));
      note($sformatf("link state: %0d credits, %0d due, %0d withheld, %0d FLITs of a packet to come, last frame %0d",
                     credits, credit_due.size(), withheld, flits_left, last_frame_cycle));
      for (int v = 0; v < 8; v++) begin
        foreach (models[v].pending[n]) begin
          if (n < 3) fail($sformatf("missing: vault %0d tag %0d length %0d flags %b", v, models[v].pending[n].tag,
                                    models[v].pending[n].length, {models[v].pending[n].protocol,
                                    models[v].pending[n].uncorrectable, models[v].pending[n].corrected}));
        end
      end
    end
    if (open_responses() != 0) fail($sformatf("%s: %0d responses are still open in the model", what, open_responses()));
  endtask

  function automatic int script_beats();
    int total;
    total = 0;
    for (int v = 0; v < 8; v++) total += script[v].size() + (presenting[v] ? 1 : 0);
    return total;
  endfunction

  task automatic wait_scripts(int limit, string what);
    int waited;
    waited = 0;
    while (script_beats() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: %0d beats not taken after %0d cycles", what, script_beats(), limit));
  endtask

  // Wait until every credit has come back
  task automatic wait_credits_home(int limit);
    int waited;
    waited = 0;
    while ((credit_due.size() > 0 || credit_hold) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic void generators(bit on, int max_open, int min_length, int max_length, int gap, int count);
    for (int v = 0; v < 8; v++) generator(v, on, max_open, min_length, max_length, gap, count);
  endfunction

  function automatic void generator(int v, bit on, int max_open, int min_length, int max_length, int gap, int count);
    gen_on[v] = on;
    gen_max_open[v] = max_open;
    gen_min_length[v] = min_length;
    gen_max_length[v] = max_length;
    gen_gap[v] = gap;
    gen_left[v] = count;
  endfunction

  function automatic void stop_generators();
    for (int v = 0; v < 8; v++) gen_left[v] = 0;
  endfunction

  // Reset both domains, then set the credit count and enable the link
  task automatic power_up(int credit_init, logic [31:0] weights);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #2.3 apb_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    #0.2 rst_n = 1'b1;
    main_started = 1;
    note("resets released");
    wait_loaded(200);
    expect_write(ADDR_CREDIT_INIT, 32'(credit_init), "CREDIT_INIT");
    if (weights != 32'h11111111) expect_write(ADDR_WEIGHTS, weights, "WEIGHTS");
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    note($sformatf("link enabled with %0d credits, weights %h", credit_init, weights));
  endtask

  // Poll STATUS until clk's logic is out of reset and holds its configuration
  task automatic wait_loaded(int limit);
    logic [31:0] rdata;
    bit slverr;
    for (int n = 0; n < limit; n++) begin
      apb_read(ADDR_STATUS, rdata, slverr);
      if (!slverr && rdata[1:0] == 2'b10) return;
    end
    fail($sformatf("STATUS did not show the configuration loaded (last %h)", rdata));
  endtask

  // End of every run: registers agree with the model
  task automatic final_checks();
    logic [31:0] rdata;
    bit slverr;
    wait_credits_home(2000);
    wait_cycles(20);
    if (credit_due.size() == 0 && !credit_hold) begin
      expect_read(ADDR_CREDITS, 32'(credits), 32'hff, "CREDITS at the end");
    end
    expect_pool("TOKENS at the end");
    check_counters("at the end");
    wait_cycles(100);
    if (pending_responses() != 0 || flits_left != 0) fail("packets are missing at the end");
  endtask

  // Steady flow tracking for the stall run
  bit stream_track [8];
  longint stream_first [8];
  longint stream_last [8];
  longint stream_count [8];

  always @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (stream_track[v] && vault_valid[v] && vault_ready[v] === 1'b1) begin
        if (stream_count[v] == 0) stream_first[v] = cycle;
        stream_last[v] = cycle;
        stream_count[v]++;
      end
    end
  end

  // Flip up to three positions of one half; -1 leaves a place unused
  function automatic void push_flipped(int v, int tag, int index, bit last, int half, int first, int second,
                                       int third);
    beat_t beat;
    beat = make_beat(tag, index, last, 0, 0);
    if (first >= 0) flip_bit(beat, half, first);
    if (second >= 0) flip_bit(beat, half, second);
    if (third >= 0) flip_bit(beat, half, third);
    script[v].push_back(beat);
  endfunction

  task automatic wait_backlog(int limit, string what);
    int waited;
    waited = 0;
    while (backlog_left > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (backlog_left > 0) fail($sformatf("%s: %0d waiting packets did not leave within %0d cycles", what,
                                         backlog_left, limit));
    note($sformatf("%s: backlog cleared in %0d frames carrying %0d lanes (fill %0.1f%%)", what, backlog_frames,
                   backlog_lanes, (backlog_frames > 0) ? 25.0 * backlog_lanes / backlog_frames : 0.0));
    if (backlog_frames == 0) fail($sformatf("%s: no frame was checked while packets waited", what));
  endtask

  // Release both resets without configuring anything
  task automatic release_resets();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #2.3 apb_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    #0.2 rst_n = 1'b1;
    main_started = 1;
    note("resets released");
    wait_loaded(200);
  endtask

  // Sustained load on every vault, measured over a steady window
  task automatic test_workload();
    logic [31:0] weights;
    real gbps;
    watchdog_cycles = 30000;
    credit_delay = 2;
    void'($value$plusargs("credit_delay=%d", credit_delay));
    weights = 32'h11111111;
    if (seed != 1) begin
      for (int v = 0; v < 8; v++) weights[4 * v +: 4] = 4'(rng.range(1, 15));
    end
    power_up(32, weights);
    for (int v = 0; v < 8; v++) begin
      generator(v, 1, rng.range(2, 6), 1, 8, 3, -1);
      gen_single[v] = 1;
    end
    note("all vaults busy");
    wait_cycles(600);
    window_on = 1;
    window_full_required = 1;
    for (int n = 0; n < 4; n++) begin
      wait_cycles(900);
      add_tokens(rng.range(20, 90));
    end
    window_on = 0;
    window_full_required = 0;
    gbps = window_lanes * 128.0 / (window_cycles * period_ns);
    note($sformatf("window of %0d cycles: %0d frames, %0d lanes, %0d not full", window_cycles, window_frames,
                   window_lanes, window_partial));
    $display("FIGURE link_gbps %0.1f", gbps);
    stop_generators();
    wait_drained(6000, "workload drain");
    for (int v = 0; v < 8; v++) note($sformatf("vault %0d: %0d beats, %0d packets", v, transfers[v], vault_packets[v]));
    final_checks();
  endtask

  // Idle link, one response at a time
  task automatic test_latency();
    int vault;
    int length;
    watchdog_cycles = 20000;
    credit_delay = 2;
    power_up(16, 32'h11111111);
    latency_on = 1;
    for (int n = 0; n < 64; n++) begin
      vault = rng.below(8);
      length = rng.range(1, 8);
      push_response(vault, SCRIPT_TAG_BASE + n, length);
      wait_drained(300, "single response");
      wait_cycles(rng.range(4, 16));
    end
    latency_on = 0;
    note($sformatf("%0d headers, mean latency %0.2f cycles", latency_count,
                   (latency_count > 0) ? 1.0 * latency_sum / latency_count : 0.0));
    $display("FIGURE header_latency_cycles %0d", latency_max);
    if (latency_count != 64) fail($sformatf("latency measured on %0d headers of 64", latency_count));
    if (latency_max > 13) fail($sformatf("a header was sampled %0d edges after its last beat, more than 13", latency_max));
    final_checks();
  endtask

  // rst_n alone, in mid-traffic
  task automatic test_reset_main();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    longint released;
    watchdog_cycles = 40000;
    credit_delay = 3;
    power_up(24, 32'h32147658);
    generators(1, 4, 1, 8, 10, -1);
    wait_cycles(1500);

    // Assert rst_n 30 ps before an edge while every vault streams
    note($sformatf("rst_n falls with %0d credits on their way back", credit_due.size()));
    if (credit_due.size() == 0) fail("no credit outstanding when rst_n falls");
    credit_hold = 1;
    @(posedge clk);
    #(period_ns - 0.03);
    rst_n = 1'b0;
    wait_cycles(50);
    apb_read(ADDR_STATUS, rdata, slverr);
    if (slverr || rdata[0] !== 1'b1) fail($sformatf("STATUS reads %h during the reset of clk's logic", rdata));
    wait_cycles(50);

    // Release between edges, with an APB access and a beat on every vault in the first cycle after
    @(posedge apb_clk);
    #3.3 rst_n = 1'b1;
    released = cycle;
    note("rst_n released");
    for (int v = 0; v < 8; v++) begin
      if (!presenting[v] || !vault_valid[v]) fail($sformatf("vault %0d has no beat waiting when the reset ends", v));
    end
    apb_access(0, ADDR_WEIGHTS, 32'h0, 1, rdata, slverr, waits);
    if (slverr || rdata !== weights_value) fail($sformatf("WEIGHTS reads %h (error %b) just after the reset", rdata,
                                                          slverr));
    apb_read(ADDR_COUNTERS + 12'h8, rdata, slverr);
    if (!slverr && rdata !== 32'(models[0].protocol_count)) fail($sformatf("PROTOCOL0 reads %h just after the reset",
                                                                         rdata));

    // The reloaded count lets exactly CREDIT_INIT frames go
    wait_cycles(2500);
    note($sformatf("%0d frames sent on the reloaded credits", frames_since_reset));
    if (frames_since_reset != int'(credit_init_value[7:0])) begin
      fail($sformatf("%0d frames sent after the reset, CREDIT_INIT is %0d", frames_since_reset,
                     credit_init_value[7:0]));
    end
    release_credits();
    wait_cycles(1000);
    for (int v = 0; v < 8; v++) begin
      if (first_transfer_after_reset[v] < 0) fail($sformatf("vault %0d took no beat after the reset", v));
      else note($sformatf("vault %0d: first beat %0d cycles after rst_n rose", v, first_transfer_after_reset[v] - released));
    end
    if (packets_since_reset < 100) fail($sformatf("only %0d packets after the reset", packets_since_reset));

    // A second reset of 40 cycles with credits withheld, as the review's case
    credit_hold = 1;
    wait_cycles(150);
    note($sformatf("rst_n falls with %0d credits withheld", withheld));
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    wait_cycles(40);
    #0.2 rst_n = 1'b1;
    credit_hold = 0;
    apb_store(ADDR_TOKENS, 32'd9, slverr);
    note($sformatf("TOKENS write just after the reset: error %b", slverr));
    wait_cycles(1500);
    if (packets_since_reset < 100) fail($sformatf("only %0d packets after the second reset", packets_since_reset));
    stop_generators();
    wait_drained(4000, "reset_main drain");
    final_checks();
  endtask

  // apb_rst_n alone, in mid-traffic and in mid-access
  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    longint earlier;
    watchdog_cycles = 40000;
    credit_delay = 2;
    power_up(16, 32'h24681357);
    generators(1, 4, 1, 8, 10, -1);
    for (int v = 0; v < 8; v++) gen_single[v] = 3;
    add_tokens(40);
    wait_cycles(800);

    // Reset the APB side during the access phase of a CTRL write
    fork
      begin
        apb_access(1, ADDR_CTRL, 32'h1, 0, rdata, slverr, waits);
        if (waits != -1) note("the CTRL write ended before apb_rst_n fell");
      end
      begin
        repeat (3) @(posedge apb_clk);
        #3.7 apb_rst_n = 1'b0;
      end
    join
    note("apb_rst_n low in mid-access");
    earlier = packets_received;
    repeat (6) @(posedge apb_clk);
    #2.1 apb_rst_n = 1'b1;
    apb_access(0, ADDR_WEIGHTS, 32'h0, 1, rdata, slverr, waits);
    if (slverr || rdata !== 32'h11111111) fail($sformatf("WEIGHTS reads %h (error %b) after the APB reset", rdata,
                                                         slverr));
    expect_read(ADDR_CTRL, 32'h0, 32'h1, "CTRL after the APB reset");
    expect_read(ADDR_CREDIT_INIT, 32'h10, 32'hff, "CREDIT_INIT after the APB reset");
    wait_cycles(1000);
    note($sformatf("%0d packets in the 1000 cycles after the APB reset", packets_received - earlier));
    if (packets_received - earlier < 150) fail("traffic slowed or stopped after the APB reset");

    // Counters and the token pool live on clk and survive
    stop_generators();
    wait_drained(4000, "reset_apb drain");
    check_counters("after the APB reset");
    expect_pool("TOKENS after the APB reset");

    // Restore the configuration, enable first
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    expect_write(ADDR_WEIGHTS, 32'h24681357, "WEIGHTS");
    generators(1, 4, 1, 8, 10, -1);
    wait_cycles(600);

    // A second APB reset with no access in flight
    @(posedge apb_clk);
    #4.4 apb_rst_n = 1'b0;
    earlier = packets_received;
    repeat (3) @(posedge apb_clk);
    #1.9 apb_rst_n = 1'b1;
    apb_access(0, ADDR_CTRL, 32'h0, 1, rdata, slverr, waits);
    if (slverr || rdata[0] !== 1'b0) fail($sformatf("CTRL reads %h (error %b) after the second APB reset", rdata,
                                                    slverr));
    wait_cycles(600);
    if (packets_received - earlier < 80) fail("traffic slowed or stopped after the second APB reset");
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    stop_generators();
    wait_drained(4000, "reset_apb drain");
    final_checks();
  endtask

  // Registers, weights, tokens, counters and counter reads around a reset of clk's logic
  task automatic test_apb();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    logic [11:0] unmapped [10];
    real offsets [14];
    int earlier;
    real start_ns;
    int total;
    watchdog_cycles = 90000;
    credit_delay = 2;
    release_resets();

    // Reset values
    expect_read(ADDR_CTRL, 32'h0, 32'h1, "CTRL");
    expect_read(ADDR_WEIGHTS, 32'h11111111, 32'hffffffff, "WEIGHTS");
    expect_read(ADDR_CREDIT_INIT, 32'h10, 32'hff, "CREDIT_INIT");
    expect_read(ADDR_TOKENS, 32'h0, 32'hffff, "TOKENS");
    expect_read(ADDR_CREDITS, 32'h10, 32'hff, "CREDITS");
    expect_read(ADDR_STATUS, 32'h2, 32'h3, "STATUS");
    check_counters("after reset");

    // Credits returned before the link is enabled add to the reloaded count
    // Reading twice, 300 cycles apart, spans several configuration transfers, none of which may happen here
    send_credits(5);
    wait_cycles(300);
    expect_read(ADDR_CREDITS, 32'h15, 32'hff, "CREDITS after five credits on a disabled link");
    wait_cycles(300);
    expect_read(ADDR_CREDITS, 32'h15, 32'hff, "CREDITS with no configuration write");

    // Configuration writes back to back, the second in the setup phase right after the first ends
    back_to_back(ADDR_WEIGHTS, 32'h5a5a5a5a, ADDR_CREDIT_INIT, 32'h2b);
    expect_read(ADDR_WEIGHTS, 32'h5a5a5a5a, 32'hffffffff, "WEIGHTS after back-to-back writes");
    expect_read(ADDR_CREDITS, 32'h2b, 32'hff, "CREDITS after back-to-back writes");
    send_credits(3);
    wait_cycles(300);
    expect_read(ADDR_CREDITS, 32'h2e, 32'hff, "CREDITS after three more credits");
    credits_below_limit();

    // Read back, and the credit count follows CREDIT_INIT until the link is enabled
    expect_write(ADDR_WEIGHTS, 32'h9abcdef1, "WEIGHTS");
    expect_read(ADDR_WEIGHTS, 32'h9abcdef1, 32'hffffffff, "WEIGHTS");
    expect_write(ADDR_WEIGHTS, 32'h1234567f, "WEIGHTS");
    expect_read(ADDR_WEIGHTS, 32'h1234567f, 32'hffffffff, "WEIGHTS");
    expect_write(ADDR_CREDIT_INIT, 32'h25, "CREDIT_INIT");
    expect_read(ADDR_CREDIT_INIT, 32'h25, 32'hff, "CREDIT_INIT");
    expect_read(ADDR_CREDITS, 32'h25, 32'hff, "CREDITS before the link is enabled");
    expect_read(ADDR_CREDIT_INIT | 12'h2, 32'h25, 32'hff, "CREDIT_INIT with address bits 1:0 set");
    apb_store(ADDR_CREDITS, 32'h77, slverr);
    if (slverr) fail("a write to CREDITS ends with apb_slverr");
    apb_store(ADDR_STATUS, 32'h3, slverr);
    if (slverr) fail("a write to STATUS ends with apb_slverr");
    expect_read(ADDR_CREDITS, 32'h25, 32'hff, "CREDITS after a write to it");

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h0fc, 12'h10c, 12'h11c, 12'h17c, 12'h180, 12'h400, 12'hffc};
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], rdata, slverr);
      if (!slverr || rdata !== 32'h0) fail($sformatf("read of unmapped %h gives %h, error %b", unmapped[n], rdata,
                                                     slverr));
      apb_store(unmapped[n], 32'hffffffff, slverr);
      if (!slverr) fail($sformatf("write to unmapped %h ends without apb_slverr", unmapped[n]));
    end
    expect_read(ADDR_CTRL, 32'h0, 32'h1, "CTRL after unmapped writes");
    expect_read(ADDR_WEIGHTS, 32'h1234567f, 32'hffffffff, "WEIGHTS after unmapped writes");
    expect_read(ADDR_TOKENS, 32'h0, 32'hffff, "TOKENS after unmapped writes");

    // Once enabled, CREDIT_INIT waits for the next reset
    expect_write(ADDR_WEIGHTS, 32'h11111111, "WEIGHTS");
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    expect_write(ADDR_CREDIT_INIT, 32'h30, "CREDIT_INIT");
    expect_read(ADDR_CREDITS, 32'h25, 32'hff, "CREDITS after CREDIT_INIT changes on an enabled link");
    expect_read(ADDR_STATUS, 32'h2, 32'h3, "STATUS");

    // Weights and tokens change during traffic
    for (int v = 0; v < 8; v++) begin
      generator(v, 1, 3, 1, 8, 10, -1);
      gen_single[v] = 2;
      gen_double[v] = 1;
    end
    for (int n = 0; n < 6; n++) begin
      wait_cycles(300);
      weights_value = '0;
      for (int v = 0; v < 8; v++) weights_value[4 * v +: 4] = 4'(rng.range(1, 15));
      expect_write(ADDR_WEIGHTS, weights_value, "WEIGHTS during traffic");
      add_tokens(rng.range(1, 60));
    end
    stop_generators();
    wait_drained(4000, "apb traffic drain");
    check_counters("after traffic");
    expect_pool("TOKENS after traffic");
    clear_counters();
    check_counters("after clearing");

    // A weight of 15 drains its vault first
    expect_write(ADDR_CTRL, 32'h0, "CTRL");
    expect_write(ADDR_WEIGHTS, 32'h1111f111, "WEIGHTS");
    for (int v = 0; v < 8; v++) begin
      for (int n = 0; n < 12; n++) push_response(v, SCRIPT_TAG_BASE + n, 2);
    end
    wait_scripts(3000, "weighted backlog");
    wait_cycles(60);
    mark_backlog();
    total = backlog_left;
    fill_check = 1;
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    wait_backlog(2000, "weighted backlog");
    fill_check = 0;
    for (int v = 0; v < 8; v++) note($sformatf("vault %0d: last waiting packet left as %0d of %0d", v,
                                               vault_backlog_done[v], total));
    if (vault_backlog_done[3] > total / 2) fail("the vault of weight 15 did not drain ahead of the others");
    expect_write(ADDR_WEIGHTS, 32'h11111111, "WEIGHTS");

    // Counter reads started around a reset of clk's logic
    offsets = '{-60.0, -37.0, -25.3, -16.1, -9.4, -4.2, -1.1, 0.7, 3.9, 8.3, 14.6, 27.2, 38.5, 55.0};
    foreach (offsets[n]) begin
      push_beat(0, SCRIPT_TAG_BASE + 20, 3, 1);
      push_beat(0, SCRIPT_TAG_BASE + 21, 5, 0);
      wait_scripts(200, "orphans");
      wait_cycles(20);
      earlier = models[0].protocol_count;
      @(posedge apb_clk);
      fork
        begin
          #(60.0 + offsets[n]);
          rst_n = 1'b0;
          wait_cycles(150);
          #0.2 rst_n = 1'b1;
        end
        begin
          repeat (6) @(posedge apb_clk);
          start_ns = -offsets[n];
          apb_access(0, ADDR_COUNTERS + 12'h8, 32'h0, 1, rdata, slverr, waits);
          if (waits < 0 || waits > 16) fail($sformatf("counter read %0.1f ns from the reset took %0d waits",
                                                      start_ns, waits));
          else if (!slverr && rdata !== 32'(earlier) && rdata !== 32'h0) fail($sformatf(
              "counter read around the reset gives %h, expected %h or 0", rdata, earlier));
          if (start_ns > 25.0 && !slverr) fail($sformatf(
              "counter read %0.1f ns into the reset ends without apb_slverr", start_ns));
          if (start_ns > 25.0 && waits > 3) fail($sformatf(
              "counter read %0.1f ns into the reset takes %0d waits", start_ns, waits));
          note($sformatf("counter read %0.1f ns after rst_n fell: %0d waits, error %b", start_ns, waits,
                         slverr));
        end
      join
      wait_loaded(200);
    end

    // Accesses while clk's logic is held in reset
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    wait_cycles(30);
    reset_credit_pulse = 1;
    note("one credit pulse while rst_n is low");
    wait_cycles(30);
    apb_read(ADDR_CREDITS, rdata, slverr);
    if (!slverr) fail("CREDITS read during the reset ends without apb_slverr");
    apb_read(ADDR_COUNTERS + 12'h34, rdata, slverr);
    if (!slverr) fail("UNCORRECTABLE3 read during the reset ends without apb_slverr");
    apb_store(ADDR_TOKENS, 32'd99, slverr);
    if (!slverr) fail("TOKENS write during the reset ends without apb_slverr");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS during the reset");
    expect_write(ADDR_WEIGHTS, 32'h21212121, "WEIGHTS during the reset");
    #0.2 rst_n = 1'b1;
    wait_loaded(200);
    expect_read(ADDR_WEIGHTS, 32'h21212121, 32'hffffffff, "WEIGHTS after the reset");
    expect_read(ADDR_TOKENS, 32'h0, 32'hffff, "TOKENS after a write during the reset");
    expect_read(ADDR_CREDITS, credit_init_value, 32'hff, "CREDITS after the reset");

    // Traffic resumes on the reloaded configuration
    generators(1, 3, 1, 8, 10, 30);
    wait_drained(4000, "apb final traffic");
    final_checks();
  endtask

  // Credits withheld with one vault backlogged, then released
  task automatic test_credit_starve();
    int tag;
    watchdog_cycles = 30000;
    credit_delay = 2;
    power_up(16, 32'h11111111);

    // Use up every credit on vaults 0 and 1
    credit_hold = 1;
    generator(0, 1, 3, 4, 8, 0, 20);
    generator(1, 1, 3, 4, 8, 0, 20);
    wait_cycles(300);
    if (credits != 0) fail($sformatf("%0d credits left after 300 cycles of traffic", credits));

    // Fill vault 2 with 1-beat responses in every fourth slot and open 8-beat ones in the others
    for (int g = 0; g < SLOTS / 4; g++) begin
      for (int k = 0; k < 3; k++) push_beat(2, SCRIPT_TAG_BASE + 4 * g + k, 0, 0);
      push_response(2, SCRIPT_TAG_BASE + 4 * g + 3, 1);
    end
    for (int b = 1; b < 6; b++) begin
      for (int g = 0; g < SLOTS / 4; g++) begin
        for (int k = 0; k < 3; k++) push_beat(2, SCRIPT_TAG_BASE + 4 * g + k, b, 0);
      end
    end
    wait_scripts(2000, "vault 2 backlog");
    wait_cycles(100);
    mark_backlog();
    note($sformatf("%0d packets wait for credits", backlog_left));
    fill_check = 1;
    release_credits();
    wait_backlog(3000, "credit release");
    fill_check = 0;
    for (int b = 6; b < 8; b++) begin
      for (int g = 0; g < SLOTS / 4; g++) begin
        for (int k = 0; k < 3; k++) push_beat(2, SCRIPT_TAG_BASE + 4 * g + k, b, b == 7);
      end
    end
    wait_drained(4000, "long responses");

    // A stream of 1-beat responses through a credit stall
    generator(5, 1, 1, 1, 1, 0, -1);
    wait_cycles(400);
    credit_hold = 1;
    wait_cycles(80);
    mark_backlog();
    note($sformatf("stream stalled: %0d packets wait", backlog_left));
    fill_check = 1;
    release_credits();
    wait_backlog(3000, "stream release");
    fill_check = 0;
    wait_cycles(200);

    // The same with the link disabled, so that credits are plentiful at the restart
    expect_write(ADDR_CTRL, 32'h0, "CTRL");
    wait_cycles(120);
    mark_backlog();
    note($sformatf("link disabled: %0d packets wait", backlog_left));
    fill_check = 1;
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    wait_backlog(3000, "link enable");
    fill_check = 0;
    stop_generators();
    wait_drained(4000, "credit_starve drain");
    final_checks();
  endtask

  // Runs of 1-beat responses from one vault
  task automatic test_short_packets();
    longint frames;
    longint lanes;
    watchdog_cycles = 30000;
    credit_delay = 2;
    power_up(64, 32'h11111111);

    // A free-running stream
    frames = frames_sent;
    lanes = lanes_sent;
    generator(0, 1, 1, 1, 1, 0, 300);
    wait_drained(3000, "1-beat stream");
    note($sformatf("stream of 300: %0d frames, %0d lanes", frames_sent - frames, lanes_sent - lanes));

    // Packets of 3, 2, 2 and 2 FLITs waiting on one vault
    for (int round = 0; round < 2; round++) begin
      expect_write(ADDR_CTRL, 32'h0, "CTRL");
      for (int n = 0; n < 40; n++) begin
        if (round == 0 && n % 4 == 0) push_response(0, SCRIPT_TAG_BASE + n, 2);
        else push_response(0, SCRIPT_TAG_BASE + n, 1);
      end
      wait_scripts(2000, "short backlog");
      wait_cycles(60);
      mark_backlog();
      note($sformatf("%0d short packets wait on vault 0", backlog_left));
      fill_check = 1;
      expect_write(ADDR_CTRL, 32'h1, "CTRL");
      wait_backlog(2000, "short packets");
      fill_check = 0;
      wait_drained(2000, "short packets");
    end

    // Packets of every length from each vault alone
    backlogs_of_one_length();

    // Short runs between long packets of other vaults
    generator(0, 1, 1, 1, 1, 0, 200);
    generator(1, 1, 1, 8, 8, 0, 20);
    generator(2, 1, 2, 5, 8, 0, 20);
    wait_drained(4000, "mixed runs");
    tokens_at_limit();
    final_checks();
  endtask

  // Fill the token pool, then add to it during a stream of 2-FLIT packets, so that each write lands in a cycle in
  // which two tails leave and the sum passes 16 bits; the tail that empties the pool then shows what it held
  task automatic tokens_at_limit();
    int waited;
    add_tokens(16'hffff);
    expect_pool("TOKENS after filling the pool");
    add_tokens(16'h1234);
    expect_pool("TOKENS after a write to a full pool");
    for (int v = 0; v < 4; v++) generator(v, 1, 1, 1, 1, 0, -1);
    wait_cycles(100);
    window_on = 1;
    window_full_required = 1;
    window_two_tails = 1;
    for (int n = 0; n < 4; n++) begin
      add_tokens(16'hffff);
      note($sformatf("TOKENS write of ffff in a stream of two tails a frame, pool %s", token_pool.describe()));
      wait_cycles(rng.range(5, 40));
    end
    window_on = 0;
    window_full_required = 0;
    window_two_tails = 0;

    // Let the tails empty the pool; every value the model holds leaves a remainder of one in its last tail
    waited = 0;
    while (!token_pool.holds_only(0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!token_pool.holds_only(0)) fail($sformatf("the pool did not empty within 3000 cycles, it holds %s",
                                                   token_pool.describe()));
    else note($sformatf("pool emptied by the tails %0d cycles after the last write", waited));
    stop_generators();
    wait_drained(4000, "token stream");
  endtask

  // Back-to-back beats through drain collisions and a full slot table
  task automatic test_stalls();
    int stalled;
    watchdog_cycles = 40000;
    credit_delay = 2;
    power_up(32, 32'h11111111);

    // Steady flow: nothing completes, so nothing drains, and every cycle takes a beat
    for (int v = 0; v < 8; v++) begin
      for (int b = 0; b < 7; b++) begin
        for (int k = 0; k < 6; k++) push_beat(v, SCRIPT_TAG_BASE + k, b, 0);
      end
      stream_track[v] = 1;
      stream_count[v] = 0;
    end
    wait_scripts(500, "steady flow");
    for (int v = 0; v < 8; v++) begin
      stream_track[v] = 0;
      if (stream_count[v] != 42 || stream_last[v] - stream_first[v] != 41) begin
        fail($sformatf("vault %0d took %0d beats in %0d cycles, not one a cycle", v, stream_count[v],
                       stream_last[v] - stream_first[v] + 1));
      end
    end
    note("steady flow took one beat a cycle on every vault");
    for (int v = 0; v < 8; v++) begin
      for (int k = 0; k < 6; k++) push_beat(v, SCRIPT_TAG_BASE + k, 7, 1);
    end
    wait_drained(2000, "steady flow");

    // 8-beat responses back to back on every vault, so drain reads collide with ingest
    for (int v = 0; v < 8; v++) begin
      if (v < 4) generator(v, 1, 1, 8, 8, 0, 50);
      else generator(v, 1, 3, 1, 8, 0, 60);
    end
    wait_drained(8000, "drain collisions");

    // A full slot table on vault 6 behind a stalled link
    credit_hold = 1;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < SLOTS - 8; k++) push_beat(6, SCRIPT_TAG_BASE + k, b, 0);
    end
    for (int v = 0; v < 8; v++) generator(v, 1, 2, 1, 8, 0, -1);
    wait_cycles(400);
    stalled = 0;
    for (int n = 0; n < 100; n++) begin
      @(posedge clk);
      if (vault_valid[6] && vault_ready[6] !== 1'b1) stalled++;
    end
    note($sformatf("vault 6 waited %0d of 100 cycles with a full slot table", stalled));
    if (stalled < 90) fail("vault 6 kept taking beats although every slot is in use");
    release_credits();
    wait_cycles(800);
    for (int b = 4; b < 8; b++) begin
      for (int k = 0; k < SLOTS - 8; k++) push_beat(6, SCRIPT_TAG_BASE + k, b, b == 7);
    end
    wait_cycles(400);
    stop_generators();
    wait_drained(8000, "full slot table");
    final_checks();
  endtask

  // ECC errors, protocol errors a to e, and the counters
  task automatic test_errors();
    int tag;
    int earlier_protocol [8];
    watchdog_cycles = 50000;
    credit_delay = 2;
    power_up(32, 32'h11111111);

    // Random single and double errors on vaults 0 to 6
    for (int v = 0; v < 7; v++) begin
      generator(v, 1, 3, 1, 8, 5, 40);
      gen_single[v] = 15;
      gen_double[v] = 8;
    end

    // Chosen errors on vault 7: every check bit, data bit ends, triples and mixed halves
    tag = SCRIPT_TAG_BASE;
    for (int p = 64; p < 72; p++) begin
      push_flipped(7, tag, 0, 1, p % 2, p, -1, -1);
      tag++;
    end
    push_flipped(7, tag, 0, 0, 0, 0, -1, -1);
    push_flipped(7, tag, 1, 0, 1, 63, -1, -1);
    push_flipped(7, tag, 2, 1, 0, 64, 65, -1);
    tag++;
    for (int n = 0; n < 12; n++) begin
      push_flipped(7, tag, 0, 1, n % 2, rng.below(24), 24 + rng.below(24), 48 + rng.below(24));
      tag++;
    end
    for (int n = 0; n < 3; n++) begin
      beat_t beat;
      beat = make_beat(tag, 0, 1, 0, 0);
      flip_bit(beat, 0, rng.below(72));
      flip_bit(beat, 1, 5);
      flip_bit(beat, 1, 70);
      script[7].push_back(beat);
      tag++;
      beat = make_beat(tag, 0, 1, 0, 0);
      flip_bit(beat, 0, rng.below(72));
      flip_bit(beat, 1, rng.below(72));
      script[7].push_back(beat);
      tag++;
    end
    wait_drained(8000, "ECC errors");
    note($sformatf("corrected %0d, uncorrectable %0d beats in all", total_corrected(), total_uncorrectable()));
    check_counters("after ECC errors");

    // Protocol errors a to d on every vault, between beats of normal responses
    for (int v = 0; v < 8; v++) earlier_protocol[v] = models[v].protocol_count;
    tag = SCRIPT_TAG_BASE;
    for (int v = 0; v < 8; v++) begin
      push_beat(v, 300, 0, 0);
      push_beat(v, tag, 0, 0);
      push_beat(v, tag, 1, 0);
      push_beat(v, 300, 1, 0);
      push_beat(v, tag, 3, 0);
      push_beat(v, tag, 2, 0);
      push_beat(v, tag + 1, 0, 0);
      push_beat(v, tag + 1, 1, 0);
      push_beat(v, 300, 2, 0);
      push_beat(v, tag + 1, 2, 0);
      push_beat(v, tag + 1, 1, 1);
      push_beat(v, tag + 2, 5, 0);
      push_beat(v, tag + 3, 1, 1);
      push_beat(v, 300, 3, 1);
      push_beat(v, tag + 4, 0, 0);
      push_beat(v, tag + 4, 1, 0);
      push_beat(v, 301, 0, 0);
      push_beat(v, tag + 4, 0, 0);
      push_beat(v, tag + 4, 1, 0);
      push_beat(v, 301, 1, 1);
      push_beat(v, tag + 4, 2, 1);
      push_beat(v, tag + 5, 0, 0);
      push_beat(v, tag + 5, 0, 1);
      for (int b = 0; b < 8; b++) begin
        push_beat(v, tag + 6, b, 0);
        if (b == 3) push_beat(v, 302, 0, 1);
      end
      push_response(v, tag + 6, 2);
      push_response(v, tag + 7, 2);
      push_beat(v, tag + 7, 2, 1);
      push_flipped(v, tag + 8, 0, 0, 0, 17, -1, -1);
      push_beat(v, tag + 8, 2, 0);
      push_flipped(v, tag + 9, 0, 0, 1, 17, 40, -1);
      push_flipped(v, tag + 9, 0, 1, 0, 3, -1, -1);
    end
    wait_drained(3000, "protocol errors");
    for (int v = 0; v < 8; v++) begin
      if (models[v].protocol_count - earlier_protocol[v] != 11) fail($sformatf(
          "the script made %0d protocol errors on vault %0d, not 11", models[v].protocol_count - earlier_protocol[v], v));
    end
    note($sformatf("vault 1: %0d protocol errors, %0d beats dropped", models[1].protocol_count,
                   models[1].dropped_beats));
    check_counters("after protocol errors");

    // Rule e: every slot of vault 5 open, none complete
    push_every_slot(5);
    wait_drained(4000, "full slot table");
    if (models[5].protocol_count - earlier_protocol[5] != 14) fail($sformatf(
        "rule e script made %0d protocol errors, not 3", models[5].protocol_count - earlier_protocol[5] - 11));
    check_counters("after every slot was open");

    // Every single error, and the error flags held in every slot
    every_single_error();
    flags_in_every_slot();
    check_counters("after every single error and the flags of every slot");
    clear_counters();
    check_counters("after clearing");
    final_checks();
  endtask

  // A single error at every position of both halves, on every vault
  task automatic every_single_error();
    int tag;
    for (int v = 0; v < 8; v++) begin
      tag = SCRIPT_TAG_BASE;
      for (int half = 0; half < 2; half++) begin
        for (int p = 0; p < 72; p++) begin
          push_flipped(v, tag, 0, 1, half, p, -1, -1);
          tag++;
        end
      end
    end
    wait_drained(4000, "a single error at every position");
  endtask

  // Open a 2-beat response in every slot with an error in its first beat, then send the second beats, which
  // must find the first beat's flag in the slot: a double error in one round and a single error in the other
  task automatic flags_in_every_slot();
    for (int round = 0; round < 2; round++) begin
      for (int v = 0; v < 8; v++) begin
        for (int n = 0; n < SLOTS; n++) begin
          if (round == 0) push_flipped(v, SCRIPT_TAG_BASE + n, 0, 0, n % 2, n % 72, (n + 30) % 72, -1);
          else push_flipped(v, SCRIPT_TAG_BASE + n, 0, 0, n % 2, n % 72, -1, -1);
        end
        for (int n = 0; n < SLOTS; n++) push_beat(v, SCRIPT_TAG_BASE + n, 1, 1);
      end
      wait_drained(4000, $sformatf("flags in every slot, round %0d", round));
    end
  endtask

  // Open every slot of one vault and send one more beat 0, which makes rule e close the first response opened
  function automatic void push_slot_openers(int v);
    for (int n = 0; n <= SLOTS; n++) push_beat(v, SCRIPT_TAG_BASE + n, 0, 0);
  endfunction

  // Follow with an orphan of the closed response and a second closure, so three counts in all, then finish the rest
  function automatic void push_slot_closers(int v);
    push_beat(v, SCRIPT_TAG_BASE, 1, 0);
    push_beat(v, SCRIPT_TAG_BASE + SLOTS + 1, 0, 0);
    for (int b = 1; b < 4; b++) begin
      for (int n = 2; n < SLOTS + 2; n++) push_beat(v, SCRIPT_TAG_BASE + n, b, b == 3);
    end
  endfunction

  function automatic void push_every_slot(int v);
    push_slot_openers(v);
    push_slot_closers(v);
  endfunction

  // Rule e opened from a known state on every vault
  task automatic open_every_slot();
    for (int v = 0; v < 8; v++) push_every_slot(v);
  endtask

  // Open the slots of every vault one beat 0 every 25 cycles, which is longer than a closure takes to reach the
  // link, so the beat 0 count at the first rule e packet gives the design's slot count
  task automatic measure_slots();
    bit wrong;
    for (int v = 0; v < 8; v++) begin
      probe_start[v] = transfers[v];
      probe_closure[v] = -1;
      pace[v] = 24;
      push_slot_openers(v);
    end
    probe_on = 1;
    wait_scripts(30 * (SLOTS + 1), "paced beat 0s");
    wait_cycles(40);
    probe_on = 0;

    // End the run on a wrong count, because every later check assumes SLOTS slots; the simulation stops before the
    // next edge, so nothing after it runs
    wrong = 0;
    for (int v = 0; v < 8; v++) begin
      pace[v] = 0;
      if (probe_closure[v] < 0) fail($sformatf(
          "vault %0d took %0d beat 0s and closed nothing, so it holds more than %0d slots", v, SLOTS + 1, SLOTS));
      if (probe_closure[v] != SLOTS + 1) wrong = 1;
    end
    if (wrong) begin
      finish_run();
      @(posedge clk);
    end
    note($sformatf("rule e closed a response at beat 0 number %0d on every vault, so each holds %0d slots", SLOTS + 1,
                   SLOTS));
    for (int v = 0; v < 8; v++) push_slot_closers(v);
  endtask

  // Open one response at the pointer, then take the pointer once round the table with 1-beat responses, each
  // read out before the next arrives, so that every allocation finds the slot behind the pointer free. Fill the
  // other slots: the next beat 0 must make rule e close the response at the pointer, and the second response
  // opened must still take its next beat. The order of packets between tags is not checked, so this beat shows
  // which response was closed. The second round starts half way round the table.
  task automatic walk_pointer();
    int earlier_protocol [8];
    int walks;
    int closures;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int v = 0; v < 8; v++) begin
          for (int n = 0; n < SLOTS / 2; n++) push_response(v, SCRIPT_TAG_BASE + n, 1);
        end
        wait_drained(2000, "pointer shift");
      end
      for (int v = 0; v < 8; v++) begin
        earlier_protocol[v] = models[v].protocol_count;
        pace[v] = 24;
        push_beat(v, SCRIPT_TAG_BASE, 0, 0);
        for (int n = 1; n < SLOTS; n++) push_response(v, SCRIPT_TAG_BASE + n, 1);
      end
      wait_scripts(30 * SLOTS, "paced 1-beat responses");
      wait_cycles(40);
      note($sformatf("allocation pointers taken once round every slot table, round %0d", round));

      // Fill, then one beat 0 for rule e and the next beat of the second response opened. In the first round
      // SLOTS + 1 more beat 0s follow, so that rule e closes a response at every position of the pointer.
      walks = (round == 0) ? SLOTS + 1 : 0;
      closures = (round == 0) ? SLOTS + 1 : 1;
      for (int v = 0; v < 8; v++) begin
        pace[v] = 0;
        for (int n = SLOTS; n < 2 * SLOTS; n++) push_beat(v, SCRIPT_TAG_BASE + n, 0, 0);
        push_beat(v, SCRIPT_TAG_BASE + SLOTS, 1, 1);
        for (int n = 0; n < walks; n++) push_beat(v, SCRIPT_TAG_BASE + 2 * SLOTS + n, 0, 0);
        if (walks == 0) begin
          for (int n = SLOTS + 1; n < 2 * SLOTS; n++) push_beat(v, SCRIPT_TAG_BASE + n, 1, 1);
        end
        for (int n = 1; n < walks; n++) push_beat(v, SCRIPT_TAG_BASE + 2 * SLOTS + n, 1, 1);
      end
      wait_drained(8000, $sformatf("rule e after the pointer went round, round %0d", round));
      for (int v = 0; v < 8; v++) begin
        if (models[v].protocol_count - earlier_protocol[v] != closures) fail($sformatf(
            "rule e after the pointer went round made %0d protocol errors on vault %0d, not %0d",
            models[v].protocol_count - earlier_protocol[v], v, closures));
      end
      note($sformatf("round %0d: rule e closed the first response opened on every vault%s", round,
                     (walks > 0) ? ", then one at every pointer position" : ""));
    end
  endtask

  // Fill every slot, read out every other response and open new ones in the gaps, so that each allocation has
  // free slots two apart ahead of the pointer. The pointer then comes back to the first response opened, which
  // rule e must close. Each round starts one slot on, so the gaps take the other parity. The first two rounds
  // send the new beat 0s back to back and the last two one every five cycles, so that allocations follow each
  // other both at once and after idle cycles.
  task automatic alternate_slots();
    int earlier_protocol [8];
    int waited;
    for (int round = 0; round < 4; round++) begin
      for (int v = 0; v < 8; v++) begin
        earlier_protocol[v] = models[v].protocol_count;
        pace[v] = 0;
        for (int n = 0; n < SLOTS; n++) push_beat(v, SCRIPT_TAG_BASE + n, 0, 0);
        for (int n = 1; n < SLOTS; n += 2) push_beat(v, SCRIPT_TAG_BASE + n, 1, 1);
      end
      wait_scripts(2000, "every other response");
      waited = 0;
      while (pending_responses() > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (pending_responses() > 0) fail($sformatf("%0d responses did not leave within 2000 cycles",
                                                  pending_responses()));

      // Gaps, then a beat 0 that finds every slot open, then the last beats of all
      for (int v = 0; v < 8; v++) begin
        if (round >= 2) pace[v] = 4;
        for (int n = SLOTS; n < SLOTS + SLOTS / 2 + 1; n++) push_beat(v, SCRIPT_TAG_BASE + n, 0, 0);
        for (int n = 2; n < SLOTS; n += 2) push_beat(v, SCRIPT_TAG_BASE + n, 1, 1);
        for (int n = SLOTS; n < SLOTS + SLOTS / 2 + 1; n++) push_beat(v, SCRIPT_TAG_BASE + n, 1, 1);
      end
      wait_drained(4000, $sformatf("every other slot, round %0d", round));
      for (int v = 0; v < 8; v++) begin
        if (models[v].protocol_count - earlier_protocol[v] != 1) fail($sformatf(
            "rule e after every other slot made %0d protocol errors on vault %0d, not 1",
            models[v].protocol_count - earlier_protocol[v], v));
      end
      note($sformatf("every other slot, round %0d: rule e closed the first response opened on every vault", round));
    end
    for (int v = 0; v < 8; v++) pace[v] = 0;
  endtask

  // Load each credit count that differs from 255 in one bit and add one credit on the disabled link, which must
  // count it
  task automatic credits_below_limit();
    logic [7:0] count;
    for (int k = 0; k < 8; k++) begin
      count = 8'hff ^ 8'(1 << k);
      expect_write(ADDR_CREDIT_INIT, 32'(count), "CREDIT_INIT");
      send_credits(1);
      wait_cycles(20);
      expect_read(ADDR_CREDITS, 32'(count + 8'd1), 32'hff, $sformatf("CREDITS after one credit on a count of %h",
                                                                   count));
    end
    note("credits counted at every count that differs from 255 in one bit");
  endtask

  // A backlog of responses of one length on one vault alone, behind a disabled link, for every vault and every
  // length from 2 to 8
  task automatic backlogs_of_one_length();
    watchdog_cycles += 30000;
    for (int v = 0; v < 8; v++) begin
      for (int length = 2; length <= 8; length++) begin
        expect_write(ADDR_CTRL, 32'h0, "CTRL");
        for (int n = 0; n < 24; n++) push_response(v, SCRIPT_TAG_BASE + n, length);
        wait_scripts(2000, "backlog of one length");
        wait_cycles(60);
        mark_backlog();
        note($sformatf("%0d packets of %0d beats wait on vault %0d", backlog_left, length, v));
        fill_check = 1;
        expect_write(ADDR_CTRL, 32'h1, "CTRL");
        wait_backlog(2000, $sformatf("%0d-beat packets of vault %0d", length, v));
        fill_check = 0;
        wait_drained(2000, $sformatf("%0d-beat packets of vault %0d", length, v));
      end
    end
  endtask

  // Slot allocation, wrap and reuse at every position, rule e and the full slot table on every vault
  task automatic test_slots();
    int offsets [8];
    int earlier_protocol [8];
    int silent [8];
    bit waiting [8];
    bit done;
    int waited;
    watchdog_cycles = 40000;
    credit_delay = 2;
    power_up(32, 32'h11111111);

    // Move each allocation pointer: 1-beat responses drain in order, so n of them from reset leave it at n mod SLOTS
    offsets = '{5, SLOTS - 1, 30, SLOTS - 7, 39, 11, 14, SLOTS - 4};
    for (int v = 0; v < 8; v++) begin
      for (int n = 0; n < offsets[v]; n++) push_response(v, n, 1);
    end
    wait_drained(3000, "pointer placement");

    // Every slot open: rule e closes the first response opened, then its orphan and one more closure
    for (int round = 0; round < 2; round++) begin
      for (int v = 0; v < 8; v++) earlier_protocol[v] = models[v].protocol_count;
      if (round == 0) measure_slots();
      else open_every_slot();
      wait_drained(4000, "every slot open");
      for (int v = 0; v < 8; v++) begin
        if (models[v].protocol_count - earlier_protocol[v] != 3) fail($sformatf(
            "rule e on vault %0d made %0d protocol errors, not 3", v, models[v].protocol_count - earlier_protocol[v]));
      end
      check_counters($sformatf("after rule e round %0d", round));
      note($sformatf("rule e round %0d done on every vault", round));

      // Shift the pointers for the second round
      for (int v = 0; v < 8; v++) begin
        for (int n = 0; n < 7 * v + 3; n++) push_response(v, n, 1);
      end
      wait_drained(3000, "pointer shift");
    end

    // Full slot table with the link disabled, beats one every 8 cycles: a beat 0 that must wait for a slot is the
    // last one taken, because ready falls before the next beat is offered
    expect_write(ADDR_CTRL, 32'h0, "CTRL");
    for (int v = 0; v < 8; v++) begin
      pace[v] = 8;
      for (int n = 0; n < SLOTS + 24; n++) push_response(v, n, 3);
      silent[v] = 0;
      waiting[v] = 0;
    end
    done = 0;
    waited = 0;
    while (!done && waited < 4000) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int v = 0; v < 8; v++) begin
        if (presenting[v] && vault_ready[v] !== 1'b1) silent[v]++;
        else silent[v] = 0;
        if (silent[v] == 24 && !waiting[v]) begin
          waiting[v] = 1;
          note($sformatf("vault %0d waits after %0d beats, the last tag %0d beat %0d", v, transfers[v],
                         last_taken[v].tag, last_taken[v].index));
          if (last_taken[v].index != 0) fail($sformatf(
              "vault %0d: beat %0d of tag %0d was taken after a beat 0 that waits for a slot", v,
              last_taken[v].index, last_taken[v].tag));
        end
        if (!waiting[v]) done = 0;
      end
    end
    if (!done) fail("a vault never filled its slot table with the link disabled");
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      for (int v = 0; v < 8; v++) begin
        if (vault_ready[v] !== 1'b0) fail($sformatf("vault%0d_ready is high while every slot is in use", v));
      end
    end
    for (int v = 0; v < 8; v++) pace[v] = 0;
    expect_write(ADDR_CTRL, 32'h1, "CTRL");
    wait_drained(6000, "full slot tables");

    // Reuse after the full tables
    for (int v = 0; v < 8; v++) earlier_protocol[v] = models[v].protocol_count;
    open_every_slot();
    wait_drained(4000, "every slot open after the full tables");
    for (int v = 0; v < 8; v++) begin
      if (models[v].protocol_count - earlier_protocol[v] != 3) fail($sformatf(
          "rule e on vault %0d made %0d protocol errors after the full tables, not 3", v,
          models[v].protocol_count - earlier_protocol[v]));
    end

    // Allocation order and rule e at every pointer position
    walk_pointer();
    alternate_slots();
    final_checks();
  endtask

  function automatic int total_corrected();
    int total;
    total = 0;
    for (int v = 0; v < 8; v++) total += models[v].corrected_count;
    return total;
  endfunction

  function automatic int total_uncorrectable();
    int total;
    total = 0;
    for (int v = 0; v < 8; v++) total += models[v].uncorrectable_count;
    return total;
  endfunction

  // Run selection
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    vault_valid = '0;
    vault_last = '0;
    for (int v = 0; v < 8; v++) begin
      vault_data[v] = '0;
      vault_check[v] = '0;
      vault_tag[v] = '0;
      vault_beat[v] = '0;
      presenting[v] = 0;
      transfers[v] = 0;
      last_transfer[v] = 0;
      act_count[v] = 0;
      next_tag[v] = 0;
      pace[v] = 0;
      pace_wait[v] = 0;
      gen_on[v] = 0;
      gen_left[v] = 0;
      gen_single[v] = 0;
      gen_double[v] = 0;
      vault_packets[v] = 0;
      stream_track[v] = 0;
      vault_unstarted[v] = 0;
      others_started[v] = 0;
      vault_backlog_done[v] = 0;
    end
    frame_credit = 1'b0;
    reset_credit_pulse = 0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    main_started = 0;
    finishing = 0;
    credit_hold = 0;
    credit_delay = 2;
    frames_sent = 0;
    lanes_sent = 0;
    packets_received = 0;
    window_on = 0;
    window_full_required = 0;
    window_two_tails = 0;
    window_cycles = 0;
    window_lanes = 0;
    window_frames = 0;
    window_partial = 0;
    fill_check = 0;
    fill_started = 0;
    packet_index = 0;
    packet_length = 0;
    probe_on = 0;
    latency_on = 0;
    latency_max = 0;
    latency_count = 0;
    latency_sum = 0;
    watchdog_cycles = 50000;
    ctrl_value = 32'h0;
    weights_value = 32'h11111111;
    credit_init_value = 32'h10;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_vault = -1;
    void'($value$plusargs("trace=%d", trace_vault));
    rng = new(seed);
    for (int v = 0; v < 8; v++) models[v] = new(v);
    token_pool = new();
    main_reset_state();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "credit_starve": test_credit_starve();
      "short_packets": test_short_packets();
      "stalls": test_stalls();
      "errors": test_errors();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
