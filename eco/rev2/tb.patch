--- a/tb/koloa_thp_tb.sv
+++ b/tb/koloa_thp_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [7:0] REG_SET_CYCLES   = 8'h20;
   localparam logic [7:0] REG_SCRATCH      = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B54_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4B54_5002;
 
   localparam int STATUS_COEF_VALID    = 0;
   localparam int STATUS_ACTIVE_BANK   = 1;
@@ -172,6 +172,7 @@
   // ---------------------------------------------------------------------------
 
   string   test;
+  string   test_list;
   real     core_period;
   real     rpt_period;
   real     rpt_phase;
@@ -223,12 +224,24 @@
     end
   end
 
+  bit rpt_locked;
+
+  // While rpt_locked is set, rpt_clk runs at the core period and rises a
+  // quarter period after clk, so that a beat can be placed at a chosen core edge
   initial begin
     rpt_clk = 1'b0;
     #(1.0 + rpt_phase);
     forever begin
-      #(rpt_period / 2.0);
-      rpt_clk = ~rpt_clk;
+      if (rpt_locked) begin
+        @(posedge clk);
+        #(core_period / 4.0);
+        rpt_clk = 1'b1;
+        #(core_period / 2.0);
+        rpt_clk = 1'b0;
+      end else begin
+        #(rpt_period / 2.0);
+        rpt_clk = ~rpt_clk;
+      end
     end
   end
 
@@ -434,6 +447,7 @@
   int  framer_pattern;
   int  framer_fault;
   int  framer_fault_next;
+  bit  framer_fault_repeat;
   int  framer_early_word;
   bit  framer_taken;
   int  framer_words_taken;
@@ -459,8 +473,10 @@
         framer_symbol++;
         framer_word = 0;
         framer_pattern = framer_symbol % SYMBOLS;
-        framer_fault = framer_fault_next;
-        framer_fault_next = FAULT_NONE;
+        if (!framer_fault_repeat) begin
+          framer_fault = framer_fault_next;
+          framer_fault_next = FAULT_NONE;
+        end
         if (framer_stop) begin
           framer_on = 1'b0;
           framer_stop = 1'b0;
@@ -487,6 +503,15 @@
   int  symbol_count;
   int  expected_queue[$];
   int  syms_dropped;
