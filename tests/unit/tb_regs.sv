`timescale 1ns/1ps

// Testbench for the register block and the core-domain status counters.
module tb_regs;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_CONFIG = 8'h0C;
  localparam logic [7:0] ADDR_STEPS = 8'h10;
  localparam logic [7:0] ADDR_WORD_DROPS = 8'h14;
  localparam logic [7:0] ADDR_SYMBOL_DROPS = 8'h18;
  localparam logic [7:0] ADDR_CHAIN_CUTS = 8'h1C;
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // CLOCKS
  // axi_clk is clk divided by two, rising with every other rising edge of clk.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #5.0;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // RESETS, AS IN THE TOP LEVEL
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_rst_n;
  logic core_active;
  logic axi_sync_rst_n;

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_active)
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_axi_reset (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (axi_sync_rst_n),
    .rst_sync_n ()
  );

  // DEVICES UNDER TEST
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        running = 1'b0;
  logic        draining = 1'b0;
  logic        step_inc = 1'b0;
  logic        word_drop = 1'b0;
  logic        symbol_drop_inc = 1'b0;
  logic [4:0]  cut_count = 5'd0;
  logic        enable;
  logic [1:0]  delta_scale;
  logic        overflow_clear;
  logic        overflow;
  logic [31:0] steps;
  logic [31:0] word_drops;
  logic [31:0] symbol_drops;
  logic [31:0] chain_cuts;

  tcm_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (1'b0),
    .step_inc        (step_inc),
    .word_drop       (word_drop),
    .symbol_drop_inc (symbol_drop_inc),
    .cut_count       (cut_count),
    .overflow_clear  (overflow_clear),
    .steps           (steps),
    .word_drops      (word_drops),
    .symbol_drops    (symbol_drops),
    .chain_cuts      (chain_cuts),
    .overflow        (overflow)
  );

  tcm_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_sync_rst_n),
    .test_en        (1'b0),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .core_rst_n     (core_active),
    .running        (running),
    .draining       (draining),
    .overflow       (overflow),
    .steps          (steps),
    .word_drops     (word_drops),
    .symbol_drops   (symbol_drops),
    .chain_cuts     (chain_cuts),
    .enable         (enable),
    .delta_scale    (delta_scale),
    .overflow_clear (overflow_clear)
  );

  // CHECK BOOKKEEPING
  int errors [string];
  int checks_run [string];

  task automatic expect_equal(input string check, input logic [31:0] actual, input logic [31:0] expected,
                              input string what);
    if (!checks_run.exists(check)) begin
      checks_run[check] = 0;
    end
    checks_run[check]++;
    if (actual !== expected) begin
      if (!errors.exists(check)) begin
        errors[check] = 0;
      end
      errors[check]++;
      if (errors[check] <= 5) begin
        $display("ERROR [%s] at %0.1f ns: %s is %h, expected %h", check, $realtime, what, actual, expected);
      end
    end
  endtask

  // CYCLE HELPERS
  // The bench drives 1 ns after a rising edge and reads outputs then, so a
  // ready seen in a cycle means a handshake at the edge that ends it.
  task automatic axi_cycle();
    @(posedge axi_clk);
    #1.0;
  endtask

  task automatic core_cycle();
    @(posedge clk);
    #1.0;
  endtask

  // AXI MASTER
  int timeout_cycles = 50;

  function automatic logic ready_of(input string channel);
    case (channel)
      "awready": return awready;
      "wready":  return wready;
      default:   return arready;
    endcase
  endfunction

  task automatic wait_ready(input string channel);
    int waited;
    waited = 0;
    while (!ready_of(channel)) begin
      axi_cycle();
      waited++;
      if (waited > timeout_cycles) begin
        expect_equal("protocol", 32'd0, 32'd1, {channel, " timed out"});
        return;
      end
    end
  endtask

  task automatic write_response(input int bready_delay);
    int waited;
    repeat (bready_delay) begin
      axi_cycle();
      if (bvalid) begin
        expect_equal("protocol", {31'd0, awready | wready}, 32'd0, "write ready with a response pending");
      end
    end
    bready = 1'b1;
    waited = 0;
    while (!bvalid && waited <= timeout_cycles) begin
      axi_cycle();
      waited++;
    end
    expect_equal("protocol", {31'd0, bvalid}, 32'd1, "bvalid");
    expect_equal("protocol", {30'd0, bresp}, 32'd0, "bresp");
    axi_cycle();
    bready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order = TOGETHER, input int gap = 0, input int bready_delay = 0);
    fork
      begin
        if (order == DATA_FIRST) begin
          repeat (gap) axi_cycle();
        end
        awaddr = address;
        awvalid = 1'b1;
        wait_ready("awready");
        axi_cycle();
        awvalid = 1'b0;
      end
      begin
        if (order == ADDRESS_FIRST) begin
          repeat (gap) axi_cycle();
        end
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        wait_ready("wready");
        axi_cycle();
        wvalid = 1'b0;
      end
    join
    write_response(bready_delay);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int rready_delay = 0);
    logic [31:0] first;
    int          waited;
    araddr = address;
    arvalid = 1'b1;
    wait_ready("arready");
    axi_cycle();
    arvalid = 1'b0;
    waited = 0;
    while (!rvalid && waited <= timeout_cycles) begin
      axi_cycle();
      waited++;
    end
    expect_equal("protocol", {31'd0, rvalid}, 32'd1, "rvalid");
    first = rdata;
    repeat (rready_delay) begin
      axi_cycle();
      expect_equal("protocol", {31'd0, rvalid}, 32'd1, "rvalid held until rready");
      expect_equal("protocol", rdata, first, "rdata held until rready");
    end
    rready = 1'b1;
    data = rdata;
    expect_equal("protocol", {30'd0, rresp}, 32'd0, "rresp");
    axi_cycle();
    rready = 1'b0;
  endtask

  task automatic check_read(input string check, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    expect_equal(check, value, expected, $sformatf("read of 0x%02h", address));
  endtask

  // CORE-SIDE PULSES
  task automatic pulse_counters(input int steps_count, input int word_count, input int symbol_count);
    int most;
    most = steps_count;
    if (word_count > most) begin
      most = word_count;
    end
    if (symbol_count > most) begin
      most = symbol_count;
    end
    for (int n = 0; n < most; n++) begin
      step_inc = (n < steps_count);
      word_drop = (n < word_count);
      symbol_drop_inc = (n < symbol_count);
      core_cycle();
    end
    step_inc = 1'b0;
    word_drop = 1'b0;
    symbol_drop_inc = 1'b0;
    core_cycle();
  endtask

  task automatic pulse_cuts(input logic [4:0] count);
    cut_count = count;
    core_cycle();
    cut_count = 5'd0;
    core_cycle();
  endtask

  // The STEPS counter is preset through one forced step, so that the value
  // stays after the release.
  task automatic preset_steps(input logic [31:0] value);
    force u_status.g_counter[0].value = value - 32'd1;
    step_inc = 1'b1;
    core_cycle();
    step_inc = 1'b0;
    release u_status.g_counter[0].value;
    core_cycle();
  endtask

  // ENABLE LOW TIME, SEEN IN THE CORE DOMAIN
  int enable_low_cycles = 0;
  int enable_longest_low = 0;

  always @(posedge clk) begin
    if (!enable) begin
      enable_low_cycles++;
    end else begin
      if (enable_low_cycles > enable_longest_low) begin
        enable_longest_low = enable_low_cycles;
      end
      enable_low_cycles = 0;
    end
  end

  // PORTS IN RESET
  // Two axi_clk edges after axi_rst_n falls the register block is in reset
  // and must not take or offer a transfer, and its read data is cleared.
  always @(posedge axi_clk) begin
    if (!axi_sync_rst_n) begin
      expect_equal("reset_ports", {27'd0, awready, wready, arready, bvalid, rvalid}, 32'd0,
                   "ready and valid outputs in reset");
      expect_equal("reset_ports", rdata, 32'd0, "read data in reset");
    end
  end

  // WATCHDOG
  initial begin
    #1.0ms;
    $display("FAILED check timeout");
    $fatal(1, "tb_regs FAILED");
  end

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;
    int          order;
    int          total;

    // power-up
    #1.0;
    repeat (6) axi_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) axi_cycle();

    // reset values
    check_read("reset_values", ADDR_ID, 32'h534F5641);
    check_read("reset_values", ADDR_CONTROL, 32'h0);
    check_read("reset_values", ADDR_STATUS, 32'h0);
    check_read("reset_values", ADDR_CONFIG, 32'h2);
    check_read("reset_values", ADDR_STEPS, 32'h0);
    check_read("reset_values", ADDR_WORD_DROPS, 32'h0);
    check_read("reset_values", ADDR_SYMBOL_DROPS, 32'h0);
    check_read("reset_values", ADDR_CHAIN_CUTS, 32'h0);

    // ID is read only
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
    check_read("id", ADDR_ID, 32'h534F5641);

    // CONTROL in every channel order, with strobes
    for (int k = 0; k < 12; k++) begin
      order = k % 3;
      axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, order, k % 4, k % 3);
      check_read("control", ADDR_CONTROL, 32'h1);
      expect_equal("control", {31'd0, enable}, 32'd1, "enable output");
      axi_write(ADDR_CONTROL, 32'h0, 4'hF, order, (k + 1) % 4, k % 2);
      check_read("control", ADDR_CONTROL, 32'h0);
      expect_equal("control", {31'd0, enable}, 32'd0, "enable output");
    end
    axi_write(ADDR_CONTROL, 32'h1, 4'b1110);
    check_read("strobes", ADDR_CONTROL, 32'h0);
    axi_write(ADDR_CONTROL, 32'hFFFF_FF01, 4'b0001);
    check_read("strobes", ADDR_CONTROL, 32'h1);
    axi_write(ADDR_CONTROL, 32'h0, 4'b1110);
    check_read("strobes", ADDR_CONTROL, 32'h1);
    axi_write(ADDR_CONTROL, 32'h0, 4'b0001);
    check_read("strobes", ADDR_CONTROL, 32'h0);

    // CONFIG, with strobes and ignored while enabled or running
    axi_write(ADDR_CONFIG, 32'h3, 4'hF);
    check_read("config", ADDR_CONFIG, 32'h3);
    expect_equal("config", {30'd0, delta_scale}, 32'd3, "delta_scale output");
    axi_write(ADDR_CONFIG, 32'h0, 4'b1110);
    check_read("strobes", ADDR_CONFIG, 32'h3);
    axi_write(ADDR_CONFIG, 32'h1, 4'b0001);
    check_read("config", ADDR_CONFIG, 32'h1);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF);
    axi_write(ADDR_CONFIG, 32'h2, 4'hF);
    check_read("config_locked", ADDR_CONFIG, 32'h1);
    axi_write(ADDR_CONTROL, 32'h0, 4'hF);
    running = 1'b1;
    axi_write(ADDR_CONFIG, 32'h2, 4'hF);
    check_read("config_locked", ADDR_CONFIG, 32'h1);
    running = 1'b0;
    axi_write(ADDR_CONFIG, 32'h0, 4'hF);
    check_read("config", ADDR_CONFIG, 32'h0);
    axi_write(ADDR_CONFIG, 32'h2, 4'hF);

    // STATUS read-only bits
    running = 1'b1;
    check_read("status", ADDR_STATUS, 32'h2);
    draining = 1'b1;
    check_read("status", ADDR_STATUS, 32'h6);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    check_read("status", ADDR_STATUS, 32'h6);
    running = 1'b0;
    draining = 1'b0;
    check_read("status", ADDR_STATUS, 32'h0);

    // counters
    pulse_counters(37, 5, 11);
    check_read("counters", ADDR_STEPS, 32'd37);
    check_read("counters", ADDR_WORD_DROPS, 32'd5);
    check_read("counters", ADDR_SYMBOL_DROPS, 32'd11);
    axi_write(ADDR_STEPS, 32'h0, 4'hF);
    axi_write(ADDR_WORD_DROPS, 32'h0, 4'hF);
    axi_write(ADDR_SYMBOL_DROPS, 32'h0, 4'hF);
    check_read("counters", ADDR_STEPS, 32'd37);
    check_read("counters", ADDR_WORD_DROPS, 32'd5);
    check_read("counters", ADDR_SYMBOL_DROPS, 32'd11);

    // CHAIN_CUTS adds the cuts of a node, up to D - 2 at once, and is read only
    pulse_cuts(5'd22);
    pulse_cuts(5'd1);
    pulse_cuts(5'd0);
    pulse_cuts(5'd9);
    check_read("chain_cuts", ADDR_CHAIN_CUTS, 32'd32);
    axi_write(ADDR_CHAIN_CUTS, 32'h0, 4'hF);
    check_read("chain_cuts", ADDR_CHAIN_CUTS, 32'd32);
    force u_status.chain_cuts = 32'hFFFF_FFF0;
    core_cycle();
    release u_status.chain_cuts;
    pulse_cuts(5'd17);
    check_read("chain_cuts_wrap", ADDR_CHAIN_CUTS, 32'd1);

    // the counters wrap at 2^32
    preset_steps(32'hFFFF_FFFE);
    check_read("counter_wrap", ADDR_STEPS, 32'hFFFF_FFFE);
    pulse_counters(3, 0, 0);
    check_read("counter_wrap", ADDR_STEPS, 32'd1);

    // unused addresses read as 0 and ignore writes
    for (int a = 8'h20; a < 256; a += 4) begin
      if (a % 16 == 12 || a >= 8'hF0 || a == 8'h20 || a == 8'h40 || a == 8'h80) begin
        axi_write(8'(a), 32'hFFFF_FFFF, 4'hF);
        check_read("unused", 8'(a), 32'h0);
      end
    end
    check_read("unused", ADDR_ID, 32'h534F5641);
    check_read("unused", ADDR_CONTROL, 32'h0);
    check_read("unused", ADDR_CONFIG, 32'h2);
    check_read("unused", ADDR_STEPS, 32'd1);

    // OVERFLOW set by a drop, cleared by writing 1 with byte 0 enabled
    pulse_counters(0, 1, 0);
    check_read("overflow", ADDR_STATUS, 32'h1);
    axi_write(ADDR_STATUS, 32'h0, 4'hF);
    check_read("overflow", ADDR_STATUS, 32'h1);
    axi_write(ADDR_STATUS, 32'h1, 4'b1110);
    check_read("overflow", ADDR_STATUS, 32'h1);
    axi_write(ADDR_STATUS, 32'h1, 4'b0001);
    check_read("overflow", ADDR_STATUS, 32'h0);

    // W1C against a drop. The write is accepted at axi_clk edge E and a drop
    // pulse is sampled at core edge E + 10 ns * offset. A drop in the register
    // cycle of the write (offsets -1 and 0) or later leaves the flag set.
    for (int offset = -4; offset <= 4; offset++) begin
      pulse_counters(0, 1, 0);
      axi_cycle();
      expect_equal("protocol", {30'd0, awready, wready}, 32'd3, "write ready when idle");
      fork
        begin
          #(50.0 + 10.0 * offset);
          word_drop = 1'b1;
          #10.0;
          word_drop = 1'b0;
        end
        begin
          #40.0;
          awaddr = ADDR_STATUS;
          wdata = 32'h1;
          wstrb = 4'hF;
          awvalid = 1'b1;
          wvalid = 1'b1;
          bready = 1'b1;
          #20.0;
          awvalid = 1'b0;
          wvalid = 1'b0;
          #20.0;
          bready = 1'b0;
        end
      join
      repeat (3) axi_cycle();
      check_read("w1c_against_set", ADDR_STATUS, (offset >= -1) ? 32'h1 : 32'h0);
    end
    axi_write(ADDR_STATUS, 32'h1, 4'hF);
    check_read("overflow", ADDR_STATUS, 32'h0);

    // a read and a write of one register accepted at the same edge: the read
    // returns the value from before the write
    for (int k = 0; k < 3; k++) begin
      logic [7:0]  address;
      logic [31:0] written;
      logic [31:0] old_value;
      logic [31:0] new_value;
      if (k == 0) begin
        address = ADDR_CONTROL;
        written = 32'h1;
        old_value = 32'h0;
        new_value = 32'h1;
      end else if (k == 1) begin
        axi_write(ADDR_CONTROL, 32'h0, 4'hF);
        address = ADDR_CONFIG;
        written = 32'h1;
        old_value = 32'h2;
        new_value = 32'h1;
      end else begin
        pulse_counters(0, 1, 0);
        address = ADDR_STATUS;
        written = 32'h1;
        old_value = 32'h1;
        new_value = 32'h0;
      end
      axi_cycle();
      expect_equal("protocol", {29'd0, awready, wready, arready}, 32'd7, "ready when idle");
      awaddr = address;
      wdata = written;
      wstrb = 4'hF;
      araddr = address;
      awvalid = 1'b1;
      wvalid = 1'b1;
      arvalid = 1'b1;
      axi_cycle();
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      expect_equal("protocol", {30'd0, bvalid, rvalid}, 32'd3, "write and read answered together");
      expect_equal("read_with_write", rdata, old_value, "read accepted with a write");
      bready = 1'b1;
      rready = 1'b1;
      axi_cycle();
      bready = 1'b0;
      rready = 1'b0;
      repeat (2) axi_cycle();
      check_read("read_with_write", address, new_value);
    end
    axi_write(ADDR_CONFIG, 32'h2, 4'hF);

    // a counter read at the edge where the counter steps returns the value
    // from before the step, all 32 bits from that edge
    for (int k = 0; k < 2; k++) begin
      preset_steps(32'h0000_FFFF);
      axi_cycle();
      expect_equal("protocol", {31'd0, arready}, 32'd1, "arready when idle");
      araddr = ADDR_STEPS;
      arvalid = 1'b1;
      fork
        begin
          // the read is taken at the axi_clk edge 19 ns from now
          #((k == 0) ? 10.0 : 0.0);
          step_inc = 1'b1;
          #10.0;
          step_inc = 1'b0;
        end
        begin
          axi_cycle();
          arvalid = 1'b0;
        end
      join
      expect_equal("counter_read_edge", rdata, (k == 0) ? 32'h0000_FFFF : 32'h0001_0000,
                   (k == 0) ? "read at the step edge" : "read one core cycle after the step");
      rready = 1'b1;
      axi_cycle();
      rready = 1'b0;
      check_read("counter_read_edge", ADDR_STEPS, 32'h0001_0000);
    end

    // ENABLE cleared and set again by two writes is low for a core cycle at least
    axi_write(ADDR_CONTROL, 32'h1, 4'hF);
    repeat (2) axi_cycle();
    enable_longest_low = 0;
    axi_write(ADDR_CONTROL, 32'h0, 4'hF);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF);
    repeat (2) axi_cycle();
    expect_equal("enable_toggle", {31'd0, enable}, 32'd1, "enable after the second write");
    expect_equal("enable_toggle", {31'd0, enable_longest_low >= 1}, 32'd1, "core cycles with enable low");

    // core reset: ENABLE, counters and OVERFLOW clear, CONFIG stays
    axi_write(ADDR_CONTROL, 32'h0, 4'hF);
    axi_write(ADDR_CONFIG, 32'h0, 4'hF);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF);
    pulse_counters(3, 2, 1);
    rst_n = 1'b0;
    repeat (16) core_cycle();
    rst_n = 1'b1;
    repeat (4) axi_cycle();
    check_read("core_reset", ADDR_CONTROL, 32'h0);
    check_read("core_reset", ADDR_STATUS, 32'h0);
    check_read("core_reset", ADDR_STEPS, 32'h0);
    check_read("core_reset", ADDR_WORD_DROPS, 32'h0);
    check_read("core_reset", ADDR_SYMBOL_DROPS, 32'h0);
    check_read("core_reset", ADDR_CONFIG, 32'h0);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF);
    check_read("core_reset", ADDR_CONTROL, 32'h1);

    // register reset: ENABLE falls and CONFIG returns to 2, the counters stay
    pulse_counters(4, 0, 0);
    axi_write(ADDR_CONFIG, 32'h3, 4'hF);
    axi_rst_n = 1'b0;
    repeat (4) axi_cycle();
    expect_equal("axi_reset", {31'd0, enable}, 32'd0, "enable in register reset");
    axi_rst_n = 1'b1;
    repeat (3) axi_cycle();
    check_read("axi_reset", ADDR_CONTROL, 32'h0);
    check_read("axi_reset", ADDR_CONFIG, 32'h2);
    check_read("axi_reset", ADDR_STEPS, 32'h4);

    // SUMMARY
    total = 0;
    foreach (checks_run[name]) begin
      total += checks_run[name];
    end
    $display("checks run %0d in %0d groups", total, checks_run.size());
    foreach (checks_run[name]) begin
      $display("check %-20s run %0d times, %0d errors", name, checks_run[name],
               errors.exists(name) ? errors[name] : 0);
    end
    if (errors.size() != 0) begin
      foreach (errors[name]) begin
        $display("FAILED check %s", name);
      end
      $fatal(1, "tb_regs FAILED");
    end
    $display("tb_regs PASSED");
    $finish;
  end

endmodule
