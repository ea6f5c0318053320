`timescale 1ns/1ps

// BUILD_B runs the derivative tcm_sova_b against its own words (tests/cases/b_*).
`ifdef BUILD_B
  `define TCM_TOP tcm_sova_b
`else
  `define TCM_TOP tcm_sova
`endif

module reset_tb;

  localparam logic [7:0]  A_ID           = 8'h00;
  localparam logic [7:0]  A_CONTROL      = 8'h04;
  localparam logic [7:0]  A_STATUS       = 8'h08;
  localparam logic [7:0]  A_CONFIG       = 8'h0C;
  localparam logic [7:0]  A_STEPS        = 8'h10;
  localparam logic [7:0]  A_WORD_DROPS   = 8'h14;
  localparam logic [7:0]  A_SYMBOL_DROPS = 8'h18;
  localparam logic [7:0]  A_CHAIN_CUTS   = 8'h1C;

`ifdef BUILD_B
  localparam logic [31:0] ID_VALUE    = 32'h534F_5642;
  localparam string       CASE_PREFIX = "b_";
`else
  localparam logic [31:0] ID_VALUE    = 32'h534F_5641;
  localparam string       CASE_PREFIX = "";
`endif
  localparam int  MAX_LINES    = 16384;
  localparam int  MAX_WORDS    = 8192;
  localparam int  CORE_RESET   = 16;     // clk cycles of rst_n low
  localparam int  AXI_RESET    = 8;      // clk cycles of axi_rst_n low, 4 axi_clk cycles
  localparam int  START_GAP    = 4;
  localparam int  DRAIN_LIMIT  = 4000;   // clk cycles from the stop to the last word
  localparam int  SCALE_TRIALS = 8;
  localparam real LLR_PERIOD   = 8.0;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  sym_i = 6'd0;
  logic [5:0]  sym_q = 6'd0;
  logic        sym_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [7:0]  s_axi_awaddr = 8'd0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = 8'd0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        llr_clk = 1'b0;
  logic        llr_rst_n = 1'b0;
  wire  [47:0] m_llr_data;
  wire         m_llr_valid;
  logic        m_llr_ready = 1'b1;

  `TCM_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_valid     (sym_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .llr_clk       (llr_clk),
    .llr_rst_n     (llr_rst_n),
    .m_llr_data    (m_llr_data),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (m_llr_ready)
  );

  // RUN STATE
  string       test_name = "";
  real         period_ns = 10.0;
  int unsigned seed = 1;
  int          watchdog_cycles = 20000;
  int          errors = 0;
  int unsigned noise_state = 32'h3C6E_F372;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic int unsigned next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Draws chain their own seed through $urandom(seed), so that +seed alone sets them, whatever the simulator's
  // seed.
  function automatic int draw(input int low, input int high);
    seed = $urandom(seed);
    return low + int'(seed % unsigned'(high - low + 1));
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", $rtoi($realtime / period_ns));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  // axi_clk toggles at every rising edge of clk, so the odd clk edges, counted from 1, are axi_clk edges.
  int clk_cycle = 0;

  always @(posedge clk) clk_cycle++;

  function automatic bit axi_edge(input int n);
    return n % 2 == 1;
  endfunction

  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(2.713);
        forever begin
          llr_clk = 1'b1;
          #(LLR_PERIOD / 2.0);
          llr_clk = 1'b0;
          #(LLR_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // SYMBOLS
  // The driver looks ahead to the clk edge that takes its values. Random symbols are valid at every edge up to
  // random_until, and symbols[play_first] onwards are played one an edge from play_start.
  logic [11:0] symbols [MAX_LINES];
  int          random_until = 0;
  int          play_start = 0;
  int          play_first = 0;
  int          play_count = 0;

  always @(negedge clk) begin
    int at;
    at = clk_cycle + 1;
    sym_i = 6'(next_noise());
    sym_q = 6'(next_noise());
    sym_valid = 1'b0;
    if (at <= random_until) sym_valid = 1'b1;
    else if (at >= play_start && at < play_start + play_count) begin
      {sym_i, sym_q} = symbols[play_first + at - play_start];
      sym_valid = 1'b1;
    end
  end

  function automatic int play_end();
    return play_start + play_count;
  endfunction

  // CASE FILES
  logic [15:0] file_lines [MAX_LINES];
  logic [51:0] word_lines [MAX_WORDS];
  logic [47:0] expected [MAX_WORDS];
  int          expected_count = 0;

  // valid symbols of a case from symbols[first] on, and the build's words into expected
  task automatic load_case(input string name, input int first, output int count);
    for (int n = 0; n < MAX_LINES; n++) file_lines[n] = 16'hFFFF;
    for (int n = 0; n < MAX_WORDS; n++) word_lines[n] = 52'd0;
    $readmemh({"tests/cases/", name, ".sym"}, file_lines);
    $readmemh({"tests/cases/", CASE_PREFIX, name, ".llr"}, word_lines);
    count = 0;
    for (int n = 0; n < MAX_LINES && file_lines[n][15] === 1'b0 && first + count < MAX_LINES; n++)
      if (file_lines[n][12]) begin
        symbols[first + count] = file_lines[n][11:0];
        count++;
      end
    expected_count = 0;
    while (expected_count < MAX_WORDS && word_lines[expected_count][51:48] == 4'h1) begin
      expected[expected_count] = word_lines[expected_count][47:0];
      expected_count++;
    end
    if (count == 0 || expected_count != count / 4)
      fail($sformatf("case %s: %0d symbols and %0d words", name, count, expected_count));
  endtask

  // LLR WORDS
  logic [47:0] got_data [MAX_WORDS];
  int          got_count = 0;
  bit          llr_judge = 1'b0;

  always @(posedge llr_clk) begin
    if (llr_judge && llr_rst_n === 1'b1) begin
      if ($isunknown(m_llr_valid)) fail("m_llr_valid is unknown");
      else if (m_llr_valid === 1'b1 && m_llr_ready === 1'b1) begin
        if (got_count < MAX_WORDS) got_data[got_count] = m_llr_data;
        got_count++;
      end
    end
  end

  task automatic check_words(input int first, input int count, input string what);
    int wrong = 0;
    for (int k = 0; k < count && k < expected_count && first + k < got_count; k++)
      if (got_data[first + k] !== expected[k]) begin
        if (wrong == 0)
          fail($sformatf("%s: word %0d of %0d reads %012h, %012h is due", what, k, count, got_data[first + k],
                         expected[k]));
        wrong++;
      end
    $display("NOTE %s: %0d of %0d words, %0d wrong", what, got_count - first < count ? got_count - first : count,
             count, wrong);
  endtask

  // AXI
  // Each request is put on the bus at the falling clk edge before an axi_clk edge, and the readies are looked
  // at a quarter period later, since a ready may follow its valid.
  task automatic before_axi_edge();
    do @(negedge clk); while (!axi_edge(clk_cycle + 1));
  endtask

  // Write with address and data together. With at above 0 both handshakes must complete at clk edge at, and
  // taken returns the edge where they did.
  task automatic axi_write_at(input logic [7:0] addr, input logic [31:0] data, input int at, input string what,
                              output int taken);
    int waited = 0;
    if (at > 0) begin
      do @(negedge clk); while (clk_cycle < at - 1);
      if (clk_cycle != at - 1 || !axi_edge(at)) fail($sformatf("%s: edge %0d cannot take a write", what, at));
    end
    else before_axi_edge();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    #(period_ns / 4.0);
    while ((s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) && at <= 0 && waited < 50) begin
      before_axi_edge();
      #(period_ns / 4.0);
      waited++;
    end
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("%s: the write was not taken (s_axi_awready %b, s_axi_wready %b)", what, s_axi_awready,
                     s_axi_wready));
    taken = clk_cycle + 1;

    // response in the cycle after the handshakes
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'(next_noise());
    s_axi_wdata = next_noise();
    s_axi_wstrb = 4'(next_noise());
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      fail($sformatf("%s: s_axi_bvalid %b, s_axi_bresp %b in the cycle after the write", what, s_axi_bvalid,
                     s_axi_bresp));
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      before_axi_edge();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 50);
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    int taken;
    axi_write_at(addr, data, 0, $sformatf("write of %08h to %02h", data, addr), taken);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    int waited = 0;
    before_axi_edge();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    #(period_ns / 4.0);
    while (s_axi_arready !== 1'b1 && waited < 50) begin
      before_axi_edge();
      #(period_ns / 4.0);
      waited++;
    end
    if (s_axi_arready !== 1'b1) fail($sformatf("read of %02h: no s_axi_arready", addr));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'(next_noise());
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      repeat (2) @(negedge clk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) fail($sformatf("read of %02h: no s_axi_rvalid", addr));
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of %02h: s_axi_rresp %b", addr, s_axi_rresp));
    data = s_axi_rdata;
    before_axi_edge();
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // Read whose address is taken at clk edge at, an axi_clk edge. The data is taken in the cycle after.
  task automatic axi_read_at(input logic [7:0] addr, input int at, input string what, output logic [31:0] data);
    do @(negedge clk); while (clk_cycle < at - 1);
    if (clk_cycle != at - 1 || !axi_edge(at)) fail($sformatf("%s: edge %0d cannot take a read", what, at));
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    #(period_ns / 4.0);
    if (s_axi_arready !== 1'b1) fail($sformatf("%s: no s_axi_arready for edge %0d", what, at));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'(next_noise());
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00)
      fail($sformatf("%s: s_axi_rvalid %b, s_axi_rresp %b in the cycle after the read", what, s_axi_rvalid,
                     s_axi_rresp));
    data = s_axi_rdata;
    before_axi_edge();
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h in the bits %08h", what, addr, data, value, mask));
  endtask

  // STATUS[3] is left out, since revision A1 sets it on every symbol drop.
  task automatic expect_reset_values(input string what);
    expect_reg(A_ID, ID_VALUE, '1, what);
    expect_reg(A_CONTROL, 32'd0, '1, what);
    expect_reg(A_STATUS, 32'd0, 32'h7, what);
    expect_reg(A_CONFIG, 32'd2, '1, what);
    expect_reg(A_STEPS, 32'd0, '1, what);
    expect_reg(A_WORD_DROPS, 32'd0, '1, what);
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, what);
    expect_reg(A_CHAIN_CUTS, 32'd0, '1, what);
  endtask

  // STREAMS
  // first axi_clk edge at least margin clk cycles ahead
  function automatic int write_edge(input int margin);
    return axi_edge(clk_cycle + margin) ? clk_cycle + margin : clk_cycle + margin + 1;
  endfunction

  // CONTROL.ENABLE is set at edge at, and count symbols from symbols[first] follow. The interface notes give no
  // delay from the write to the first symbol taken, so the symbols wait until the response has been accepted.
  task automatic start_stream(input int at, input int first, input int count, input string what);
    int taken;
    play_first = first;
    play_count = count;
    play_start = at + START_GAP;
    axi_write_at(A_CONTROL, 32'd1, at, what, taken);
  endtask

  // Software stops the stream after its last symbol, and the words from first up to total must leave.
  task automatic stop_stream(input int first, input int total, input string what);
    logic [31:0] status;
    int waited = 0;
    while (clk_cycle < play_end()) @(negedge clk);
    reg_write(A_CONTROL, 32'd0);
    while (got_count < total && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    do begin
      axi_read(A_STATUS, status);
      waited += 10;
    end while (status[1] !== 1'b0 && waited < DRAIN_LIMIT + 200);
    repeat (40) @(negedge clk);
    if (got_count != total)
      fail($sformatf("%s: %0d LLR words, %0d expected", what, got_count - first, total - first));
    if (status[2:0] !== 3'd0) fail($sformatf("%s: STATUS reads %08h once the stream has drained", what, status));
  endtask

  // RESETS
  task automatic power_up();
    repeat (20) @(negedge clk);
    axi_rst_n = 1'b1;
    llr_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    llr_judge = 1'b1;
    expect_reset_values("after power-up");
  endtask

  // rst_n low for CORE_RESET cycles and released between edges R and R + 1, where R is returned at once. With
  // r3 set, R + 3 is an axi_clk edge, else R + 4.
  task automatic reset_core(input bit r3, output int release_edge);
    @(negedge clk);
    if (axi_edge(clk_cycle + CORE_RESET + 3) != r3) @(negedge clk);
    rst_n = 1'b0;
    release_edge = clk_cycle + CORE_RESET;
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // ENABLE AFTER RESET
  int short_count = 0;

  // A CONTROL write at edge R + offset must be answered and leave the decoder off.
  task automatic enable_lost(input bit r3, input int offset, input string what);
    int release_edge, taken, words;
    words = got_count;
    reset_core(r3, release_edge);
    random_until = release_edge + 300;
    axi_write_at(A_CONTROL, 32'd1, release_edge + offset, what, taken);
    expect_reg(A_CONTROL, 32'd0, '1, what);
    while (clk_cycle < random_until + 20) @(negedge clk);
    expect_reg(A_CONTROL, 32'd0, '1, {what, ", after the symbols"});
    expect_reg(A_STEPS, 32'd0, '1, what);
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, what);
    expect_reg(A_STATUS, 32'd0, 32'h7, what);
    if (got_count != words) fail($sformatf("%s: %0d LLR words with the decoder off", what, got_count - words));
    $display("NOTE %s: release after edge %0d, write at edge %0d", what, release_edge, taken);
  endtask

  // A CONTROL write at the first axi_clk edge after R + 2 must start the decoder.
  task automatic enable_kept(input bit r3, input string what);
    int release_edge, at, first;
    first = got_count;
    reset_core(r3, release_edge);
    at = axi_edge(release_edge + 3) ? release_edge + 3 : release_edge + 4;
    random_until = at - 1;
    start_stream(at, 0, short_count, what);
    expect_reg(A_CONTROL, 32'd1, '1, what);
    expect_reg(A_STATUS, 32'd2, 32'd2, {what, ", RUNNING in the stream"});
    stop_stream(first, first + short_count / 4, what);
    check_words(first, short_count / 4, what);
    expect_reg(A_STEPS, short_count / 4, '1, what);
    expect_reg(A_SYMBOL_DROPS, 32'd0, '1, what);
    expect_reg(A_WORD_DROPS, 32'd0, '1, what);
    $display("NOTE %s: release after edge %0d, write at edge %0d", what, release_edge, at);
  endtask

  // A CONFIG write at R + 3 is kept, and the next stream decodes at its DELTA_SCALE.
  task automatic config_kept(input int first, input int count);
    int release_edge, taken, words;
    string what = "CONFIG written 3 at R + 3";
    words = got_count;
    reset_core(1'b1, release_edge);
    random_until = release_edge + 40;
    axi_write_at(A_CONFIG, 32'd3, release_edge + 3, what, taken);
    expect_reg(A_CONFIG, 32'd3, '1, what);
    while (clk_cycle < random_until) @(negedge clk);
    start_stream(write_edge(2), first, count, what);
    stop_stream(words, words + count / 4, what);
    check_words(words, count / 4, {what, ", case scale3"});
    reg_write(A_CONFIG, 32'd2);
  endtask

  task automatic test_enable_after_reset();
    int scale_count;
    power_up();
    load_case("short_a", 0, short_count);
    enable_lost(1'b0, -8, "CONTROL written 1 while rst_n is low");
    enable_lost(1'b0, 2, "CONTROL written 1 at R + 2");
    enable_lost(1'b1, 1, "CONTROL written 1 at R + 1");
    enable_kept(1'b0, "CONTROL written 1 at R + 4");
    enable_kept(1'b1, "CONTROL written 1 at R + 3");
    load_case("scale3", short_count, scale_count);
    config_kept(short_count, scale_count);
  endtask

  // SCALE AFTER RESET
  int scales [3] = '{3, 0, 1};

  task automatic test_scale_after_reset();
    int workload_count, second_first, second_count;
    power_up();
    load_case("workload", 0, workload_count);
    second_first = workload_count;
    load_case("short_b", second_first, second_count);
    for (int trial = 0; trial < SCALE_TRIALS; trial++) begin
      int scale, steps, offset, cut_symbol, cut, first, reference, kept, wrong;
      logic [31:0] steps_before, steps_after, drops_before, drops_after, status;
      string what;
      scale = scales[trial % 3];
      steps = 100 + draw(0, 200);
      offset = draw(0, workload_count - 4 * steps);
      what = $sformatf("trial %0d, DELTA_SCALE %0d", trial, scale);

      // stream cut by the register reset
      axi_read(A_STEPS, steps_before);
      axi_read(A_SYMBOL_DROPS, drops_before);
      reg_write(A_CONFIG, scale);
      expect_reg(A_CONFIG, scale, '1, what);
      first = got_count;
      start_stream(write_edge(2), offset, 4 * steps, what);
      cut_symbol = 40 + draw(0, 4 * steps - 41);
      cut = play_start + cut_symbol;
      if (play_count > cut + AXI_RESET + 8 - play_start) play_count = cut + AXI_RESET + 8 - play_start;
      while (clk_cycle < cut - 1) @(negedge clk);
      axi_rst_n = 1'b0;
      repeat (AXI_RESET) @(negedge clk);
      axi_rst_n = 1'b1;
      while (clk_cycle < play_end()) @(negedge clk);

      // register block after the reset, while the cut stream drains
      expect_reg(A_CONFIG, 32'd2, '1, {what, ", CONFIG after the register reset"});
      expect_reg(A_CONTROL, 32'd0, '1, {what, ", CONTROL after the register reset"});
      axi_read(A_STATUS, status);
      if (status[2:1] !== 2'b11)
        fail($sformatf("%s: STATUS reads %08h after the register reset, the stream should drain", what, status));
      axi_read(A_STEPS, steps_after);
      axi_read(A_SYMBOL_DROPS, drops_after);
      kept = steps_after - steps_before;
      if (kept < 1 || kept > steps) fail($sformatf("%s: STEPS grew by %0d for %0d steps sent", what, kept, steps));
      if (drops_after - drops_before > 3)
        fail($sformatf("%s: SYMBOL_DROPS grew by %0d", what, drops_after - drops_before));
      reg_write(A_CONFIG, scale);
      expect_reg(A_CONFIG, 32'd2, '1, {what, ", CONFIG written while the stream drains"});

      // next stream at once, at the reset value
      start_stream(write_edge(2), second_first, second_count, {what, ", second stream"});
      stop_stream(first, first + kept + second_count / 4, what);
      check_words(first + kept, second_count / 4, {what, ", second stream, case short_b"});

      // the same symbols from idle, stopped by software after 4 K of them
      reference = got_count;
      reg_write(A_CONFIG, scale);
      expect_reg(A_CONFIG, scale, '1, {what, ", reference"});
      start_stream(write_edge(2), offset, 4 * kept, {what, ", reference"});
      stop_stream(reference, reference + kept, {what, ", reference"});
      wrong = 0;
      for (int k = 0; k < kept; k++)
        if (got_data[first + k] !== got_data[reference + k]) begin
          if (wrong == 0)
            fail($sformatf("%s: word %0d of %0d reads %012h, %012h is due", what, k, kept, got_data[first + k],
                           got_data[reference + k]));
          wrong++;
        end
      $display("NOTE %s: %0d steps from symbol %0d, axi_rst_n low at symbol %0d, %0d words kept, %0d wrong", what,
               steps, offset, cut_symbol, kept, wrong);
    end
  endtask

  // POWER-UP
  // The resets are high for 4 clk cycles from time zero, then low together and released in a random order at
  // random points of the cycle.
  task automatic test_powerup();
    int low [3];
    int frac [3];
    int idle, words;
    for (int r = 0; r < 3; r++) begin
      low[r] = 16 + draw(0, 24);
      frac[r] = draw(0, 999);
    end
    // A two-state start can leave a clear net low with no edge, where a four-state simulator or the hardware
    // would clear by level, so the resets start released and every reset net inside the design falls once.
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    llr_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    llr_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        $asserton;
      end
      begin
        #(period_ns * (low[0] + frac[0] / 1000.0));
        rst_n = 1'b1;
      end
      begin
        #(period_ns * (low[1] + frac[1] / 1000.0));
        axi_rst_n = 1'b1;
      end
      begin
        #(period_ns * (low[2] + frac[2] / 1000.0));
        llr_rst_n = 1'b1;
      end
    join
    $display("NOTE resets low from cycle 4 for %0d.%03d (rst_n), %0d.%03d (axi_rst_n) and %0d.%03d (llr_rst_n)",
             low[0], frac[0], low[1], frac[1], low[2], frac[2]);
    if (draw(0, 1) == 1) begin
      repeat (draw(1, 20)) @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET) @(negedge clk);
      rst_n = 1'b1;
      $display("NOTE rst_n alone for %0d cycles", CORE_RESET);
    end
    repeat (4) @(negedge clk);
    llr_judge = 1'b1;

    idle = draw(8, 1000);
    repeat (idle) @(negedge clk);
    $display("NOTE %0d cycles without a stream", idle);
    expect_reset_values("after power-up");
    load_case("short_a", 0, short_count);
    words = got_count;
    if (words != 0) fail($sformatf("%0d LLR words before the first stream", words));
    start_stream(write_edge(2), 0, short_count, "short_a after power-up");
    stop_stream(words, words + short_count / 4, "short_a after power-up");
    check_words(words, short_count / 4, "short_a after power-up");
    expect_reg(A_STEPS, short_count / 4, '1, "STEPS after short_a");
  endtask

  // RESET ENTRY
  // rst_n falls between edges F and F + 1. The core runs through F + 1 and F + 2, so a read taken at either
  // edge returns the value from before the fall, and one taken at F + 3 or later returns the reset value. The
  // register block clears ENABLE at the first axi_clk edge from F + 3, so a CONTROL read taken at that edge
  // still returns 1, and one taken at the next axi_clk edge or later returns 0.
  localparam int ENTRY_RESET = 80;      // clk cycles of rst_n low
  localparam int ENTRY_REGS  = 6;

  logic [7:0]  entry_addr [ENTRY_REGS] = '{A_STEPS, A_WORD_DROPS, A_SYMBOL_DROPS, A_CHAIN_CUTS, A_STATUS, A_CONTROL};
  string       entry_name [ENTRY_REGS] = '{"STEPS", "WORD_DROPS", "SYMBOL_DROPS", "CHAIN_CUTS", "STATUS", "CONTROL"};
  logic [31:0] entry_mask [ENTRY_REGS] = '{'1, '1, '1, '1, 32'h7, '1};
  logic [31:0] entry_value [ENTRY_REGS];

  // A stream two symbols short of short_a with m_llr_ready low, so that STEPS, WORD_DROPS, SYMBOL_DROPS and
  // OVERFLOW are set, then ENABLE set again with no symbols to follow. CHAIN_CUTS stays 0.
  task automatic entry_stream(input string what);
    logic [31:0] status;
    int first, count, steps, words, waited;
    first = got_count;
    count = short_count - 2;
    steps = count / 4;
    m_llr_ready = 1'b0;
    start_stream(write_edge(2), 0, count, what);
    while (clk_cycle < play_end()) @(negedge clk);
    reg_write(A_CONTROL, 32'd0);
    waited = 0;
    do begin
      axi_read(A_STATUS, status);
      waited += 10;
    end while (status[1] !== 1'b0 && waited < DRAIN_LIMIT);
    if (status[2:0] !== 3'b001)
      fail($sformatf("%s: STATUS reads %08h once the stream has drained", what, status));
    m_llr_ready = 1'b1;
    repeat (40) @(negedge clk);
    words = got_count - first;
    check_words(first, words, what);
    if (words < 1 || words >= steps) fail($sformatf("%s: %0d LLR words left of %0d steps", what, words, steps));
    expect_reg(A_STEPS, steps, '1, what);
    expect_reg(A_WORD_DROPS, steps - words, '1, what);
    expect_reg(A_SYMBOL_DROPS, count % 4, '1, what);
    reg_write(A_CONTROL, 32'd1);
    repeat (10) @(negedge clk);
    for (int r = 0; r < ENTRY_REGS; r++) axi_read(entry_addr[r], entry_value[r]);
    if (entry_value[5] !== 32'd1) fail($sformatf("%s: CONTROL reads %08h before the reset", what, entry_value[5]));
    if (entry_value[4][2:0] !== 3'b001)
      fail($sformatf("%s: STATUS reads %08h before the reset", what, entry_value[4]));
  endtask

  // last edge after the fall F at which a read of register r still returns the value from before the fall
  function automatic int entry_last(input int r, input int fall);
    if (entry_addr[r] == A_CONTROL) return axi_edge(fall + 3) ? fall + 3 : fall + 4;
    return fall + 2;
  endfunction

  // With f2 set, F + 2 is the first axi_clk edge after the fall, else F + 1. Without late, the register is read
  // there and 4 clk edges later, else at the last axi_clk edge before the fall and at the first from F + 3.
  // The port takes the next address 4 clk edges on at the earliest, so CONTROL is read at the edge that clears
  // ENABLE in the runs with late, and at the next axi_clk edge in the runs without.
  task automatic entry_read(input int r, input bit f2, input bit late, input logic [31:0] old);
    logic [31:0] data;
    int fall, first_after, at, last;
    string what;
    fall = clk_cycle + 6;
    if (axi_edge(fall + 1) == f2) fall++;
    first_after = f2 ? fall + 2 : fall + 1;
    at = late ? first_after - 2 : first_after;
    last = entry_last(r, fall);
    fork
      begin
        while (clk_cycle < fall) @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
      end
    join_none
    what = $sformatf("%s read at F + %0d", entry_name[r], at - fall);
    axi_read_at(entry_addr[r], at, what, data);
    if ((data & entry_mask[r]) !== (old & entry_mask[r]))
      fail($sformatf("%s: reads %08h, %08h before the fall is due", what, data, old));
    what = $sformatf("%s read at F + %0d", entry_name[r], at + 4 - fall);
    axi_read_at(entry_addr[r], at + 4, what, data);
    if (at + 4 <= last) begin
      if ((data & entry_mask[r]) !== (old & entry_mask[r]))
        fail($sformatf("%s: reads %08h, %08h before the fall is due", what, data, old));
    end
    else if ((data & entry_mask[r]) !== 32'd0) fail($sformatf("%s: reads %08h, the reset value 0 is due", what, data));
    expect_reset_values($sformatf("%s, rst_n low", what));
    if (clk_cycle >= fall + ENTRY_RESET) fail($sformatf("%s: rst_n released before the reads", what));
    while (clk_cycle < fall + ENTRY_RESET) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("NOTE %s: %08h before the fall after edge %0d", entry_name[r], old, fall);
  endtask

  task automatic test_reset_entry();
    int first;
    power_up();
    load_case("short_a", 0, short_count);
    for (int f2 = 0; f2 < 2; f2++)
      for (int late = 0; late < 2; late++)
        for (int r = 0; r < ENTRY_REGS; r++) begin
          entry_stream($sformatf("stream before the %s fall", entry_name[r]));
          entry_read(r, f2, late, entry_value[r]);
        end
    first = got_count;
    start_stream(write_edge(2), 0, short_count, "short_a after the resets");
    stop_stream(first, first + short_count / 4, "short_a after the resets");
    check_words(first, short_count / 4, "short_a after the resets");
    expect_reg(A_STEPS, short_count / 4, '1, "STEPS after short_a");
  endtask

  // MAIN
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    start_clocks();
    case (test_name)
      "enable_after_reset": watchdog_cycles = 30000;
      "scale_after_reset":  watchdog_cycles = 80000;
      "powerup":            watchdog_cycles = 10000;
      "reset_entry":        watchdog_cycles = 60000;
      default: ;
    endcase
    fork
      begin
        #(watchdog_cycles * period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none
    // The resets are low from time zero, but the core runs on its power-up state until the synchronizers have
    // taken them, so the design's own checks are switched on only after 8 clk cycles. The power-up run switches
    // them on itself.
    $assertoff;
    if (test_name != "powerup")
      fork
        begin
          repeat (8) @(posedge clk);
          $asserton;
        end
      join_none
    $display("NOTE test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "enable_after_reset": test_enable_after_reset();
      "scale_after_reset":  test_scale_after_reset();
      "powerup":            test_powerup();
      "reset_entry":        test_reset_entry();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
