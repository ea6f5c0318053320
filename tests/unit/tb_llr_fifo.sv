`timescale 1ns/1ps

// Testbench for the LLR FIFO across asynchronous clocks, with both resets.
module tb_llr_fifo;

  localparam real CLK_PERIOD = 10.0;
  localparam int  NO_RESET = 0;
  localparam int  CORE_RESET = 1;
  localparam int  LLR_RESET = 2;
  localparam int  READY_ALWAYS = 0;
  localparam int  READY_RANDOM = 1;
  localparam int  READY_STALL = 2;

  // CLOCKS
  // The LLR clock runs slightly off 125 MHz, so its phase against clk drifts
  // through every value during the run.
  real  llr_half;
  real  llr_period;
  logic clk = 1'b0;
  logic llr_clk = 1'b0;

  initial begin
    if (!$value$plusargs("llr_half=%f", llr_half)) begin
      llr_half = 3.9937;
    end
    llr_period = 2.0 * llr_half;
  end

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(llr_half) llr_clk = ~llr_clk;
  end

  // RESETS, AS IN THE TOP LEVEL
  logic rst_n = 1'b0;
  logic llr_rst_n = 1'b0;
  logic core_rst_n;
  logic core_active;
  logic llr_sync_rst_n;

  tcm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_active)
  );

  tcm_reset_sync #(.ASYNC_ASSERT(1'b1)) u_llr_reset (
    .clk        (llr_clk),
    .rst_in_n   (llr_rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (llr_sync_rst_n),
    .rst_sync_n ()
  );

  // DEVICE UNDER TEST
  logic        wr_valid;
  logic [47:0] wr_data;
  logic        drop;
  logic [47:0] m_llr_data;
  logic        m_llr_valid;
  logic        m_llr_ready;

  tcm_llr_fifo u_dut (
    .clk         (clk),
    .core_rst_n  (core_active),
    .test_en     (1'b0),
    .test_mode   (1'b0),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .drop        (drop),
    .llr_clk     (llr_clk),
    .llr_rst_n   (llr_sync_rst_n),
    .m_llr_data  (m_llr_data),
    .m_llr_valid (m_llr_valid),
    .m_llr_ready (m_llr_ready)
  );

  // CHECK BOOKKEEPING
  int errors [string];
  int checks_run [string];

  task automatic fail(input string check, input string message);
    if (!errors.exists(check)) begin
      errors[check] = 0;
    end
    errors[check]++;
    if (errors[check] <= 5) begin
      $display("ERROR [%s] at %0.3f ns: %s", check, $realtime, message);
    end
  endtask

  task automatic count_check(input string check);
    if (!checks_run.exists(check)) begin
      checks_run[check] = 0;
    end
    checks_run[check]++;
  endtask

  function automatic logic [15:0] word_tag(input int id);
    logic [31:0] mixed;
    mixed = id * 32'h9E3779B1;
    return mixed[31:16] ^ mixed[15:0] ^ 16'h5A3C;
  endfunction

  // RESET LOG
  // Hold and release bounds follow the synchronizer depths: two clk flops for
  // the core reset, two llr_clk flops for each crossing, one open flop.
  int  reset_count = 0;
  int  reset_kind [int];
  real reset_assert [int];
  real reset_release [int];

  function automatic real hold_latency(input int kind);
    return (kind == LLR_RESET) ? 0.0 : 2.0 * CLK_PERIOD + 2.0 * llr_period + 0.5;
  endfunction

  function automatic real hold_seen_latency(input int kind);
    return (kind == LLR_RESET) ? 2.0 * CLK_PERIOD + 0.5 : 2.0 * CLK_PERIOD + 0.5;
  endfunction

  function automatic real open_latency(input int kind);
    return (kind == LLR_RESET) ? 4.0 * llr_period + 3.0 * CLK_PERIOD + 0.5
                               : 2.0 * llr_period + 6.0 * CLK_PERIOD + 0.5;
  endfunction

  // Resets are logged in order and none is held for 10 us, so a search can
  // start from the newest and stop once it is that far in the past.
  function automatic int first_recent_reset(input real at);
    int r;
    r = reset_count;
    while (r > 0 && reset_assert[r-1] > at - 10000.0) begin
      r--;
    end
    return r;
  endfunction

  function automatic bit reset_overlaps(input real from, input real to);
    for (int r = first_recent_reset(from); r < reset_count; r++) begin
      if (reset_assert[r] <= to && reset_release[r] + open_latency(reset_kind[r]) >= from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // WRITER, RESET LIKE THE UPDATE WINDOW THAT FEEDS THE FIFO
  bit writer_on = 1'b0;
  int write_permille = 250;
  int next_id = 0;
  int current_id = 0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
    end else if (writer_on && ($urandom_range(999) < write_permille)) begin
      wr_valid <= 1'b1;
      wr_data <= {next_id[31:0], word_tag(next_id)};
      current_id <= next_id;
      next_id <= next_id + 1;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // WRITE MONITOR
  real due_time [int];
  bit  dropped [int];
  int  drop_pulses = 0;
  int  due_words = 0;

  always @(posedge clk) begin
    if (drop && !wr_valid) begin
      fail("drop", "drop pulse without a word");
    end
    if (wr_valid) begin
      due_time[current_id] = $realtime;
      due_words++;
      if (drop) begin
        dropped[current_id] = 1'b1;
        drop_pulses++;
        count_check("drop_held");
        for (int r = first_recent_reset($realtime); r < reset_count; r++) begin
          if ($realtime > reset_assert[r] + hold_seen_latency(reset_kind[r])
              && $realtime <= reset_release[r] + open_latency(reset_kind[r])) begin
            fail("drop_held", $sformatf("word %0d counted as dropped while the LLR side is held", current_id));
          end
        end
      end
    end
  end

  // READER
  int ready_mode = READY_ALWAYS;

  always @(posedge llr_clk) begin
    case (ready_mode)
      READY_ALWAYS: m_llr_ready <= 1'b1;
      READY_RANDOM: m_llr_ready <= ($urandom_range(99) < 55);
      default:      m_llr_ready <= 1'b0;
    endcase
  end

  // READ MONITOR
  int          last_out_id = -1;
  int          delivered = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [47:0] previous_data;

  task automatic check_gap(input int first, input int last, input real now, input string check);
    for (int g = first; g <= last; g++) begin
      bit excused;
      // An id taken by the writer in the edge that put it into reset was never due.
      excused = dropped.exists(g) || !due_time.exists(g);
      for (int r = due_time.exists(g) ? first_recent_reset(due_time[g]) : 0; r < reset_count && !excused; r++) begin
        if (reset_assert[r] <= now && due_time.exists(g)
            && due_time[g] <= reset_release[r] + open_latency(reset_kind[r])) begin
          excused = 1'b1;
        end
      end
      if (!excused) begin
        fail(check, $sformatf("word %0d due at %0.3f ns was neither delivered nor dropped", g,
                              due_time.exists(g) ? due_time[g] : -1.0));
      end
    end
  endtask

  task automatic check_word(input logic [47:0] data);
    int  id;
    real now;
    now = $realtime;
    id = int'(data[47:16]);
    count_check("data");
    if (data[15:0] != word_tag(id) || !due_time.exists(id)) begin
      fail("data", $sformatf("word %h was never written", data));
      return;
    end
    count_check("dropped_delivered");
    if (dropped.exists(id)) begin
      fail("dropped_delivered", $sformatf("word %0d was counted as dropped and delivered", id));
    end
    count_check("order");
    if (id <= last_out_id) begin
      fail("order", $sformatf("word %0d after word %0d", id, last_out_id));
    end
    count_check("lost");
    check_gap(last_out_id + 1, id - 1, now, "lost");
    count_check("stale");
    count_check("held_delivered");
    for (int r = first_recent_reset(due_time[id]); r < reset_count; r++) begin
      if (now > reset_assert[r] + hold_latency(reset_kind[r]) && due_time[id] < reset_assert[r]) begin
        fail("stale", $sformatf("word %0d written before a reset delivered after it", id));
      end
      if (reset_kind[r] == LLR_RESET && due_time[id] > reset_assert[r] && due_time[id] <= reset_release[r]) begin
        fail("held_delivered", $sformatf("word %0d due while the LLR side was held was delivered", id));
      end
    end
    if (id > last_out_id) begin
      last_out_id = id;
    end
    delivered++;
  endtask

  always @(posedge llr_clk) begin
    if (previous_valid && !previous_ready && !reset_overlaps($realtime - llr_period - 0.01, $realtime)) begin
      count_check("stable");
      if (!m_llr_valid || m_llr_data != previous_data) begin
        fail("stable", "valid word changed or withdrawn before it was taken");
      end
    end
    if (m_llr_valid && m_llr_ready) begin
      check_word(m_llr_data);
    end
    previous_valid = m_llr_valid;
    previous_ready = m_llr_ready;
    previous_data = m_llr_data;
  end

  // RESET HELPERS
  task automatic apply_reset(input int kind, input int hold_cycles);
    int  r;
    real hold_end;
    r = reset_count;
    reset_kind[r] = kind;
    reset_assert[r] = $realtime;
    reset_release[r] = 1.0e12;
    reset_count++;
    if (kind == LLR_RESET) begin
      llr_rst_n = 1'b0;
      #0.01;
      count_check("valid_at_once");
      if (m_llr_valid) begin
        fail("valid_at_once", "m_llr_valid did not fall with llr_rst_n");
      end
      repeat (hold_cycles) @(posedge llr_clk);
    end else begin
      rst_n = 1'b0;
      repeat (hold_cycles) @(posedge clk);
    end
    hold_end = $realtime;
    #0.3;
    count_check("valid_held");
    if ((hold_end > reset_assert[r] + hold_latency(kind)) && m_llr_valid) begin
      fail("valid_held", "m_llr_valid is 1 while the LLR side is held");
    end
    reset_release[r] = $realtime;
    if (kind == LLR_RESET) begin
      llr_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // While a reset is held, m_llr_valid must stay low after the hold latency.
  always @(posedge llr_clk) begin
    for (int r = first_recent_reset($realtime); r < reset_count; r++) begin
      if ($realtime > reset_assert[r] + hold_latency(reset_kind[r]) + 0.01 && $realtime < reset_release[r]) begin
        count_check("valid_held");
        if (m_llr_valid) begin
          fail("valid_held", "m_llr_valid is 1 while the LLR side is held");
        end
      end
    end
  end

  // SCENARIO HELPERS
  task automatic run_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiesce(input string check);
    int  seen_before;
    writer_on = 1'b0;
    ready_mode = READY_ALWAYS;
    run_clk(80);
    seen_before = last_out_id;
    check_gap(last_out_id + 1, next_id - 1, $realtime, check);
    last_out_id = next_id - 1;
    if (seen_before != last_out_id) begin
      run_clk(1);
    end
  endtask

  // CAPACITY
  // From empty with the reader stalled, exactly 16 words are accepted, the
  // first of them also waiting in the output register.
  task automatic check_capacity();
    int first_id;
    int drops_before;
    quiesce("lost");
    first_id = next_id;
    drops_before = drop_pulses;
    ready_mode = READY_STALL;
    run_clk(4);
    write_permille = 250;
    writer_on = 1'b1;
    wait (next_id == first_id + 40);
    writer_on = 1'b0;
    run_clk(10);
    count_check("capacity");
    if (40 - (drop_pulses - drops_before) != 16) begin
      fail("capacity", $sformatf("%0d of 40 words accepted into a stalled FIFO, 16 expected",
                                 40 - (drop_pulses - drops_before)));
    end
    for (int id = first_id; id < first_id + 16; id++) begin
      if (dropped.exists(id)) begin
        fail("capacity", $sformatf("word %0d dropped before the FIFO was full", id));
      end
    end
    quiesce("lost");
  endtask

  // PHASE SWEEP
  // Each reset is applied at a swept delay after a pointer change on one
  // side, in steps of 0.1 ns across the whole synchronizer transfer. Every
  // third run starts from a full FIFO.
  task automatic sweep(input int kind, input bit after_pop, input int phases);
    for (int k = 0; k < phases; k++) begin
      int hold;
      ready_mode = (k % 3 == 0) ? READY_STALL : READY_RANDOM;
      write_permille = (k % 2 == 0) ? 500 : 1000;
      writer_on = 1'b1;
      run_clk(20 + $urandom_range(40));
      ready_mode = READY_RANDOM;
      if (after_pop) begin
        @(posedge llr_clk iff u_dut.transfer);
      end else begin
        @(posedge clk iff u_dut.write);
      end
      #(0.1 * k);
      if (kind == LLR_RESET) begin
        hold = (k % 4 == 0) ? 8 : 8 + $urandom_range(30);
      end else begin
        hold = (k % 4 == 0) ? 16 : 16 + $urandom_range(30);
      end
      apply_reset(kind, hold);
      ready_mode = READY_RANDOM;
      run_clk(60 + $urandom_range(60));
      if (k % 8 == 7) begin
        quiesce("lost");
      end
    end
    quiesce("lost");
  endtask


  // WATCHDOG
  initial begin
    #5.0ms;
    fail("timeout", "the sequence did not finish");
    $display("FAILED check timeout");
    $fatal(1, "tb_llr_fifo FAILED");
  end

  // MAIN SEQUENCE
  initial begin
    int phases;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 250;
    end
    m_llr_ready = 1'b0;
    wr_data = '0;

    // power-up with both resets
    #3.0;
    run_clk(20);
    rst_n = 1'b1;
    llr_rst_n = 1'b1;
    run_clk(20);

    // ordering at the normal word rate and at full clk rate
    write_permille = 250;
    writer_on = 1'b1;
    ready_mode = READY_ALWAYS;
    run_clk(3000);
    write_permille = 1000;
    run_clk(2000);
    count_check("no_drop_fast_reader");
    if (llr_period < CLK_PERIOD && drop_pulses != 0) begin
      fail("no_drop_fast_reader", $sformatf("%0d drops with a reader faster than the writer", drop_pulses));
    end
    ready_mode = READY_RANDOM;
    write_permille = 400;
    run_clk(4000);
    quiesce("lost");

    // full and drop
    check_capacity();
    for (int burst = 0; burst < 20; burst++) begin
      write_permille = 250 + 50 * (burst % 10);
      writer_on = 1'b1;
      ready_mode = READY_STALL;
      run_clk(100 + $urandom_range(300));
      ready_mode = (burst % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
      run_clk(100 + $urandom_range(300));
    end
    quiesce("lost");
    count_check("drops_seen");
    if (drop_pulses == 0) begin
      fail("drops_seen", "a stalled reader never caused a drop");
    end

    // each reset alone, swept over the pointer transfers
    sweep(LLR_RESET, 1'b0, phases);
    sweep(LLR_RESET, 1'b1, phases);
    sweep(CORE_RESET, 1'b0, phases);
    sweep(CORE_RESET, 1'b1, phases);

    // overlapping resets
    for (int k = 0; k < 40; k++) begin
      writer_on = 1'b1;
      write_permille = 600;
      ready_mode = READY_RANDOM;
      run_clk(30 + $urandom_range(30));
      fork
        apply_reset(LLR_RESET, 8 + $urandom_range(20));
        begin
          #($urandom_range(200) * 0.37);
          apply_reset(CORE_RESET, 16 + $urandom_range(20));
        end
      join
      run_clk(80);
    end
    quiesce("lost");

    // normal traffic again after all resets
    check_capacity();

    $display("words due %0d, delivered %0d, dropped %0d, resets %0d",
             due_words, delivered, drop_pulses, reset_count);
    foreach (checks_run[name]) begin
      $display("check %-20s run %0d times, %0d errors", name, checks_run[name],
               errors.exists(name) ? errors[name] : 0);
    end
    if (errors.size() != 0) begin
      foreach (errors[name]) begin
        $display("FAILED check %s", name);
      end
      $fatal(1, "tb_llr_fifo FAILED");
    end
    $display("tb_llr_fifo PASSED");
    $finish;
  end

endmodule
