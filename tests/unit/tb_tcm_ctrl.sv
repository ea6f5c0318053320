`timescale 1ns / 1ps

module tb_tcm_ctrl;

  localparam int FLUSH_REPLY = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;  // driven on the falling edge
  logic sym_valid = 1'b0;
  logic flush_done;
  logic reply_done = 1'b0;
  logic early_done = 1'b0;

  logic        sym_take;
  logic [1:0]  sym_slot;
  logic        erase;
  logic        stream_start;
  logic [15:0] step_index;
  logic [15:0] last_step;
  logic        last_valid;
  logic        running;
  logic        flushing;
  logic        step_count_inc;
  logic        symbol_drop_inc;

  always #5 clk = ~clk;

  tcm_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .enable(enable),
    .sym_valid(sym_valid),
    .flush_done(flush_done),
    .sym_take(sym_take),
    .sym_slot(sym_slot),
    .erase(erase),
    .stream_start(stream_start),
    .step_index(step_index),
    .last_step(last_step),
    .last_valid(last_valid),
    .running(running),
    .flushing(flushing),
    .step_count_inc(step_count_inc),
    .symbol_drop_inc(symbol_drop_inc)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", cycle, text);
  endtask

  // SCOREBOARD

  // Independent of the design: symbols taken, steps, drops and erasures, checked against
  // what each scenario expects.
  int takes = 0;
  int stream_takes = 0;
  int steps = 0;
  int drops = 0;
  int erasures = 0;
  int starts = 0;
  int flush_symbols = 0;
  int last_erase_cycle = -100;
  int last_complete_cycle = -100;
  int end_cycle = 0;
  int expected_last = 0;
  logic flushing_q = 1'b0;
  logic running_q = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    flushing_q <= flushing;
    running_q <= running;
    if (rst_n) begin
      if (sym_take) begin
        if (!sym_valid || !enable || flushing) fail("symbol taken without a valid symbol, enable or outside a flush");
        if (sym_slot != 2'(stream_takes)) fail($sformatf("slot %0d for symbol %0d of the stream", sym_slot, stream_takes));
        if ((stream_takes == 0) != stream_start) fail("stream_start not with the first symbol alone");
        if (sym_slot == 2'd3) last_complete_cycle <= cycle;
        takes <= takes + 1;
        stream_takes <= stream_takes + 1;
      end else if (stream_start) begin
        fail("stream_start without a symbol");
      end
      if (sym_valid && flushing) flush_symbols <= flush_symbols + 1;
      if (step_count_inc) steps <= steps + 1;
      if (symbol_drop_inc) drops <= drops + 1;
      if (stream_start) starts <= starts + 1;

      if (erase) begin
        if (!flushing) fail("erasure outside a flush");
        if (cycle - last_erase_cycle < 4) fail($sformatf("erasures %0d cycles apart", cycle - last_erase_cycle));
        if (cycle - last_complete_cycle < 5) fail("erasure too soon after the last step");
        erasures <= erasures + 1;
        last_erase_cycle <= cycle;
      end

      if (flushing && !flushing_q) begin
        end_cycle <= cycle;
        if (!last_valid) fail("flush without a step");
        if (int'(last_step) != stream_takes / 4 - 1)
          fail($sformatf("last_step %0d, %0d symbols taken", last_step, stream_takes));
        expected_last <= 64 * ((stream_takes / 4 - 1) / 64) + 95;
      end
      if (running_q && !running) stream_takes <= 0;
    end
  end

  // The window stand-in answers once the erasures have reached the final trace step.
  int reply_timer = -1;

  assign flush_done = reply_done | early_done;

  always @(posedge clk) begin
    reply_done <= 1'b0;
    if (flushing && int'(step_index) == expected_last && erasures > 0 && reply_timer < 0) reply_timer <= FLUSH_REPLY;
    if (reply_timer > 0) reply_timer <= reply_timer - 1;
    if (reply_timer == 0) begin
      reply_done <= 1'b1;
      reply_timer <= -1;
    end
  end

  // STIMULUS

  // Inputs change on the falling edge, as they would after a flop in the design.
  task automatic symbols(int count, int gap = 0);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      if (gap > 0) begin
        @(negedge clk);
        sym_valid = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  task automatic idle(int count);
    if (count > 0) begin
      @(negedge clk);
      sym_valid = 1'b0;
      repeat (count - 1) @(negedge clk);
    end
  endtask

  task automatic wait_stopped;
    int guard = 0;
    while (running && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (running) fail("stream did not stop");
  endtask

  task automatic expect_counts(string name, int want_takes, int want_steps, int want_drops, int want_erasures);
    if (takes != want_takes) fail($sformatf("%s: %0d symbols taken, expected %0d", name, takes, want_takes));
    if (steps != want_steps) fail($sformatf("%s: %0d steps counted, expected %0d", name, steps, want_steps));
    if (drops != want_drops) fail($sformatf("%s: %0d drops counted, expected %0d", name, drops, want_drops));
    if (erasures != want_erasures) fail($sformatf("%s: %0d erasures, expected %0d", name, erasures, want_erasures));
    $display("%s: %0d symbols, %0d steps, %0d drops, %0d erasures", name, takes, steps, drops, erasures);
  endtask

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // disabled: symbols are ignored and not counted
    symbols(20);
    idle(10);
    if (running) fail("stream started while disabled");
    expect_counts("disabled", 0, 0, 0, 0);

    // 255 idle cycles keep the stream, 256 end it; seven symbols arrive during the flush
    enable = 1'b1;
    idle(2);
    symbols(40);
    idle(254);
    symbols(4);
    if (flushing) fail("a gap of 255 cycles ended the stream");
    idle(254);
    if (flushing) fail("stream ended before 256 idle cycles");
    idle(2);
    if (!flushing) fail("stream still open after 256 idle cycles");
    idle(30);
    symbols(7, 3);
    wait_stopped();
    expect_counts("idle end", 44, 11, 7, 95 - 10);

    // stop by ENABLE with two extra symbols, ENABLE set again during the flush
    symbols(6);
    enable = 1'b0;
    idle(2);
    if (!flushing) fail("clearing ENABLE did not end the stream");
    enable = 1'b1;
    idle(20);
    symbols(3);
    idle(20);
    early_done = 1'b1;                       // early answer, before the erasures are done
    @(negedge clk);
    early_done = 1'b0;
    if (!running) fail("flush ended before its erasures");
    wait_stopped();
    expect_counts("enable stop", 50, 12, 12, 85 + 95);

    // a new stream after the flush numbers its steps from 0 again
    symbols(4 * 130 + 1);
    idle(300);
    wait_stopped();
    expect_counts("three blocks", 50 + 521, 12 + 130, 13, 85 + 95 + (64 * 2 + 95 - 129));

    // a stream without a complete step does not flush
    symbols(3, 5);
    idle(260);
    if (running || flushing || last_valid) fail("stream of three symbols still open");
    expect_counts("no step", 574, 142, 16, 85 + 95 + 94);

    // ENABLE cleared in the cycle of a fourth symbol: that symbol is not taken
    symbols(7);
    @(negedge clk);
    sym_valid = 1'b1;
    enable = 1'b0;
    @(negedge clk);
    sym_valid = 1'b0;
    enable = 1'b1;
    idle(2);
    wait_stopped();
    expect_counts("stop at a fourth symbol", 581, 143, 19, 85 + 95 + 94 + 95);
    if (starts != 5) fail($sformatf("%0d stream starts, expected 5", starts));

    if (errors != 0) begin
      $display("tb_tcm_ctrl: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "control test failed");
    end
    $display("tb_tcm_ctrl: 1 passed, 0 failed");
    $finish;
  end

endmodule
