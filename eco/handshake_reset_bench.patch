diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -159,6 +159,23 @@
                  other response and refill the gaps, back to back in two rounds and
                  one beat every 5 cycles in the other two. Rule e must then close the
                  first response opened.
+reset_handshake  Three sweeps of the fall of ``rst_n`` across a register handshake, each
+                 round from a reset of both domains. A CREDITS read of 40 sees ``rst_n``
+                 fall 14 to 29 ns after its third ``apb_clk`` edge, in 32 rounds, and
+                 must give 40 or end with ``apb_slverr``. A TOKENS write of 77 on an
+                 empty pool sees a reset of 8 cycles fall 5 to 17 ns after the edge that
+                 samples its setup phase, in 32 rounds. TOKENS must read 0 after the
+                 reset and after the reload, and the tails of three 1-beat responses must
+                 carry no tokens. A reset of 10 cycles is followed by one of 8 cycles
+                 that falls 19 to 32 ns after the first ``apb_clk`` edge after the fourth
+                 ``clk`` edge of the release, in 24 rounds. A CREDIT_INIT write of 8 from
+                 the first ``apb_clk`` edge after the second reset's second ``clk`` edge
+                 must end without error, and CREDITS must read 8 after the reload. After
+                 every release of ``rst_n`` no ``vault<i>_ready`` may rise up to
+                 ``apb_clk`` edge q-1 of its reload window. Prints the failed rounds of
+                 each case. The run takes about 88,000 cycles. ``reset_main`` runs the
+                 same sweeps after its own parts, because the testbench may have twelve
+                 runs at most, and the sign-off runs them there.
 ================ ======================================================================== ==========
 
 Interpretations
@@ -184,6 +201,10 @@
 * The header latency figure counts from the edge at which the last beat is taken to the edge at which the link
   controller samples the header, one edge after the design launches the frame. The run fails above 13, so it holds
   the sampled header to the specification's limit of 13 edges. This is one edge stricter than a limit on the launch.
+* A read that ``clk`` has already served when ``rst_n`` falls may end with its value and without ``apb_slverr``, or
+  with ``apb_slverr`` and data 0. The ``reset_handshake`` run accepts both. It does not hold such a read to the seven
+  ``apb_clk`` edges after the fall that the interface specification (Access rules) gives for an access that still
+  waits.
 
 Weaknesses
 ----------
@@ -210,6 +231,12 @@
   ``ready`` falls in that case. Only the absence of lost beats is checked.
 * The exact slot that a response takes is not visible at the ports. The runs check allocation only through rule e
   and through the capacity of the slot table.
+* The ``reset_handshake`` run makes its TOKENS writes past the pool model and checks the pool by its reads and by
+  the tails alone.
+* ``time_ps()`` gives the time 1 ps late in the simulator, because it rounds twice, and up to 1 ns early in
+  Verilator, whose cast takes ``$realtime`` in whole ns there. The windows that the credit model places from the
+  start or end of an access can therefore be off by that much in Verilator. The ``reset_handshake`` run places its
+  resets from an exact time of its own, because its sweeps move the fall of ``rst_n`` by less than 1 ns.
 
 Runs added in release 1.1
 -------------------------
diff -ruN a/tb/accordion_model.sv b/tb/accordion_model.sv
--- a/tb/accordion_model.sv
+++ b/tb/accordion_model.sv
@@ -430,10 +430,12 @@
       reset();
     endfunction
 
-    // Empty the pool, as a reset of clk's logic does; a write in flight can still land after it
+    // Empty the pool, as a reset of clk's logic does. A write in flight adds nothing after it, whether it
+    // landed before the reset or ends with apb_slverr.
     function void reset();
       pool = '{0};
       landed = '{0};
+      adding = 0;
       frame_tokens.delete();
     endfunction
 
diff -ruN a/tb/accordion_tb.sv b/tb/accordion_tb.sv
--- a/tb/accordion_tb.sv
+++ b/tb/accordion_tb.sv
@@ -2956,6 +2956,240 @@
     final_checks();
   endtask
 
