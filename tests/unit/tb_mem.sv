`timescale 1ns/1ps

// Testbench for the memory wrappers against the kit's SRAM macro models.
module tb_mem;

  localparam real CLK_PERIOD = 10.0;

  logic clk = 1'b0;
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int checked_2p = 0;
  int checked_1p = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // DEVICES UNDER TEST
  // Inputs change 1 ns after the rising edge, like core flops with some
  // clock-to-output delay, and outputs are sampled 0.5 ns before the edge at
  // which the core registers them.
  logic        test_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [9:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [47:0] wr_word = '0;
  logic [47:0] rd_word;

  tcm_mem_2p_1024x32 u_2p (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  tcm_mem_1p_256x48 u_1p (
    .clk     (clk),
    .test_en (test_en),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wr_data (wr_word),
    .rd_data (rd_word)
  );

  // REFERENCE AND CHECK
  // A read sampled at edge n must be on rd_data at edge n+1, where the core
  // registers it. Writes ignored in test leave the reference unchanged.
  logic [31:0] ref_2p [1024];
  logic [47:0] ref_1p [256];
  bit          known_2p [1024];
  bit          known_1p [256];
  bit          pending_2p = 1'b0;
  bit          pending_1p = 1'b0;
  logic [31:0] expected_2p;
  logic [47:0] expected_1p;
  int          latency;

  initial begin
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 1;
    end
  end

  bit          queue_valid_2p [$];
  logic [31:0] queue_data_2p [$];
  bit          queue_valid_1p [$];
  logic [47:0] queue_data_1p [$];

  bit  time_next_read = 1'b0;
  real read_edge_2p = -1.0;
  real read_edge_1p = -1.0;

  always @(posedge clk) begin
    if (time_next_read && rd_en && en) begin
      read_edge_2p = $realtime;
      read_edge_1p = $realtime;
      time_next_read = 1'b0;
    end

    queue_valid_2p.push_back(rd_en && !test_en && known_2p[rd_addr]);
    queue_data_2p.push_back(ref_2p[rd_addr]);
    queue_valid_1p.push_back(en && !we && !test_en && known_1p[addr]);
    queue_data_1p.push_back(ref_1p[addr]);

    if (wr_en && !test_en) begin
      ref_2p[wr_addr] = wr_data;
      known_2p[wr_addr] = 1'b1;
    end
    if (en && we && !test_en) begin
      ref_1p[addr] = wr_word;
      known_1p[addr] = 1'b1;
    end

    #(CLK_PERIOD - 0.5);
    if (queue_valid_2p.size() == latency) begin
      pending_2p = queue_valid_2p.pop_front();
      expected_2p = queue_data_2p.pop_front();
      if (pending_2p) begin
        checked_2p++;
        if (rd_data !== expected_2p) begin
          fail($sformatf("2p read data %h, expected %h", rd_data, expected_2p));
        end
      end
      pending_1p = queue_valid_1p.pop_front();
      expected_1p = queue_data_1p.pop_front();
      if (pending_1p) begin
        checked_1p++;
        if (rd_word !== expected_1p) begin
          fail($sformatf("1p read data %h, expected %h", rd_word, expected_1p));
        end
      end
    end
  end

  // READ TIMING
  // The first read of each memory reports when its data arrives after the
  // read edge and how long it stays.
  real valid_from_2p = -1.0;
  real valid_from_1p = -1.0;
  real valid_until_2p = -1.0;
  real valid_until_1p = -1.0;
  logic [31:0] watch_2p;
  logic [47:0] watch_1p;

  always @(rd_data) begin
    if (read_edge_2p >= 0.0 && valid_from_2p < 0.0 && rd_data === watch_2p) begin
      valid_from_2p = $realtime - read_edge_2p;
    end else if (valid_from_2p >= 0.0 && valid_until_2p < 0.0 && rd_data !== watch_2p) begin
      valid_until_2p = $realtime - read_edge_2p;
    end
  end

  always @(rd_word) begin
    if (read_edge_1p >= 0.0 && valid_from_1p < 0.0 && rd_word === watch_1p) begin
      valid_from_1p = $realtime - read_edge_1p;
    end else if (valid_from_1p >= 0.0 && valid_until_1p < 0.0 && rd_word !== watch_1p) begin
      valid_until_1p = $realtime - read_edge_1p;
    end
  end

  // STIMULUS HELPERS
  task automatic step();
    @(posedge clk);
    #1.0;
  endtask

  task automatic idle();
    wr_en = 1'b0;
    rd_en = 1'b0;
    en = 1'b0;
    we = 1'b0;
  endtask

  function automatic logic [9:0] other_address(input logic [9:0] avoid);
    logic [9:0] pick;
    pick = 10'($urandom_range(1023));
    while (pick == avoid) begin
      pick = 10'($urandom_range(1023));
    end
    return pick;
  endfunction

  // WATCHDOG
  initial begin
    #1.0ms;
    $fatal(1, "tb_mem FAILED, the sequence did not finish");
  end

  // MAIN SEQUENCE
  initial begin
    step();

    // fill both memories, reading back earlier addresses of the 2p memory
    for (int a = 0; a < 1024; a++) begin
      wr_en = 1'b1;
      wr_addr = 10'(a);
      wr_data = $urandom;
      rd_en = (a > 8);
      rd_addr = 10'($urandom_range((a > 8) ? a - 1 : 0));
      if (a < 256) begin
        en = 1'b1;
        we = 1'b1;
        addr = 8'(a);
        wr_word = {16'($urandom), 32'($urandom)};
      end else begin
        en = 1'b0;
      end
      step();
    end
    idle();
    repeat (3) step();

    // one isolated read of each memory, timed
    watch_2p = ref_2p[10'h2a5];
    watch_1p = ref_1p[8'h5c];
    time_next_read = 1'b1;
    rd_en = 1'b1;
    rd_addr = 10'h2a5;
    en = 1'b1;
    we = 1'b0;
    addr = 8'h5c;
    step();
    idle();
    repeat (4) step();

    // back-to-back reads, alternating between the two halves of the 2p memory
    for (int n = 0; n < 2000; n++) begin
      logic [9:0] read_address;
      read_address = 10'($urandom_range(1023));
      read_address[9] = n[0];
      rd_en = 1'b1;
      rd_addr = read_address;
      wr_en = ($urandom_range(3) == 0);
      wr_addr = other_address(read_address);
      wr_data = $urandom;
      en = ($urandom_range(3) != 0);
      we = ($urandom_range(3) == 0);
      addr = 8'($urandom_range(255));
      wr_word = {16'($urandom), 32'($urandom)};
      step();
    end

    // reads with gaps
    for (int n = 0; n < 500; n++) begin
      logic [9:0] read_address;
      read_address = 10'($urandom_range(1023));
      rd_en = ($urandom_range(2) == 0);
      rd_addr = read_address;
      wr_en = ($urandom_range(2) == 0);
      wr_addr = other_address(read_address);
      wr_data = $urandom;
      en = ($urandom_range(2) == 0);
      we = ($urandom_range(1) == 0);
      addr = 8'($urandom_range(255));
      wr_word = {16'($urandom), 32'($urandom)};
      step();
    end
    idle();
    step();

    // writes in test are ignored
    test_en = 1'b1;
    for (int n = 0; n < 64; n++) begin
      wr_en = 1'b1;
      wr_addr = 10'(n * 16);
      wr_data = ~ref_2p[n * 16];
      en = 1'b1;
      we = 1'b1;
      addr = 8'(n * 4);
      wr_word = ~ref_1p[n * 4];
      step();
    end
    idle();
    test_en = 1'b0;
    step();
    for (int n = 0; n < 64; n++) begin
      rd_en = 1'b1;
      rd_addr = 10'(n * 16);
      en = 1'b1;
      we = 1'b0;
      addr = 8'(n * 4);
      step();
    end
    idle();

    // a write and a read of one address in one cycle must trip the assertion
    if ($test$plusargs("collide")) begin
      wr_en = 1'b1;
      wr_addr = 10'h155;
      rd_en = 1'b1;
      rd_addr = 10'h155;
      step();
      idle();
    end
    repeat (4) step();

    $display("2p read: data from %0.3f ns to %0.3f ns after the read edge", valid_from_2p, valid_until_2p);
    $display("1p read: data from %0.3f ns to %0.3f ns after the read edge", valid_from_1p, valid_until_1p);
    $display("checked %0d reads of the 2p memory and %0d of the 1p memory", checked_2p, checked_1p);
    if (valid_from_2p < 0.0 || valid_from_2p >= CLK_PERIOD || valid_from_1p < 0.0 || valid_from_1p >= CLK_PERIOD) begin
      fail("read data did not arrive within one core cycle");
    end
    if ((valid_until_2p >= 0.0 && valid_until_2p <= CLK_PERIOD) || (valid_until_1p >= 0.0 && valid_until_1p <= CLK_PERIOD)) begin
      fail("read data did not last until the next edge");
    end
    if (checked_2p < 2000 || checked_1p < 1000) begin
      fail("too few reads checked");
    end
    if (errors != 0) begin
      $fatal(1, "tb_mem FAILED with %0d errors", errors);
    end
    $display("tb_mem PASSED");
    $finish;
  end

endmodule