+  bit  sym_drop_flag;
+
+  // Each malformed symbol raises SYM_DROP, and SYMS_DROPPED stops at 0xFFFF
+  task automatic symbol_dropped();
+    if (syms_dropped < 16'hFFFF) begin
+      syms_dropped++;
+    end
+    sym_drop_flag = 1'b1;
+  endtask
 
   task automatic track_word(input int pattern, input int word, input bit last);
     if (symbol_hunting) begin
@@ -498,10 +523,10 @@
       expected_queue.push_back(pattern);
       symbol_count = 0;
     end else if (last) begin
-      syms_dropped++;
+      symbol_dropped();
       symbol_count = 0;
     end else if (symbol_count == 255) begin
-      syms_dropped++;
+      symbol_dropped();
       symbol_hunting = 1'b1;
     end else begin
       if (symbol_count != word) begin
@@ -672,6 +697,7 @@
   int  link_current_cut;
   int  link_beat;
   int  link_gap;
+  int  link_hold;
   bit  link_taken;
   int  frames_sent;
   int  frames_queued;
@@ -707,7 +733,8 @@
       link_beat = 0;
       link_busy = 1'b1;
     end
-    if (running() && !rpt_valid && link_busy && (link_gap == 0 || $urandom_range(99) >= link_gap)) begin
+    if (running() && !rpt_valid && link_busy && link_beat != link_hold
+        && (link_gap == 0 || $urandom_range(99) >= link_gap)) begin
       rpt_valid = 1'b1;
       rpt_data = estimate_mem[link_current_set * 1024 + link_beat % 1024];
       rpt_last = link_beat == frame_end(link_current_kind, link_current_cut);
@@ -728,7 +755,16 @@
   int  sets_dropped;
   int  sets_delivered;
   int  sets_discarded;
+  bit  set_drop_flag;
+
+  task automatic set_dropped();
+    if (sets_dropped < 16'hFFFF) begin
+      sets_dropped++;
+    end
+    set_drop_flag = 1'b1;
+  endtask
 
+  // A set that starts while EST_EN is low is discarded whole, like a hunt
   task automatic track_beat(input int set, input bit last);
     if (set_hunting) begin
       if (last) begin
@@ -736,19 +772,21 @@
         beat_count = 0;
         sets_discarded++;
       end
-    end else if (last && beat_count == 1023) begin
-      beat_count = 0;
-      if (est_enabled) begin
-        delivered.push_back(set);
-        sets_delivered++;
-      end else begin
+    end else if (beat_count == 0 && !est_enabled) begin
+      if (last) begin
         sets_discarded++;
+      end else begin
+        set_hunting = 1'b1;
       end
+    end else if (last && beat_count == 1023) begin
+      beat_count = 0;
+      delivered.push_back(set);
+      sets_delivered++;
     end else if (last) begin
-      sets_dropped++;
+      set_dropped();
       beat_count = 0;
     end else if (beat_count == 1023) begin
-      sets_dropped++;
+      set_dropped();
       set_hunting = 1'b1;
     end else begin
       beat_count++;
@@ -777,6 +815,8 @@
     syms_dropped = 0;
     sets_dropped = 0;
     sets_delivered = 0;
+    sym_drop_flag = 1'b0;
+    set_drop_flag = 1'b0;
   endtask
 
   task automatic rpt_flush();
@@ -1152,6 +1192,7 @@
     framer_pattern = 0;
     framer_fault = FAULT_NONE;
     framer_fault_next = FAULT_NONE;
+    framer_fault_repeat = 1'b0;
     framer_early_word = 99;
     framer_taken = 1'b0;
     framer_words_taken = 0;
@@ -1178,6 +1219,8 @@
     spacing_longest = 0;
     link_busy = 1'b0;
     link_gap = 0;
+    link_hold = -1;
+    rpt_locked = 1'b0;
     link_taken = 1'b0;
     link_beat = 0;
     link_current_set = 0;
@@ -1210,30 +1253,54 @@
     core_flush();
   endtask
 
+  // Tests given as a comma-separated list run one after another
+  string test_names[$];
+
+  function automatic void split_test_list();
+    string name;
+    name = "";
+    test_names.delete();
+    for (int position = 0; position < test_list.len(); position++) begin
+      if (test_list[position] == ",") begin
+        test_names.push_back(name);
+        name = "";
+      end else begin
+        name = {name, test_list.substr(position, position)};
+      end
+    end
+    test_names.push_back(name);
+  endfunction
+
   initial begin
     init_bench();
-    if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
     if (!$value$plusargs("rpt_period_ns=%f", rpt_period)) rpt_period = 8.0;
     if (!$value$plusargs("rpt_phase_ns=%f", rpt_phase)) rpt_phase = 0.0;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
+    test = test_list;
     load_cases();
-    case (test)
-      "workload":         test_workload();
-      "backpressure":     test_backpressure();
-      "core_reset":       test_core_reset();
-      "axi_reset":        test_axi_reset();
-      "rpt_reset":        test_rpt_reset();
-      "reset_min":        test_reset_min();
-      "sweep_axi":        test_sweep_axi();
-      "sweep_rpt":        test_sweep_rpt();
-      "idle_sets":        test_idle_sets();
-      "core_phases":      test_core_phases();
-      "axi_reset_symbol": test_axi_reset_symbol();
-      "rpt_reset_symbol": test_rpt_reset_symbol();
-      default:            fail($sformatf("no test named %s", test));
-    endcase
+    split_test_list();
+    foreach (test_names[index]) begin
+      test = test_names[index];
+      case (test)
+        "workload":         test_workload();
+        "backpressure":     test_backpressure();
+        "core_reset":       test_core_reset();
+        "axi_reset":        test_axi_reset();
+        "rpt_reset":        test_rpt_reset();
+        "reset_min":        test_reset_min();
+        "sweep_axi":        test_sweep_axi();
+        "sweep_rpt":        test_sweep_rpt();
+        "idle_sets":        test_idle_sets();
+        "core_phases":      test_core_phases();
+        "axi_reset_symbol": test_axi_reset_symbol();
+        "rpt_reset_symbol": test_rpt_reset_symbol();
+        "drop_flags":       test_drop_flags();
+        default:            fail($sformatf("no test named %s", test));
+      endcase
+    end
     // $finish ends the time step first, so a failure in it must not be followed by a pass
     if (!failed) begin
       $display("BENCH PASS");
--- a/tb/koloa_thp_tests.svh
+++ b/tb/koloa_thp_tests.svh
@@ -6,8 +6,18 @@
   // Common steps
   // ---------------------------------------------------------------------------
 
-  // Resets have been low since time 0; they are released together here
+  // Resets have been low since time 0; they are released together here. A
+  // test that follows another in the same run pulls all three low first.
   task automatic start_up();
+    if (rst_n) begin
+      core_reset_low();
+      s_axi_aresetn = 1'b0;
+      axi_reset_fall_time = $realtime;
+      axi_resets++;
+      rpt_rst_n = 1'b0;
+      rpt_reset_fall_time = $realtime;
+      rpt_resets++;
+    end
     #(AXI_RESET_MIN_NS);
     @(negedge clk);
     core_reset_high();
@@ -30,11 +40,14 @@
     expect_status(1'b0, when);
   endtask
 
+  // Bits 3 to 0 as given, SET_DROP and SYM_DROP from the stream models
   task automatic expect_flags(input logic [3:0] expected, input string when);
     logic [31:0] value;
+    logic [31:0] modelled;
+    modelled = {26'h0, set_drop_flag, sym_drop_flag, expected};
     axi_read(REG_SAT_FLAGS, value);
-    if (value !== {28'h0, expected}) begin
-      fail($sformatf("SAT_FLAGS reads 0x%02h %s, the models give 0x%02h", value, when, expected));
+    if (value !== modelled) begin
+      fail($sformatf("SAT_FLAGS reads 0x%02h %s, the models give 0x%02h", value, when, modelled));
     end
   endtask
 
@@ -890,3 +903,340 @@
     end
     expect_whole_traffic();
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Drop flags of SAT_FLAGS and revision 0x02
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] REVISION_2_ID = 32'h4B54_5002;
+  localparam logic [31:0] SYM_DROP      = 32'h10;
+  localparam logic [31:0] SET_DROP      = 32'h20;
+
+  // Delays of a drop against a register write started four AXI cycles later
+  localparam int DROP_SWEEP  = 24;
+  localparam int WRITE_DELAY = 4;
+
+  task automatic wait_framer_stopped();
+    longint start;
+    start = core_cycle;
+    while (framer_on) begin
+      @(negedge clk);
+      if (core_cycle - start > SET_LIMIT_CYCLES) begin
+        fail($sformatf("framer still on after %0d cycles", SET_LIMIT_CYCLES));
+      end
+    end
+    core_wait(16);
+  endtask
+
+  // A symbol of one word with sym_last, held before that word if asked
+  task automatic arm_short_symbol(input bit held);
+    framer_early_word = 0;
+    framer_fault = FAULT_EARLY_LAST;
+    framer_hold = held ? 0 : -1;
+    start_framer();
+    framer_stop = 1'b1;
+  endtask
+
+  task automatic send_short_symbol();
+    arm_short_symbol(1'b0);
+    wait_framer_stopped();
+  endtask
+
+  // A set of one beat with rpt_last, held before that beat if asked
+  task automatic arm_short_set(input bit held);
+    longint start;
+    link_hold = held ? 0 : -1;
+    queue_frame(SET_SECOND, FRAME_EARLY_LAST, 0);
+    start = core_cycle;
+    while (held && !link_busy) begin
+      @(negedge clk);
+      if (core_cycle - start > 64) begin
+        fail("the return link did not take up a held frame");
+      end
+    end
+  endtask
+
+  task automatic send_short_set();
+    arm_short_set(1'b0);
+    wait_link_idle();
+    core_wait(16);
+  endtask
+
+  task automatic clear_drop_flags(input logic [31:0] bits, input logic [3:0] strobe);
+    axi_write(REG_SAT_FLAGS, bits, strobe);
+    if (strobe[0] && bits[4]) begin
+      sym_drop_flag = 1'b0;
+    end
+    if (strobe[0] && bits[5]) begin
+      set_drop_flag = 1'b0;
+    end
+  endtask
+
+  task automatic expect_drops(input logic [31:0] flags, input int symbols, input int sets, input string when);
+    expect_register(REG_SAT_FLAGS, flags, {"SAT_FLAGS ", when});
+    expect_register(REG_SYMS_DROPPED, symbols, {"SYMS_DROPPED ", when});
+    expect_register(REG_SETS_DROPPED, sets, {"SETS_DROPPED ", when});
+  endtask
+
+  // Releases a held short symbol or set a given number of core edges after a
+  // write is begun, and returns the drop counter and SAT_FLAGS that follow
+  task automatic drop_beside_write(input bit set_drop, input int delay, input logic [7:0] address,
+                                   input logic [31:0] data, output logic [31:0] count, output logic [31:0] flags);
+    if (set_drop) begin
+      arm_short_set(1'b1);
+    end else begin
+      arm_short_symbol(1'b1);
+    end
+    axi_tick();
+    fork
+      begin
+        repeat (WRITE_DELAY) axi_tick();
+        axi_write(address, data, 4'h1);
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        if (set_drop) begin
+          link_hold = -1;
+        end else begin
+          framer_hold = -1;
+        end
+      end
+    join
+    if (set_drop) begin
+      wait_link_idle();
+      core_wait(16);
+    end else begin
+      wait_framer_stopped();
+    end
+    axi_read(set_drop ? REG_SETS_DROPPED : REG_SYMS_DROPPED, count);
+    axi_read(REG_SAT_FLAGS, flags);
+  endtask
+
+  // A CLR_COUNTS write and a drop meet in one cycle at the last delay that
+  // leaves the drop uncounted. A write of 1 to the flag must leave it set from
+  // that same delay on, and the flag must be set after every CLR_COUNTS write.
+  task automatic sweep_drop_edge(input bit set_drop);
+    logic [31:0] flag;
+    logic [31:0] count;
+    logic [31:0] flags;
+    string       name;
+    int          last_uncounted;
+    int          first_kept;
+    bit          counted;
+    int          expected_count;
+    flag = set_drop ? SET_DROP : SYM_DROP;
+    name = set_drop ? "SET_DROP" : "SYM_DROP";
+
+    // CLR_COUNTS beside the drop
+    last_uncounted = -1;
+    counted = 1'b0;
+    for (int delay = 1; delay <= DROP_SWEEP; delay++) begin
+      clear_drop_flags(flag, 4'h1);
+      expect_register(REG_SAT_FLAGS, 32'h0, $sformatf("SAT_FLAGS before drop %0d of the %s sweep", delay, name));
+      drop_beside_write(set_drop, delay, REG_CTRL, 32'h3, count, flags);
+      if (flags !== flag) begin
+        fail($sformatf("SAT_FLAGS reads 0x%02h after a drop %0d edges into a CLR_COUNTS write, 0x%02h expected",
+                       flags, delay, flag));
+      end
+      if (count === 32'h0 && !counted) begin
+        last_uncounted = delay;
+      end else if (count === 32'h1) begin
+        counted = 1'b1;
+      end else begin
+        fail($sformatf("%s counter reads %0d after a drop %0d edges into a CLR_COUNTS write", name, count, delay));
+      end
+      vectors = 0;
+      sets_delivered = 0;
+      syms_dropped = set_drop ? 0 : count;
+      sets_dropped = set_drop ? count : 0;
+    end
+    if (last_uncounted < 2 || !counted) begin
+      fail($sformatf("the %s sweep does not span the CLR_COUNTS edge (last uncounted drop at %0d)", name, last_uncounted));
+    end
+
+    // Write of 1 to the flag beside the drop
+    first_kept = -1;
+    for (int delay = 1; delay <= DROP_SWEEP; delay++) begin
+      clear_drop_flags(flag, 4'h1);
+      expect_register(REG_SAT_FLAGS, 32'h0, $sformatf("SAT_FLAGS before drop %0d of the %s sweep", delay, name));
+      expected_count = (set_drop ? sets_dropped : syms_dropped) + 1;
+      drop_beside_write(set_drop, delay, REG_SAT_FLAGS, flag, count, flags);
+      if (count !== expected_count) begin
+        fail($sformatf("%s counter reads %0d after a drop beside a SAT_FLAGS write, %0d expected", name, count,
+                       expected_count));
+      end
+      if (flags === flag && first_kept < 0) begin
+        first_kept = delay;
+      end else if (flags !== flag && (flags !== 32'h0 || first_kept >= 0)) begin
+        fail($sformatf("SAT_FLAGS reads 0x%02h after a drop %0d edges into a write of 1 to %s", flags, delay, name));
+      end
+    end
+    note($sformatf("%s: drop and clear meet at delay %0d, the flag is kept from delay %0d", name, last_uncounted,
+                   first_kept));
+    if (first_kept != last_uncounted) begin
+      fail($sformatf("a write of 1 to %s leaves it set from delay %0d, but the drop and the write meet at delay %0d",
+                     name, first_kept, last_uncounted));
+    end
+    clear_drop_flags(flag, 4'h1);
+  endtask
+
+  task automatic test_drop_flags();
+    real    saved_period;
+    longint start;
+    start_up();
+    framer_gap = 0;
+    sink_gap = 0;
+    link_gap = 0;
+    axi_gap = 0;
+    sink_block = 1'b0;
+    framer_hold = -1;
+    link_hold = -1;
+    expect_reset_values(32'h0, "after the resets");
+    expect_register(REG_ID, REVISION_2_ID, "ID of revision 0x02");
+
+    // Framing set and framing symbol after the reset are hunted, not dropped
+    load_first_set(SET_RANDOM);
+    wait_settled();
+    send_short_symbol();
+    expect_drops(32'h0, 0, 0, "after the hunts that follow the reset");
+
+    // Each flag from its own drop, held and read again
+    send_short_symbol();
+    expect_drops(SYM_DROP, 1, 0, "after a malformed symbol");
+    core_wait(500);
+    expect_register(REG_SAT_FLAGS, SYM_DROP, "SAT_FLAGS held after a malformed symbol");
+    send_short_set();
+    expect_drops(SYM_DROP | SET_DROP, 1, 1, "after a malformed set");
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS read twice");
+
+    // Writes that must not clear them
+    clear_drop_flags(32'hFFFF_FFFF, 4'hE);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after a write of ones without WSTRB[0]");
+    clear_drop_flags(32'h0, 4'hF);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after a write of 0");
+    clear_drop_flags(32'hF, 4'hF);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after a write of 1 to bits 3 to 0");
+    axi_write(REG_CTRL, 32'h3, 4'h1);
+    syms_dropped = 0;
+    sets_dropped = 0;
+    vectors = 0;
+    sets_delivered = 0;
+    expect_drops(SYM_DROP | SET_DROP, 0, 0, "after CLR_COUNTS");
+    axi_write(REG_CTRL, 32'h0, 4'h1);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after clearing EST_EN");
+    axi_write(REG_CTRL, 32'h1, 4'h1);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after setting EST_EN");
+    pulse_axi_reset(AXI_RESET_MIN_NS);
+    axi_tick();
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after an AXI reset");
+    pulse_rpt_reset(RPT_RESET_MIN_NS);
+    expect_register(REG_SAT_FLAGS, SYM_DROP | SET_DROP, "SAT_FLAGS after a report reset");
+
+    // Each cleared by a write of 1 to its own bit
+    clear_drop_flags(SYM_DROP, 4'h1);
+    expect_register(REG_SAT_FLAGS, SET_DROP, "SAT_FLAGS after a write of 1 to SYM_DROP");
+    clear_drop_flags(SET_DROP, 4'h1);
+    expect_register(REG_SAT_FLAGS, 32'h0, "SAT_FLAGS after a write of 1 to SET_DROP");
+
+    // The set hunted after the report reset raises nothing
+    send_short_set();
+    expect_drops(32'h0, 0, 0, "after the hunt that follows a report reset");
+    send_short_symbol();
+    send_short_set();
+    clear_drop_flags(SYM_DROP | SET_DROP, 4'hF);
+    expect_drops(32'h0, 1, 1, "after a write of 1 to both drop flags");
+
+    // Drops in the cycle of a clearing write, sets with rpt_clk locked to clk
+    sweep_drop_edge(1'b0);
+    saved_period = rpt_period;
+    rpt_period = core_period;
+    rpt_locked = 1'b1;
+    core_wait(8);
+    sweep_drop_edge(1'b1);
+    rpt_locked = 1'b0;
+    rpt_period = saved_period;
+    core_wait(8);
+
+    // A symbol without sym_last is dropped once; the words hunted after it raise nothing
+    framer_fault = FAULT_NO_LAST;
+    start_framer();
+    framer_stop = 1'b1;
+    wait_framer_stopped();
+    expect_drops(SYM_DROP, syms_dropped, sets_dropped, "after a symbol without sym_last");
+    clear_drop_flags(SYM_DROP, 4'h1);
+    send_short_symbol();
+    expect_drops(32'h0, syms_dropped, sets_dropped, "after the hunt that follows a symbol without sym_last");
+
+    // A set without rpt_last is dropped at beat 1023; the beats hunted after it raise nothing
+    link_hold = 1030;
+    queue_frame(SET_SECOND, FRAME_NO_LAST, 0);
+    start = core_cycle;
+    while (!(link_busy && link_beat == 1030 && !rpt_valid)) begin
+      @(negedge rpt_clk);
+      if (core_cycle - start > SET_LIMIT_CYCLES) begin
+        fail("return link never reached beat 1030");
+      end
+    end
+    core_wait(32);
+    expect_drops(SET_DROP, syms_dropped, sets_dropped, "after beat 1023 without rpt_last");
+    clear_drop_flags(SET_DROP, 4'h1);
+    link_hold = -1;
+    wait_link_idle();
+    core_wait(32);
+    expect_drops(32'h0, syms_dropped, sets_dropped, "after the hunt that follows a set without rpt_last");
+
+    // Sets discarded while EST_EN is low, malformed or not, raise nothing
+    axi_write(REG_CTRL, 32'h0, 4'h1);
+    est_enabled = 1'b0;
+    queue_frame(SET_SECOND, FRAME_EARLY_LAST, 500);
+    queue_frame(SET_SECOND, FRAME_NO_LAST, 0);
+    queue_frame(SET_SECOND, FRAME_GOOD, 0);
+    send_short_set();
+    axi_write(REG_CTRL, 32'h1, 4'h1);
+    est_enabled = 1'b1;
+    expect_drops(32'h0, syms_dropped, sets_dropped, "after sets sent with EST_EN low");
+    expect_status(1'b1, "after sets sent with EST_EN low");
+
+    // Both counters to 0xFFFF with one-word symbols and one-beat sets side by side
+    framer_early_word = 0;
+    framer_fault = FAULT_EARLY_LAST;
+    framer_fault_repeat = 1'b1;
+    framer_hold = -1;
+    start_framer();
+    for (int frame = sets_dropped; frame < 32'hFFFF; frame++) begin
+      queue_frame(SET_SECOND, FRAME_EARLY_LAST, 0);
+    end
+    start = core_cycle;
+    while (syms_dropped < 32'hFFFF || link_busy || link_set.size() > 0) begin
+      core_wait(64);
+      if (syms_dropped >= 32'hFFFF) begin
+        framer_stop = 1'b1;
+      end
+      if (core_cycle - start > 2 * SET_LIMIT_CYCLES) begin
+        fail($sformatf("%0d symbols and %0d sets dropped after %0d cycles", syms_dropped, sets_dropped,
+                       2 * SET_LIMIT_CYCLES));
+      end
+    end
+    framer_stop = 1'b1;
+    wait_framer_stopped();
+    framer_fault_repeat = 1'b0;
+    core_wait(16);
+    expect_drops(SYM_DROP | SET_DROP, 32'hFFFF, 32'hFFFF, "with both counters saturated");
+    expect_counters();
+
+    // Cleared while the counters stand at 0xFFFF, and set again only by a new drop
+    clear_drop_flags(SYM_DROP | SET_DROP, 4'h1);
+    expect_register(REG_SAT_FLAGS, 32'h0, "SAT_FLAGS cleared with both counters saturated");
+    core_wait(500);
+    expect_register(REG_SAT_FLAGS, 32'h0, "SAT_FLAGS 500 cycles after it was cleared with both counters saturated");
+    send_short_symbol();
+    expect_drops(SYM_DROP, 32'hFFFF, 32'hFFFF, "after a malformed symbol at 0xFFFF");
+    send_short_set();
+    expect_drops(SYM_DROP | SET_DROP, 32'hFFFF, 32'hFFFF, "after a malformed set at 0xFFFF");
+    expect_flags(4'h0, "after drops at 0xFFFF");
+
+    // The core reset clears both
+    pulse_core_reset(CORE_RESET_MIN_NS);
+    wait_core_flushed();
+    expect_reset_values(32'h0, "after a core reset with both drop flags set");
+  endtask
