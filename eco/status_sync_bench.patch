diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -383,6 +383,38 @@
   phases it did not, for a reason that was not found, and such a set is repeated. A set in which the load moved
   by one edge and back would still agree on its loads of 40 and be judged.
 
+Split capture of clk's reset state (release 1.2)
+------------------------------------------------
+
+``reset_split_tb`` is a short testbench of its own on the RTL, because it forces registers inside the design,
+which the main testbench must not do. In release 1.2 clk's reset state is caught on ``apb_clk`` and then passes a
+two-flop synchroniser before the APB logic uses it. Zero-delay simulation never splits the capture of a signal by
+itself, so the testbench models it. At the first ``apb_clk`` edge after the caught state (``rst_n_out`` of
+``u_main_state_sync``) falls, one register of the APB logic takes the value that it would take had it not yet seen
+the reset state, as a register with a slower path or a metastable flop would. In the design with the synchroniser
+that value is the one that the register takes anyway, so the force changes nothing.
+
+======== ================================================================================================
+Case     Checks
+======== ================================================================================================
+1        A CREDITS read waits on ``clk`` when ``rst_n`` falls 0.3 ns before the read's third ``apb_clk``
+         edge, and ``access_request`` keeps 1 at the split edge. The read must end with ``apb_slverr`` and
+         data 0. After 12 ``clk`` cycles of reset, STATUS must read 2 within 200 ``apb_clk`` cycles, then a
+         CREDITS read must return 0x10 without error, and a STATUS read after it must end.
+2        A CTRL write of 1 is about to be sent when ``rst_n`` falls 2 ns after the write's third edge, and
+         ``config_request`` rises at the split edge while ``link_state`` stays idle. The write must end
+         without error, STATUS must read 2 within 200 cycles after the reset, every ``vault<i>_ready`` must
+         be high within 100 ``clk`` cycles after that, and a CTRL write of 1 must end and read back 1.
+======== ================================================================================================
+
+Each case first checks that the design is where the case needs it when the caught state falls (case 1: the read
+waiting in ``ACCESS_WAIT`` with its request up; case 2: the link idle with a transfer pending and no request), and
+fails otherwise. Every access must have a wait state, end within 32 ``apb_clk`` cycles and return no unknown
+value. ``+case=1`` or ``+case=2`` runs one case, both run by default. ``+split=0`` leaves out the force, and
+``+fall_ps=N`` moves the fall of ``rst_n``. ``make reset-split-accordion_rsp_eco2`` runs both cases on the RTL of
+release 1.2, where they must pass, and ``make reset-split-control-accordion_rsp_eco2`` runs them on the RTL of
+release 1.1, where both must fail.
+
 Mutant proofs
 -------------
 
diff -ruN a/tb/accordion_tb.sv b/tb/accordion_tb.sv
--- a/tb/accordion_tb.sv
+++ b/tb/accordion_tb.sv
@@ -356,7 +356,7 @@
     if (rst_n && main_edges_up < 4) begin
       main_edges_up++;
       if (main_edges_up == 4) begin
-        reload_main_ps = apb_edge_after(time_ps()) + 2 * apb_period_ps;
+        reload_main_ps = apb_edge_after(time_ps()) + 4 * apb_period_ps;
         open_reload();
       end
     end
@@ -407,7 +407,7 @@
     reload_main_ps = -1;
   end
 
-  // The reload acts after apb_clk edge q-1 and before edge q+2, where q is the third apb_clk edge from the fourth
+  // The reload acts after apb_clk edge q-1 and before edge q+2, where q is the fifth apb_clk edge from the fourth
   // clk edge after rst_n rises, or the fifth after apb_rst_n rises if that is later
   always @(negedge apb_rst_n) begin
     apb_falls++;
