--- a/tb/tcm_sova_tb.sv
+++ b/tb/tcm_sova_tb.sv
@@ -37,6 +37,9 @@
   localparam logic [7:0]  A_WORD_DROPS   = 8'h14;
   localparam logic [7:0]  A_SYMBOL_DROPS = 8'h18;
   localparam logic [7:0]  A_CHAIN_CUTS   = 8'h1C;
+  localparam logic [7:0]  A_REVISION     = 8'h20;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
+  localparam logic [31:0] SYMBOL_LOSS    = 32'h0000_0008;
 
   // BUILD
 `ifdef BUILD_B
@@ -187,6 +190,10 @@
       "cases":          begin llr_phase_ns = 3.067; watchdog_cycles = 25000; end
       "restart":        begin llr_phase_ns = 5.113; watchdog_cycles = 620000; end
       "restart_enable": begin llr_phase_ns = 6.257; watchdog_cycles = 480000; end
+      "symbol_loss":        begin llr_phase_ns = 7.379; watchdog_cycles = 40000; end
+      "symbol_loss_edges":  begin llr_phase_ns = 0.853; watchdog_cycles = 60000; end
+      "symbol_loss_resets": begin llr_phase_ns = 2.017; watchdog_cycles = 30000; end
+      "revision":           begin llr_phase_ns = 3.541; watchdog_cycles = 20000; end
       default:          llr_phase_ns = 2.5;
     endcase
     if ($value$plusargs("llr_phase_ps=%s", text)) llr_phase_ns = text.atoreal() / 1000.0;
@@ -1842,6 +1849,11 @@
   endtask
 
   // TEST REGISTERS
+  // REVISION takes 0x20, the other spare addresses read 0
+  function automatic logic [31:0] spare_value(input logic [7:0] addr);
+    return addr == A_REVISION ? REVISION_VALUE : 32'd0;
+  endfunction
+
   task automatic expect_map(input logic [31:0] control, input logic [31:0] config_value, input logic [7:0] unused_addr,
                             input string what);
     expect_reg(A_ID, ID_VALUE, {what, ": ID"});
@@ -1849,7 +1861,7 @@
     expect_reg(A_STATUS, 32'd0, {what, ": STATUS"});
     expect_reg(A_CONFIG, config_value, {what, ": CONFIG"});
     expect_counters(0, 0, 0, 0, what);
-    expect_reg(unused_addr, 32'd0, {what, ": unused address"});
+    expect_reg(unused_addr, spare_value(unused_addr), {what, ": unused address"});
   endtask
 
   task automatic test_registers();
@@ -1866,9 +1878,9 @@
     power_up(0);
 
     // unused and read-only
-    foreach (unused[u]) expect_reg(unused[u], 32'd0, "unused address");
+    foreach (unused[u]) expect_reg(unused[u], spare_value(unused[u]), "unused address");
     foreach (unused[u]) reg_write(unused[u], 32'hFFFF_FFFF);
-    foreach (unused[u]) expect_reg(unused[u], 32'd0, "unused address after a write");
+    foreach (unused[u]) expect_reg(unused[u], spare_value(unused[u]), "unused address after a write");
     reg_write(A_ID, 32'h0000_0000);
     reg_write(A_STEPS, 32'hFFFF_FFFF);
     reg_write(A_WORD_DROPS, 32'hFFFF_FFFF);
@@ -2039,7 +2051,7 @@
     s_axi_bready = 1'b0;
     write_busy = 1'b0;
     expect_reg(A_CONFIG, 32'd0, "CONFIG after a write to an unused address whose address waited on the bus");
-    expect_reg(unused[1], 32'd0, "unused address written while its address waited on the bus");
+    expect_reg(unused[1], spare_value(unused[1]), "unused address written while its address waited on the bus");
 
     // next read's address on the bus while the first read waits for s_axi_rready
     reg_write(A_CONFIG, 32'd1);
@@ -2463,7 +2475,8 @@
     send_fillers(200);
     repeat (400) @(posedge clk);
     expect_counters(steps0 + steps, word_drops0, symbol_drops, cuts, {name, ": counters after symbols with ENABLE clear"});
-    expect_reg(A_STATUS, 32'd0, {name, ": STATUS after symbols with ENABLE clear"});
+    // No write here clears SYMBOL_LOSS, so it is set by any symbol dropped since rst_n.
+    expect_reg(A_STATUS, symbol_drops != 0 ? SYMBOL_LOSS : 32'd0, {name, ": STATUS after symbols with ENABLE clear"});
     if (got_count != g1) fail($sformatf("%s: LLR words from symbols sent with ENABLE clear", name));
     if (restart != "") run_full_case(restart, 1, g1, origin1);
   endtask
@@ -2515,7 +2528,7 @@
     end
     expect_counters(steps0 + case_steps, word_drops0, symbol_drops0 + case_drops, -1, {name, " after llr_rst_n"});
     check_chain_cuts(name, cuts0, 1);
-    expect_reg(A_STATUS, 32'd0, {name, ": STATUS after llr_rst_n"});
+    expect_reg(A_STATUS, symbol_drops0 + case_drops != 0 ? SYMBOL_LOSS : 32'd0, {name, ": STATUS after llr_rst_n"});
     if (restart != "") run_full_case(restart, 1, g1, origin1);
   endtask
 
@@ -2706,6 +2719,484 @@
     run_full_case("short_b", 1, g1, origin);
   endtask
 
+  // TIMED WRITE
+  // skew counts axi_clk cycles from the address handshake to the data handshake, below 0 when the data comes
+  // first. Between the halves and after the write the bus carries bus_data and bus_strb, so a half that the
+  // block fails to hold shows. The caller starts it at a falling axi_clk edge with the write channels free.
+  int          timed_posted = 0, timed_served = 0;
+  logic [7:0]  timed_addr = 8'd0;
+  logic [31:0] timed_data = 32'd0, timed_bus_data = 32'd0;
+  logic [3:0]  timed_strb = 4'd0, timed_bus_strb = 4'd0;
+  int          timed_skew = 0;
+  real         timed_edge = 0.0;
+  real         timed_start = 0.0;
+
+  initial forever begin
+    int gap;
+    wait (timed_posted != timed_served);
+    timed_start = $realtime;
+    gap = timed_skew < 0 ? -timed_skew : timed_skew;
+    if (timed_skew >= 0) begin
+      s_axi_awaddr = timed_addr;
+      s_axi_awvalid = 1'b1;
+    end
+    if (timed_skew <= 0) begin
+      s_axi_wdata = timed_data;
+      s_axi_wstrb = timed_strb;
+      s_axi_wvalid = 1'b1;
+    end
+    do @(posedge axi_clk);
+    while ((timed_skew >= 0 && s_axi_awready !== 1'b1 || timed_skew <= 0 && s_axi_wready !== 1'b1) &&
+           $realtime - timed_start < 100.0 * period_ns);
+    if (gap > 0) begin
+      @(negedge axi_clk);
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid = 1'b0;
+      s_axi_awaddr = A_REVISION;
+      s_axi_wdata = timed_bus_data;
+      s_axi_wstrb = timed_bus_strb;
+      repeat (gap - 1) @(negedge axi_clk);
+      if (timed_skew > 0) begin
+        s_axi_wdata = timed_data;
+        s_axi_wstrb = timed_strb;
+        s_axi_wvalid = 1'b1;
+      end
+      else begin
+        s_axi_awaddr = timed_addr;
+        s_axi_awvalid = 1'b1;
+      end
+      do @(posedge axi_clk);
+      while ((timed_skew > 0 && s_axi_wready !== 1'b1 || timed_skew < 0 && s_axi_awready !== 1'b1) &&
+             $realtime - timed_start < 200.0 * period_ns);
+    end
+    timed_edge = $realtime;
+    @(negedge axi_clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_awaddr = A_REVISION;
+    s_axi_wdata = timed_bus_data;
+    s_axi_wstrb = timed_bus_strb;
+    s_axi_bready = 1'b1;
+    axi_wait(AXI_BVALID);
+    if (s_axi_bresp !== 2'b00) fail($sformatf("timed write to %02h answered %b, not OKAY", timed_addr, s_axi_bresp));
+    @(negedge axi_clk);
+    s_axi_bready = 1'b0;
+    timed_served++;
+  end
+
+  task automatic timed_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb, input int skew,
+                             input logic [31:0] bus_data, input logic [3:0] bus_strb, output real edge_time);
+    write_busy = 1'b1;
+    timed_addr = addr;
+    timed_data = data;
+    timed_strb = strb;
+    timed_skew = skew;
+    timed_bus_data = bus_data;
+    timed_bus_strb = bus_strb;
+    timed_posted++;
+    wait (timed_served == timed_posted);
+    edge_time = timed_edge;
+    write_busy = 1'b0;
+  endtask
+
+  // timed write from the next falling axi_clk edge
+  task automatic write_in_order(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb, input int skew,
+                                input logic [31:0] bus_data, input logic [3:0] bus_strb);
+    real edge_time;
+    while (write_busy) @(negedge axi_clk);
+    @(negedge axi_clk);
+    timed_write(addr, data, strb, skew, bus_data, bus_strb, edge_time);
+  endtask
+
+  function automatic string order_text(input int skew);
+    if (skew == 0) return "address and data together";
+    if (skew > 0) return $sformatf("address first by %0d cycles", skew);
+    return $sformatf("data first by %0d cycles", -skew);
+  endfunction
+
+  // TEST SYMBOL_LOSS
+  // one symbol taken at the edges-th rising clk edge from now, a stream that ends by idle cycles and drops it
+  task automatic lone_symbol_at(input int edges);
+    repeat (edges - 1) @(posedge clk);
+    @(negedge clk);
+    put_filler();
+    @(negedge clk);
+    put_idle();
+  endtask
+
+  task automatic drop_symbols(input int count, input string what);
+    logic [31:0] base, after;
+    reg_read(A_SYMBOL_DROPS, base);
+    send_fillers(count);
+    repeat (IDLE_END + 24) @(posedge clk);
+    reg_read(A_SYMBOL_DROPS, after);
+    if (after - base != 32'(count))
+      fail($sformatf("%s: SYMBOL_DROPS grew by %0d for a stream of %0d symbols", what, after - base, count));
+  endtask
+
+  // A stream of whole steps with m_llr_ready low drops LLR words and no symbol.
+  task automatic make_overflow(input string what);
+    logic [31:0] base, after;
+    int accepted;
+    reg_read(A_WORD_DROPS, base);
+    set_ready(READY_LOW, accepted);
+    send_fillers(4 * 40);
+    wait_stopped(LATENCY_BOUND + 1000);
+    set_ready(READY_HIGH, accepted);
+    wait_quiet(100);
+    reg_read(A_WORD_DROPS, after);
+    if (after == base) fail($sformatf("%s: no LLR word was dropped with m_llr_ready low", what));
+  endtask
+
+  task automatic test_symbol_loss();
+    logic [31:0] value;
+    logic [7:0] others [5];
+    power_up(0);
+    enable_decoder();
+
+    // set and held
+    drop_symbols(3, "three symbols");
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after a stream of three symbols");
+    repeat (300) @(posedge clk);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS 300 cycles after the drops");
+
+    // writes that leave it set
+    reg_write(A_STATUS, 32'd0);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing 0");
+    reg_write(A_STATUS, 32'd1);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after clearing OVERFLOW");
+    reg_write(A_STATUS, ~SYMBOL_LOSS);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing every bit but 3");
+    write_in_order(A_STATUS, SYMBOL_LOSS, 4'b0000, 0, 32'd0, 4'd0);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing bit 3 with no strobe");
+    write_in_order(A_STATUS, 32'hFFFF_FFFF, 4'b1110, 0, 32'd0, 4'd0);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing ones without byte 0");
+    write_in_order(A_STATUS, SYMBOL_LOSS, 4'b0000, -2, SYMBOL_LOSS, 4'hF);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after bit 3 with no strobe, data first, strobes on the bus later");
+    write_in_order(A_STATUS, 32'd0, 4'hF, -2, 32'hFFFF_FFFF, 4'hF);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing 0 data first, ones on the bus later");
+    write_in_order(A_STATUS, 32'd0, 4'hF, 2, 32'hFFFF_FFFF, 4'hF);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing 0 address first, ones on the bus before");
+    others = '{A_ID, A_CONFIG, A_SYMBOL_DROPS, A_REVISION, 8'h28};
+    foreach (others[n]) begin
+      reg_write(others[n], SYMBOL_LOSS);
+      expect_reg(A_STATUS, SYMBOL_LOSS, $sformatf("STATUS after writing bit 3 to %02h", others[n]));
+    end
+
+    // clear of byte 0 alone
+    write_in_order(A_STATUS, 32'hFFFF_FF08, 4'b0001, 0, 32'd0, 4'd0);
+    expect_reg(A_STATUS, 32'd0, "STATUS after writing 1 to bit 3 in byte 0");
+    expect_reg(A_STATUS, 32'd0, "STATUS read twice after the clear");
+    expect_reg(A_SYMBOL_DROPS, 32'd3, "SYMBOL_DROPS after the clear");
+
+    // each write order, drops by idle end and by ENABLE cleared
+    for (int skew = -4; skew <= 4; skew++) begin
+      if (skew % 2 == 0) drop_symbols(1, order_text(skew));
+      else begin
+        reg_read(A_SYMBOL_DROPS, value);
+        send_fillers(6);
+        repeat (4) @(posedge clk);
+        reg_write(A_CONTROL, 32'd0);
+        wait_stopped(LATENCY_BOUND + 1000);
+        reg_write(A_CONTROL, 32'd1);
+        expect_reg(A_SYMBOL_DROPS, value + 2, "SYMBOL_DROPS after six symbols stopped by ENABLE");
+      end
+      expect_reg(A_STATUS, SYMBOL_LOSS, {"STATUS before a clear, ", order_text(skew)});
+      write_in_order(A_STATUS, SYMBOL_LOSS, 4'hF, skew, 32'hFFFF_FFF7, 4'hF);
+      expect_reg(A_STATUS, 32'd0, {"STATUS after a clear, ", order_text(skew)});
+    end
+
+    // the two clears alone and together
+    make_overflow("OVERFLOW alone");
+    expect_reg(A_STATUS, 32'd1, "STATUS after LLR words dropped with no symbol");
+    drop_symbols(1, "both flags");
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, "STATUS with both flags set");
+    reg_write(A_STATUS, 32'd1);
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after writing 1 with both flags set");
+    make_overflow("OVERFLOW again");
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, "STATUS with both flags set again");
+    reg_write(A_STATUS, SYMBOL_LOSS);
+    expect_reg(A_STATUS, 32'd1, "STATUS after writing 8 with both flags set");
+    drop_symbols(2, "both flags a third time");
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, "STATUS with both flags set a third time");
+    reg_write(A_STATUS, SYMBOL_LOSS | 32'd1);
+    expect_reg(A_STATUS, 32'd0, "STATUS after writing 9 with both flags set");
+    make_overflow("both flags, data first");
+    drop_symbols(1, "both flags, data first");
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, "STATUS with both flags set for a data-first clear");
+    write_in_order(A_STATUS, SYMBOL_LOSS | 32'd1, 4'hF, -3, 32'd0, 4'hF);
+    expect_reg(A_STATUS, 32'd0, "STATUS after writing 9 data first, 0 on the bus later");
+  endtask
+
+  // TEST SYMBOL_LOSS AGAINST ITS CLEAR
+  // Expected outcomes are OVERFLOW's under the same timing. The clear acts once, at the first core edge after the
+  // write's axi_clk edge E. A drop counted at E - 1 or later leaves the flag set, one counted at E - 2 or earlier
+  // is cleared. A read whose address is taken at E sees the drops counted before E, so the same-cycle read of
+  // SYMBOL_DROPS checks where each drop fell.
+  int drop_latency = -1;   // core cycles from a lone symbol to its drop
+
+  // symbol taken `ahead` clk edges before the axi_clk edge that takes the address of a SYMBOL_DROPS read
+  task automatic probe_drop(input int ahead, output bit seen);
+    logic [31:0] base, value;
+    real origin, addr_time, data_time;
+    int cycles, waited;
+    reg_read(A_SYMBOL_DROPS, base);
+    cycles = ahead / 2 + 4;
+    @(posedge axi_clk);
+    origin = $realtime;
+    fork
+      lone_symbol_at(2 * cycles - ahead);
+      begin
+        repeat (cycles - 1) @(posedge axi_clk);
+        @(negedge axi_clk);
+        axi_read_full(A_SYMBOL_DROPS, 0, 1, 0, value, addr_time, data_time);
+      end
+    join
+    if (addr_time != origin + 2 * cycles * period_ns)
+      fail($sformatf("probe %0d: the read address was taken at %0.1f ns, not %0.1f ns", ahead, addr_time,
+                     origin + 2 * cycles * period_ns));
+    seen = value != base;
+    waited = 0;
+    do begin
+      repeat (20) @(posedge clk);
+      waited += 20;
+      reg_read(A_SYMBOL_DROPS, value);
+    end while (value == base && waited < 2000);
+    if (value != base + 1) fail($sformatf("probe %0d: SYMBOL_DROPS grew by %0d for one symbol", ahead, value - base));
+  endtask
+
+  task automatic find_drop_latency();
+    int low, high, middle;
+    bit seen, seen_low, seen_high;
+    low = 1;
+    high = 1200;
+    probe_drop(low, seen_low);
+    probe_drop(high, seen_high);
+    if (seen_low || !seen_high) begin
+      fail($sformatf("a lone symbol's drop is not between 1 and 1200 cycles after it (seen %b %b)", seen_low,
+                     seen_high));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      probe_drop(middle, seen);
+      if (seen) high = middle;
+      else low = middle;
+    end
+
+    // both parities either side of the step
+    for (int ahead = high - 3; ahead <= high + 2; ahead++) begin
+      probe_drop(ahead, seen);
+      if (seen != (ahead >= high)) fail($sformatf("probe %0d saw the drop %b, the step is at %0d", ahead, seen, high));
+    end
+    drop_latency = high - 1;
+    $display("NOTE a lone symbol is dropped %0d core cycles after it is taken", drop_latency);
+  endtask
+
+  localparam int EDGE_FIRST = -3;
+  localparam int EDGE_LAST  = 4;
+
+  task automatic loss_edge_trial(input int offset, input int skew, output bit flag);
+    logic [31:0] base, seen, value;
+    real origin, edge_time, addr_time, data_time;
+    int gap, cycles;
+    string what;
+    what = {offset < 0 ? $sformatf("drop at E-%0d", -offset) : $sformatf("drop at E+%0d", offset), ", ",
+            order_text(skew)};
+    reg_read(A_SYMBOL_DROPS, base);
+    gap = skew < 0 ? -skew : skew;
+    cycles = drop_latency / 2 + gap + 8;
+    @(posedge axi_clk);
+    origin = $realtime;
+    fork
+      lone_symbol_at(2 * cycles + offset - drop_latency);
+      begin
+        repeat (cycles - gap - 1) @(posedge axi_clk);
+        @(negedge axi_clk);
+        timed_write(A_STATUS, SYMBOL_LOSS, 4'hF, skew, 32'(next_random()) & ~SYMBOL_LOSS, 4'hF, edge_time);
+      end
+      begin
+        repeat (cycles - 1) @(posedge axi_clk);
+        @(negedge axi_clk);
+        axi_read_full(A_SYMBOL_DROPS, 0, 1, 0, seen, addr_time, data_time);
+      end
+    join
+    if (edge_time != origin + 2 * cycles * period_ns || addr_time != edge_time)
+      fail($sformatf("%s: write at %0.1f ns, read at %0.1f ns, both due at %0.1f ns", what, edge_time, addr_time,
+                     origin + 2 * cycles * period_ns));
+    if (seen != base + 32'(offset < 0))
+      fail($sformatf("%s: a SYMBOL_DROPS read in the write's cycle sees %0d drops, expected %0d", what, seen - base,
+                     offset < 0));
+    repeat (24) @(posedge clk);
+    expect_reg(A_SYMBOL_DROPS, base + 1, {what, ": SYMBOL_DROPS"});
+    reg_read(A_STATUS, value);
+    flag = value[3];
+    if (value !== (offset >= -1 ? SYMBOL_LOSS : 32'd0))
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, value, offset >= -1 ? SYMBOL_LOSS : 32'd0));
+    if (value[3] !== 1'b0) begin
+      reg_write(A_STATUS, SYMBOL_LOSS);
+      expect_reg(A_STATUS, 32'd0, {what, ": STATUS after the next clear"});
+    end
+  endtask
+
+  task automatic test_symbol_loss_edges();
+    int skews [5];
+    string row;
+    bit flag;
+    power_up(0);
+    enable_decoder();
+    find_drop_latency();
+    if (drop_latency < 0) return;
+    reg_write(A_STATUS, SYMBOL_LOSS);
+    skews = '{0, 1, 3, -1, -3};
+    $display("NOTE SYMBOL_LOSS after a clear at E with one drop at E%0d to E+%0d", EDGE_FIRST, EDGE_LAST);
+    foreach (skews[n]) begin
+      row = "";
+      for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
+        loss_edge_trial(offset, skews[n], flag);
+        row = {row, flag ? " 1" : " 0"};
+      end
+      $display("NOTE   %-28s%s", order_text(skews[n]), row);
+    end
+  endtask
+
+  // TEST SYMBOL_LOSS AND RESETS
+  // SYMBOL_LOSS must come out of each reset as OVERFLOW does, so both are set before it.
+  task automatic both_flags(input string what);
+    make_overflow(what);
+    drop_symbols(1, what);
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, {what, ": STATUS with both flags set"});
+  endtask
+
+  task automatic expect_flags_alike(input string what);
+    logic [31:0] value;
+    reg_read(A_STATUS, value);
+    if (value[3] !== value[0]) fail($sformatf("%s: SYMBOL_LOSS %b and OVERFLOW %b differ", what, value[3], value[0]));
+    $display("NOTE %s: STATUS reads %08h", what, value);
+  endtask
+
+  task automatic test_symbol_loss_resets();
+    logic [31:0] value;
+    real addr_time, data_time;
+    power_up(0);
+    enable_decoder();
+
+    // llr_rst_n
+    both_flags("before llr_rst_n");
+    @(negedge llr_clk);
+    llr_rst_n = 1'b0;
+    repeat (8) @(posedge llr_clk);
+    @(negedge llr_clk);
+    llr_rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    expect_flags_alike("after llr_rst_n");
+    reg_write(A_STATUS, SYMBOL_LOSS | 32'd1);
+    expect_reg(A_STATUS, 32'd0, "STATUS after both clears, after llr_rst_n");
+
+    // axi_rst_n
+    both_flags("before axi_rst_n");
+    while (write_busy || read_busy) @(negedge axi_clk);
+    @(negedge axi_clk);
+    axi_rst_n = 1'b0;
+    repeat (4) @(posedge axi_clk);
+    @(negedge axi_clk);
+    axi_rst_n = 1'b1;
+    axi_read_full(A_STATUS, 0, 1, 0, value, addr_time, data_time);
+    if (value[3] !== value[0])
+      fail($sformatf("first read after axi_rst_n: SYMBOL_LOSS %b and OVERFLOW %b differ", value[3], value[0]));
+    expect_flags_alike("after axi_rst_n");
+    reg_write(A_STATUS, SYMBOL_LOSS | 32'd1);
+    expect_reg(A_STATUS, 32'd0, "STATUS after both clears, after axi_rst_n");
+    enable_decoder();
+
+    // rst_n
+    both_flags("before rst_n");
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (16) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    expect_flags_alike("after rst_n");
+    expect_reg(A_STATUS, 32'd0, "STATUS after rst_n");
+    enable_decoder();
+    drop_symbols(1, "after rst_n");
+    expect_reg(A_STATUS, SYMBOL_LOSS, "STATUS after a drop following rst_n");
+
+    // all three
+    make_overflow("before all resets");
+    expect_reg(A_STATUS, SYMBOL_LOSS | 32'd1, "STATUS with both flags set before all resets");
+    while (write_busy || read_busy) @(negedge axi_clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    llr_rst_n = 1'b0;
+    repeat (16) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    llr_rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    expect_reg(A_STATUS, 32'd0, "STATUS after all resets");
+  endtask
+
+  // TEST REVISION
+  logic [31:0] map_words [64];
+
+  task automatic take_map();
+    for (int w = 0; w < 64; w++) reg_read(8'(4 * w), map_words[w]);
+  endtask
+
+  task automatic compare_map(input string what);
+    logic [31:0] value;
+    for (int w = 0; w < 64; w++) begin
+      reg_read(8'(4 * w), value);
+      if (value !== map_words[w])
+        fail($sformatf("%s: register %02h reads %08h, %08h before", what, 4 * w, value, map_words[w]));
+    end
+  endtask
+
+  task automatic test_revision();
+    logic [31:0] value;
+    logic [31:0] values [4];
+    real done;
+    power_up(0);
+    expect_reg(A_REVISION, REVISION_VALUE, "REVISION after power-up");
+
+    // Every writable field differs from what a write of ones or zeros would leave.
+    reg_write(A_CONFIG, 32'd1);
+    enable_decoder();
+    both_flags("REVISION");
+    reg_write(A_CONTROL, 32'd0);
+    repeat (8) @(posedge clk);
+    take_map();
+    for (int w = 9; w < 64; w++)
+      if (map_words[w] !== 32'd0) fail($sformatf("spare address %02h reads %08h", 4 * w, map_words[w]));
+
+    values = '{32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFE, 32'd9};
+    for (int n = 0; n < 4; n++) begin
+      write_in_order(A_REVISION, values[n], 4'hF, n - 1, ~values[n], 4'hF);
+      compare_map($sformatf("after writing %08h to REVISION, %s", values[n], order_text(n - 1)));
+    end
+    axi_write_full(A_REVISION, 32'hFFFF_FFFF, 4'b0001, 0, 0, 0, 0, done);
+    compare_map("after a write of byte 0 to REVISION");
+
+    // each reset leaves it
+    while (write_busy || read_busy) @(negedge axi_clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    llr_rst_n = 1'b0;
+    repeat (16) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    llr_rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    reg_read(A_REVISION, value);
+    if (value !== REVISION_VALUE) fail($sformatf("REVISION reads %08h after the resets", value));
+  endtask
+
   // MAIN
   initial begin
     wait (clocks_on);
@@ -2730,6 +3221,10 @@
       "cases":          test_cases();
       "restart":        test_restart();
       "restart_enable": test_restart_enable();
+      "symbol_loss":        test_symbol_loss();
+      "symbol_loss_edges":  test_symbol_loss_edges();
+      "symbol_loss_resets": test_symbol_loss_resets();
+      "revision":           test_revision();
       default:          fail($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (20) @(posedge clk);