+  // Ready watch of the reset handshake run
+  bit ready_watch;
+  bit ready_early;
+  longint ready_lead_ps;
+  longint main_open_ps;
+
+  // Time in ps for the sweeps. time_ps() rounds twice, which adds 1 ps, and Verilator casts its $realtime in whole
+  // ns, so the sweeps take the time through a variable.
+  function automatic longint exact_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // The nth clk edge after an instant
+  function automatic longint clk_edge_after(longint at_ps, int n);
+    return clk_low_ps + (edges_until(at_ps) + n - 1) * clk_period_ps;
+  endfunction
+
+  // The reload window opens at apb_clk edge q-1. q counts from the fourth clk edge after rst_n rises, or from the
+  // release of apb_rst_n where that is later.
+  function automatic longint reload_open_ps();
+    return (apb_settled_ps - apb_period_ps > main_open_ps) ? apb_settled_ps - apb_period_ps : main_open_ps;
+  endfunction
+
+  always @(posedge rst_n) begin
+    main_open_ps = apb_edge_after(clk_edge_after(exact_ps(), 4)) + 3 * apb_period_ps;
+    ready_early = 0;
+  end
+
+  // Time each change of the readies itself. Sampled at clk edges, a ready would show one edge late.
+  always @(vault_ready) begin
+    if (ready_watch && rst_n === 1'b1 && vault_ready !== 8'h00 && !ready_early && exact_ps() <= reload_open_ps()) begin
+      ready_early = 1;
+      ready_lead_ps = reload_open_ps() - exact_ps();
+      fail($sformatf("vault_ready is %b %0.3f ns before the reload window opens", vault_ready,
+                     ready_lead_ps / 1000.0));
+    end
+  end
+
+  task automatic wait_until_ps(longint at_ps);
+    if (at_ps > exact_ps()) #((at_ps - exact_ps()) * 1ps);
+  endtask
+
+  // Move an instant off a clk edge by 1 ps. rst_n changing at the edge itself would race the reset synchroniser,
+  // and the simulator would pick the order.
+  function automatic longint off_clk_edge(longint at_ps);
+    if (at_ps >= clk_low_ps && (at_ps - clk_low_ps) % clk_period_ps == 0) return at_ps + 1;
+    return at_ps;
+  endfunction
+
+  function automatic string round_list(int rounds [$]);
+    string text;
+    text = "";
+    foreach (rounds[n]) text = $sformatf("%s %0d", text, rounds[n]);
+    return (rounds.size() == 0) ? " none" : text;
+  endfunction
+
+  // Reset the block 0.3 ns after a clk edge. power_up drops rst_n at once, and a fall at an edge would race the
+  // ready checks of that edge.
+  task automatic reset_round(int credit_init);
+    @(posedge clk);
+    #0.3;
+    power_up(credit_init, 32'h11111111);
+  endtask
+
+  // Case 1: rst_n falls while the acknowledge of a CREDITS read of 40 crosses back to apb_clk. The read must give
+  // 40 without error or end with apb_slverr.
+  task automatic read_across_reset(int round, longint offset_ps);
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    bit ended;
+    longint fall_ps;
+    reset_round(40);
+
+    // Start the read for edge 1, and drop rst_n after edge 3
+    @(posedge apb_clk);
+    fall_ps = off_clk_edge(exact_ps() + 3 * apb_period_ps + offset_ps);
+    ended = 0;
+    #1;
+    fork
+      begin
+        apb_access(0, ADDR_CREDITS, 32'h0, 1, rdata, slverr, waits);
+        ended = 1;
+      end
+      begin
+        wait_until_ps(fall_ps);
+        rst_n = 1'b0;
+        wait_until_ps(fall_ps + 8 * clk_period_ps);
+        wait (ended);
+        @(posedge clk);
+        #0.2 rst_n = 1'b1;
+      end
+    join
+    note($sformatf("round %0d: rst_n falls %0.3f ns after edge 3, CREDITS reads %0d, error %b, %0d waits", round,
+                   offset_ps / 1000.0, rdata, slverr, waits));
+    if (!slverr && rdata !== 32'd40) fail($sformatf("round %0d: CREDITS reads %0d without apb_slverr", round, rdata));
+
+    wait_loaded(200);
+    counter_read(ADDR_CREDITS, "CREDITS after the reload", 0, rdata, slverr, waits);
+    if (slverr || rdata !== 32'd40) fail($sformatf("round %0d: CREDITS reads %0d (error %b) after the reload", round,
+                                                   rdata, slverr));
+  endtask
+
+  // Case 2: a TOKENS write of 77 meets a reset of 8 cycles. The pool must be empty after the reset whatever the
+  // write's outcome, and the tails after it must carry no tokens.
+  task automatic tokens_across_reset(int round, longint offset_ps);
+    logic [31:0] rdata;
+    bit slverr;
+    bit read_error;
+    int waits;
+    longint fall_ps;
+    reset_round(16);
+
+    // Write past the pool model. The model lets a write in flight land after a reset, which is not allowed here.
+    @(posedge apb_clk);
+    fall_ps = off_clk_edge(exact_ps() + apb_period_ps + offset_ps);
+    #1;
+    fork
+      apb_access(1, ADDR_TOKENS, 32'd77, 1, rdata, slverr, waits);
+      begin
+        wait_until_ps(fall_ps);
+        rst_n = 1'b0;
+        wait_until_ps(fall_ps + 8 * clk_period_ps);
+        rst_n = 1'b1;
+      end
+    join
+
+    // Read at once, where apb_slverr is allowed, then after the reload
+    apb_read(ADDR_TOKENS, rdata, read_error);
+    note($sformatf("round %0d: rst_n falls %0.3f ns after edge 1, write error %b, %0d waits, TOKENS %s", round,
+                   offset_ps / 1000.0, slverr, waits, read_error ? "ends with apb_slverr" :
+                   $sformatf("reads %0d", rdata[15:0])));
+    if (!read_error && !token_pool.settle(int'(rdata[15:0]))) fail($sformatf(
+        "round %0d: TOKENS reads %0d after a reset, with write error %b", round, rdata[15:0], slverr));
+    wait_loaded(200);
+    expect_pool($sformatf("round %0d: TOKENS after the reload", round));
+
+    // Check the tokens of three tails
+    for (int n = 0; n < 3; n++) push_response(0, SCRIPT_TAG_BASE + n, 1);
+    wait_drained(2000, $sformatf("round %0d: responses after the reset", round));
+  endtask
+
+  // Case 3: reset B falls before reset A's reload, and a CREDIT_INIT write of 8 is made in B. B's reload must carry
+  // the 8, and no ready may rise before B's own reload window.
+  task automatic config_across_resets(int round, longint offset_ps);
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    longint a_fall_ps;
+    longint edge1_ps;
+    longint fall_ps;
+    longint setup_ps;
+    reset_round(40);
+
+    // Hold reset A for 10 cycles
+    @(posedge clk);
+    a_fall_ps = exact_ps() + 300;
+    wait_until_ps(a_fall_ps);
+    rst_n = 1'b0;
+    wait_until_ps(a_fall_ps + 10 * clk_period_ps);
+    rst_n = 1'b1;
+
+    // Drop reset B after edge 1 of A's reload count, and write in B from the first apb_clk edge after its second
+    // clk edge
+    edge1_ps = apb_edge_after(clk_edge_after(exact_ps(), 4));
+    fall_ps = off_clk_edge(edge1_ps + offset_ps);
+    setup_ps = apb_edge_after(clk_edge_after(fall_ps, 2));
+    fork
+      begin
+        wait_until_ps(fall_ps);
+        rst_n = 1'b0;
+        wait_until_ps(fall_ps + 8 * clk_period_ps);
+        rst_n = 1'b1;
+      end
+      begin
+        wait_until_ps(setup_ps - apb_period_ps + 1000);
+        apb_access(1, ADDR_CREDIT_INIT, 32'd8, 1, rdata, slverr, waits);
+      end
+    join
+    if (waits < 0 || slverr) fail($sformatf("round %0d: the CREDIT_INIT write in reset B ends with apb_slverr", round));
+    else note_config_write(ADDR_CREDIT_INIT, 32'd8);
+
+    // Follow B's reload in the link controller, which starts from the 8 written
+    wait_loaded(200);
+    credits = int'(credit_init_value[7:0]);
+    counter_read(ADDR_CREDITS, "CREDITS after reset B", 0, rdata, slverr, waits);
+    note($sformatf("round %0d: reset B falls %0.3f ns after edge 1, write from %0.1f ns after it, CREDITS %0d, %s",
+                   round, offset_ps / 1000.0, (setup_ps - fall_ps) / 1000.0, rdata,
+                   ready_early ? $sformatf("ready %0.3f ns early", ready_lead_ps / 1000.0) : "no early ready"));
+    if (slverr || rdata !== 32'd8) fail($sformatf("round %0d: CREDITS reads %0d (error %b) after reset B", round, rdata,
+                                                  slverr));
+  endtask
+
+  // Register handshakes cut by a reset of clk's logic, each case swept over the fall of rst_n
+  task automatic test_reset_handshake();
+    int first_error;
+    int failed [$];
+    watchdog_cycles = 200000;
+    credit_delay = 2;
+    ready_watch = 1;
+
+    // Sweep case 1 from 14 to 29 ns after edge 3
+    for (int round = 0; round < 32; round++) begin
+      first_error = errors;
+      read_across_reset(round, 14000 + 15000 * round / 31);
+      if (errors > first_error) failed.push_back(round);
+    end
+    note($sformatf("case 1, CREDITS read across the reset: %0d of 32 rounds failed:%s", failed.size(),
+                   round_list(failed)));
+
+    // Sweep case 2 from 5 to 17 ns after edge 1
+    failed.delete();
+    for (int round = 0; round < 32; round++) begin
+      first_error = errors;
+      tokens_across_reset(round, 5000 + 12000 * round / 31);
+      if (errors > first_error) failed.push_back(round);
+    end
+    note($sformatf("case 2, TOKENS write across the reset: %0d of 32 rounds failed:%s", failed.size(),
+                   round_list(failed)));
+
+    // Sweep case 3 from 19 to 32 ns after edge 1
+    failed.delete();
+    for (int round = 0; round < 24; round++) begin
+      first_error = errors;
+      config_across_resets(round, 19000 + 13000 * round / 23);
+      if (errors > first_error) failed.push_back(round);
+    end
+    note($sformatf("case 3, CREDIT_INIT write in a second reset: %0d of 24 rounds failed:%s", failed.size(),
+                   round_list(failed)));
+    final_checks();
+  endtask
+
   function automatic int total_corrected();
     int total;
     total = 0;
@@ -3045,6 +3279,9 @@
     latency_count = 0;
     latency_sum = 0;
     watchdog_cycles = 50000;
+    ready_watch = 0;
+    ready_early = 0;
+    main_open_ps = 0;
     ctrl_value = 32'h0;
     weights_value = 32'h11111111;
     credit_init_value = 32'h10;
@@ -3062,7 +3299,10 @@
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
-      "reset_main": test_reset_main();
+      "reset_main": begin
+        test_reset_main();
+        test_reset_handshake();
+      end
       "reset_apb": test_reset_apb();
       "apb": test_apb();
       "credit_starve": test_credit_starve();
@@ -3072,6 +3312,7 @@
       "slots": test_slots();
       "credit_lost": test_credit_lost();
       "credit_resets": test_credit_resets();
+      "reset_handshake": test_reset_handshake();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