diff -ruN a/tb/reset_split_tb.sv b/tb/reset_split_tb.sv
--- a/tb/reset_split_tb.sv
+++ b/tb/reset_split_tb.sv
@@ -0,0 +1,423 @@
+// Split reset capture testbench
+
+`timescale 1ns/1ps
+
+module reset_split_tb;
+
+  localparam real APB_PERIOD = 10.0;
+  localparam real APB_INPUT_DELAY = 4.0;
+  localparam real CLK_INPUT_DELAY = 0.1;
+  localparam int APB_BOUND = 32;
+  localparam int STATUS_BOUND = 200;
+  localparam int READY_BOUND = 100;
+  localparam int RESET_CYCLES = 12;
+  localparam real WATCHDOG_NS = 40000.0;
+
+  localparam logic [11:0] ADDR_CTRL = 12'h000;
+  localparam logic [11:0] ADDR_STATUS = 12'h010;
+  localparam logic [11:0] ADDR_CREDITS = 12'h014;
+  localparam logic [31:0] RESET_CREDIT_INIT = 32'h00000010;
+
+  localparam logic [1:0] ACCESS_WAIT = 2'd2;
+  localparam logic [1:0] LINK_IDLE = 2'd0;
+
+  logic clk;
+  logic rst_n;
+  logic apb_clk;
+  logic apb_rst_n;
+  logic [7:0] vault_valid;
+  wire [7:0] vault_ready;
+  logic frame_credit;
+  wire [511:0] frame_data;
+  wire [3:0] frame_valid;
+  logic apb_sel;
+  logic apb_enable;
+  logic apb_write;
+  logic [11:0] apb_addr;
+  logic [31:0] apb_wdata;
+  wire [31:0] apb_rdata;
+  wire apb_ready;
+  wire apb_slverr;
+  wire [11:0] scan_out;
+
+  accordion_rsp dut (
+    .clk (clk),
+    .rst_n (rst_n),
+    .vault0_valid (vault_valid[0]), .vault0_ready (vault_ready[0]), .vault0_data ('0), .vault0_check ('0),
+    .vault0_tag ('0), .vault0_beat ('0), .vault0_last (1'b0),
+    .vault1_valid (vault_valid[1]), .vault1_ready (vault_ready[1]), .vault1_data ('0), .vault1_check ('0),
+    .vault1_tag ('0), .vault1_beat ('0), .vault1_last (1'b0),
+    .vault2_valid (vault_valid[2]), .vault2_ready (vault_ready[2]), .vault2_data ('0), .vault2_check ('0),
+    .vault2_tag ('0), .vault2_beat ('0), .vault2_last (1'b0),
+    .vault3_valid (vault_valid[3]), .vault3_ready (vault_ready[3]), .vault3_data ('0), .vault3_check ('0),
+    .vault3_tag ('0), .vault3_beat ('0), .vault3_last (1'b0),
+    .vault4_valid (vault_valid[4]), .vault4_ready (vault_ready[4]), .vault4_data ('0), .vault4_check ('0),
+    .vault4_tag ('0), .vault4_beat ('0), .vault4_last (1'b0),
+    .vault5_valid (vault_valid[5]), .vault5_ready (vault_ready[5]), .vault5_data ('0), .vault5_check ('0),
+    .vault5_tag ('0), .vault5_beat ('0), .vault5_last (1'b0),
+    .vault6_valid (vault_valid[6]), .vault6_ready (vault_ready[6]), .vault6_data ('0), .vault6_check ('0),
+    .vault6_tag ('0), .vault6_beat ('0), .vault6_last (1'b0),
+    .vault7_valid (vault_valid[7]), .vault7_ready (vault_ready[7]), .vault7_data ('0), .vault7_check ('0),
+    .vault7_tag ('0), .vault7_beat ('0), .vault7_last (1'b0),
+    .frame_data (frame_data),
+    .frame_valid (frame_valid),
+    .frame_credit (frame_credit),
+    .apb_clk (apb_clk),
+    .apb_rst_n (apb_rst_n),
+    .apb_sel (apb_sel),
+    .apb_enable (apb_enable),
+    .apb_write (apb_write),
+    .apb_addr (apb_addr),
+    .apb_wdata (apb_wdata),
+    .apb_rdata (apb_rdata),
+    .apb_ready (apb_ready),
+    .apb_slverr (apb_slverr),
+    .scan_en (1'b0),
+    .test_mode (1'b0),
+    .scan_in ('0),
+    .scan_out (scan_out)
+  );
+
+  int failures = 0;
+  bit split = 1;
+  int selected_case = 0;
+  int fall_ps;
+
+  // Split capture bookkeeping
+  int watch_generation = 0;
+  bit watch_done;
+  realtime edge3_time;
+  realtime reset_fall_time;
+  realtime caught_fall_time;
+  realtime capture_time;
+
+  function automatic void fail(string message);
+    failures++;
+    $error("%s", message);
+  endfunction
+
+  // Clocks
+  // The halves of clk alternate between 354 and 355 ps so that the period stays exactly 709 ps at 1 ps resolution.
+  initial begin
+    clk = 1'b0;
+    forever begin
+      #0.354 clk = 1'b1;
+      #0.355 clk = 1'b0;
+    end
+  end
+
+  initial begin
+    apb_clk = 1'b0;
+    #1.0;
+    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
+  end
+
+  // Watchdog
+  initial begin
+    #(WATCHDOG_NS);
+    fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  // APB master
+  // The access is numbered from edge 1, which samples the setup phase, and must end by edge 1 + APB_BOUND.
+  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                            output logic [31:0] rdata, output logic slverr, output bit ended);
+    int edge_number;
+    @(posedge apb_clk);
+    #(APB_INPUT_DELAY);
+    apb_sel = 1'b1;
+    apb_enable = 1'b0;
+    apb_write = write;
+    apb_addr = addr;
+    apb_wdata = wdata;
+    @(posedge apb_clk);
+    edge_number = 1;
+    #(APB_INPUT_DELAY);
+    apb_enable = 1'b1;
+    ended = 0;
+    while (!ended && edge_number < APB_BOUND + 1) begin
+      @(posedge apb_clk);
+      edge_number++;
+      if (apb_ready === 1'b1)
+        ended = 1;
+      else if (apb_ready !== 1'b0)
+        fail($sformatf("apb_ready is %b during the access to %h", apb_ready, addr));
+    end
+    rdata = apb_rdata;
+    slverr = apb_slverr;
+    if (!ended)
+      fail($sformatf("%s of %h did not end within %0d apb_clk cycles of its setup phase",
+        write ? "write" : "read", addr, APB_BOUND));
+    else if (edge_number == 2)
+      fail($sformatf("access to %h ended without a wait state", addr));
+    else if ($isunknown(slverr) || (!write && $isunknown(rdata)))
+      fail($sformatf("access to %h ends with apb_slverr %b and data %h", addr, slverr, rdata));
+    #(APB_INPUT_DELAY);
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    apb_write = 1'b0;
+  endtask
+
+  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
+    logic [31:0] rdata;
+    logic slverr;
+    bit ended;
+    apb_access(1'b0, addr, '0, rdata, slverr, ended);
+    if (!ended)
+      return;
+    if (slverr !== 1'b0)
+      fail($sformatf("%s read ends with apb_slverr %b", name, slverr));
+    else if (rdata !== expected)
+      fail($sformatf("%s reads %h, expected %h", name, rdata, expected));
+    else
+      $display("  %s reads %h", name, rdata);
+  endtask
+
+  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string name);
+    logic [31:0] rdata;
+    logic slverr;
+    bit ended;
+    apb_access(1'b1, addr, wdata, rdata, slverr, ended);
+    if (ended && slverr !== 1'b0)
+      fail($sformatf("%s write ends with apb_slverr %b", name, slverr));
+    else if (ended)
+      $display("  %s write of %h ends", name, wdata);
+  endtask
+
+  // Poll STATUS until it reads 0x2
+  task automatic wait_loaded(input string when);
+    logic [31:0] status;
+    logic slverr;
+    bit ended;
+    realtime start = $realtime;
+    int polls = 0;
+    int cycles;
+    do begin
+      apb_access(1'b0, ADDR_STATUS, '0, status, slverr, ended);
+      polls++;
+      cycles = int'(($realtime - start) / APB_PERIOD);
+    end while (ended && status !== 32'h2 && cycles < STATUS_BOUND);
+    if (!ended)
+      return;
+    if (status !== 32'h2 || cycles > STATUS_BOUND)
+      fail($sformatf("%s: STATUS reads %h after %0d apb_clk cycles, 0x2 expected within %0d", when, status,
+        cycles, STATUS_BOUND));
+    else
+      $display("  %s: STATUS reads 0x2 after %0d apb_clk cycles (%0d reads)", when, cycles, polls);
+  endtask
+
+  // Reset both domains
+  task automatic reset_both();
+    @(posedge apb_clk);
+    #(APB_INPUT_DELAY);
+    apb_rst_n = 1'b0;
+    @(posedge clk);
+    #(CLK_INPUT_DELAY);
+    rst_n = 1'b0;
+    repeat (6) @(posedge apb_clk);
+    #(APB_INPUT_DELAY);
+    apb_rst_n = 1'b1;
+    repeat (3) @(posedge apb_clk);
+    @(posedge clk);
+    #(CLK_INPUT_DELAY);
+    rst_n = 1'b1;
+    $display("  resets released, apb_rst_n and then rst_n, at %0t", $realtime);
+    wait_loaded("after power-up");
+  endtask
+
+  // Pull rst_n at a set offset from edge 3 of the access that starts next, and hold it
+  // Edge 1 is the first apb_clk edge after apb_sel rises, so edge 3 lies two periods after it.
+  task automatic pulse_reset(input int offset_ps);
+    wait (apb_sel === 1'b1);
+    @(posedge apb_clk);
+    edge3_time = $realtime + 2 * APB_PERIOD;
+    @(posedge apb_clk);
+    #(APB_PERIOD + offset_ps / 1000.0);
+    rst_n = 1'b0;
+    reset_fall_time = $realtime;
+    $display("  rst_n falls at %0t, %0d ps from edge 3", $realtime, offset_ps);
+    repeat (RESET_CYCLES) @(posedge clk);
+    #(CLK_INPUT_DELAY);
+    rst_n = 1'b1;
+    $display("  rst_n released at %0t after %0d clk cycles", $realtime, RESET_CYCLES);
+  endtask
+
+  // Model the split capture at the first apb_clk edge after the caught reset falls
+  // Only one register is forced, to the value it would take without the reset state. The force is lifted 1 ns
+  // after that edge, and the register then keeps the forced value until its next assignment.
+  task automatic split_capture(input int which, input int generation);
+    string name = (which == 1) ? "access_request" : "config_request";
+    int capture_edge;
+    @(negedge dut.u_main_state_sync.rst_n_out);
+    if (generation != watch_generation)
+      return;
+    caught_fall_time = $realtime;
+    $display("  caught reset falls at %0t, %0.3f ns after edge 3", $realtime, $realtime - edge3_time);
+
+    // Check the precondition
+    if (which == 1) begin
+      if (dut.u_apb_registers.access_request !== 1'b1 || dut.u_apb_registers.state !== ACCESS_WAIT)
+        fail($sformatf("precondition: access_request %b and state %0d when the caught reset falls, 1 and %0d expected",
+          dut.u_apb_registers.access_request, dut.u_apb_registers.state, ACCESS_WAIT));
+    end else begin
+      if (dut.u_apb_registers.link_state !== LINK_IDLE || dut.u_apb_registers.config_pending !== 1'b1 ||
+          dut.u_apb_registers.config_request !== 1'b0)
+        fail($sformatf("precondition: link_state %0d, config_pending %b and config_request %b when the caught reset falls, %0d, 1 and 0 expected",
+          dut.u_apb_registers.link_state, dut.u_apb_registers.config_pending, dut.u_apb_registers.config_request,
+          LINK_IDLE));
+    end
+
+    // Force the register through the capture edge
+    if (split) begin
+      if (which == 1)
+        force dut.u_apb_registers.access_request = 1'b1;
+      else
+        force dut.u_apb_registers.config_request = 1'b1;
+    end
+    @(posedge apb_clk);
+    capture_time = $realtime;
+    capture_edge = 3 + int'((capture_time - edge3_time) / APB_PERIOD);
+    if (capture_edge != 4)
+      fail($sformatf("the capture edge at %0t is edge %0d of the access, edge 4 expected", capture_time,
+        capture_edge));
+    #1.0;
+    if (split) begin
+      if (which == 1)
+        release dut.u_apb_registers.access_request;
+      else
+        release dut.u_apb_registers.config_request;
+    end
+
+    // Check that the released register kept its value, because the simulator must not restore the design's
+    if (which == 1) begin
+      $display("  after edge %0d: %s %b, state %0d%s", capture_edge, name, dut.u_apb_registers.access_request,
+        dut.u_apb_registers.state, split ? ", force released" : "");
+      if (split && dut.u_apb_registers.access_request !== 1'b1)
+        fail("access_request lost its forced value at the release");
+    end else begin
+      $display("  after edge %0d: %s %b, link_state %0d%s", capture_edge, name, dut.u_apb_registers.config_request,
+        dut.u_apb_registers.link_state, split ? ", force released" : "");
+      if (split && dut.u_apb_registers.config_request !== 1'b1)
+        fail("config_request lost its forced value at the release");
+    end
+    watch_done = 1;
+  endtask
+
+  task automatic start_watch(input int which);
+    watch_done = 0;
+    watch_generation++;
+    fork
+      split_capture(which, watch_generation);
+    join_none
+  endtask
+
+  task automatic end_watch(input string name);
+    if (!watch_done)
+      fail($sformatf("%s: the caught reset did not fall during the access", name));
+    watch_generation++;
+  endtask
+
+  // Case 1, CREDITS read cut by the reset of clk's logic
+  task automatic access_case();
+    logic [31:0] rdata;
+    logic slverr;
+    bit ended;
+    int offset_ps = -300;
+    void'($value$plusargs("fall_ps=%d", offset_ps));
+    $display("case 1: CREDITS read with rst_n falling before edge 3, split %0d", split);
+    reset_both();
+
+    // Read CREDITS while clk's logic enters reset
+    start_watch(1);
+    fork
+      apb_access(1'b0, ADDR_CREDITS, '0, rdata, slverr, ended);
+      pulse_reset(offset_ps);
+    join
+    end_watch("case 1");
+    if (ended) begin
+      if (slverr !== 1'b1 || rdata !== 32'h0)
+        fail($sformatf("case 1: the cut CREDITS read ends with apb_slverr %b and data %h, 1 and 0 expected", slverr,
+          rdata));
+      else
+        $display("  cut CREDITS read ends with apb_slverr and data 0");
+    end
+
+    // Check that the clk side serves accesses again
+    wait_loaded("after rst_n");
+    expect_read(ADDR_CREDITS, RESET_CREDIT_INIT, "CREDITS");
+    expect_read(ADDR_STATUS, 32'h2, "STATUS");
+    $display("  access_request %b, state %0d at the end of case 1", dut.u_apb_registers.access_request,
+      dut.u_apb_registers.state);
+  endtask
+
+  // Case 2, CTRL write cut by the reset of clk's logic
+  task automatic config_case();
+    int offset_ps = 2000;
+    int cycles;
+    void'($value$plusargs("fall_ps=%d", offset_ps));
+    $display("case 2: CTRL write with rst_n falling after edge 3, split %0d", split);
+    reset_both();
+
+    // Write CTRL while clk's logic enters reset
+    start_watch(2);
+    fork
+      expect_write(ADDR_CTRL, 32'h1, "CTRL");
+      pulse_reset(offset_ps);
+    join
+    end_watch("case 2");
+
+    // Check that the reload arrives and opens the ports
+    wait_loaded("after rst_n");
+    cycles = 0;
+    while (vault_ready !== 8'hff && cycles < READY_BOUND) begin
+      @(posedge clk);
+      cycles++;
+    end
+    if (vault_ready !== 8'hff)
+      fail($sformatf("case 2: vault ready %b after %0d clk cycles, every port expected ready", vault_ready,
+        READY_BOUND));
+    else
+      $display("  every vault ready after %0d clk cycles", cycles);
+    expect_write(ADDR_CTRL, 32'h1, "CTRL");
+    expect_read(ADDR_CTRL, 32'h1, "CTRL");
+    $display("  config_request %b, link_state %0d at the end of case 2", dut.u_apb_registers.config_request,
+      dut.u_apb_registers.link_state);
+  endtask
+
+  initial begin
+    int split_value;
+    $timeformat(-9, 3, " ns", 0);
+    split_value = 1;
+    void'($value$plusargs("split=%d", split_value));
+    void'($value$plusargs("case=%d", selected_case));
+    split = split_value != 0;
+
+    // Drive every input, with both resets asserted
+    rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    vault_valid = '0;
+    frame_credit = 1'b0;
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    apb_write = 1'b0;
+    apb_addr = '0;
+    apb_wdata = '0;
+
+    if (selected_case == 0 || selected_case == 1)
+      access_case();
+    if (selected_case == 0 || selected_case == 2)
+      config_case();
+    if (selected_case < 0 || selected_case > 2)
+      fail($sformatf("no case %0d, give +case=1 or +case=2", selected_case));
+
+    $display("%0d failed checks at %0t", failures, $realtime);
+    if (failures == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
