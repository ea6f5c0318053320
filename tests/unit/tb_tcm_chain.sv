`timescale 1ns / 1ps

// Stream control, trace and reorder around a stand-in for the ACS array, driven by the
// symbol file of a case and checked against its LLR words and counts.
module tb_tcm_chain;

  parameter int UPDATE_DEPTH = 24;
  parameter int READ_BUDGET = 224;
  parameter int DMEM_BANKS = 1;
  parameter bit TEST_EN = 1'b0;

  localparam int MAX_LINES = 1 << 20;
  localparam int MAX_STEPS = 1 << 16;
  localparam int MAX_STREAMS = 1 << 12;
  localparam int MAX_PASSES = 1 << 12;
  localparam int END_BOUND = 1600;
  localparam int WRITE_LAG = 13;         // fourth symbol of a step to its last decision write

  // FILES
  string case_name;
  string words_prefix = DMEM_BANKS == 2 ? "b_" : "";   // the words of tcm_sova_b
  string vector_dir;
  string case_dir;
  string kit;
  int    enable_gap;                     // 0: streams end by idle cycles; else by ENABLE, this many cycles apart

  logic [15:0]  sym_mem [MAX_LINES];
  logic [48:0]  llr_mem [MAX_STEPS];
  logic [645:0] step_mem [MAX_STEPS];
  logic [95:0]  pass_mem [MAX_PASSES];
  logic [31:0]  count_mem [7];

  int lines;
  int case_streams;
  int expected_words;
  int expected_drops;
  int expected_cuts;

  // Streams of the symbol file, split at idle runs of 256 cycles or more
  int streams;
  int stream_line [MAX_STREAMS + 1];     // first symbol; the entry after the last stream is the end of the file
  int stream_end [MAX_STREAMS];          // line after the last symbol
  int stream_symbols [MAX_STREAMS];
  int stream_steps [MAX_STREAMS];
  int stream_step [MAX_STREAMS];         // first global step of the model
  int stream_cuts [MAX_STREAMS];

  initial begin
    string header;
    int file;
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "usage: +case=NAME +vectors=DIR [+cases=DIR]");
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("kit=%s", kit)) kit = "ihp";
    if (!$value$plusargs("enable_gap=%d", enable_gap)) enable_gap = 0;
    for (int i = 0; i < MAX_LINES; i++) sym_mem[i] = 16'h8000;
    for (int i = 0; i < MAX_STEPS; i++) llr_mem[i] = '0;
    $readmemh({case_dir, "/", case_name, ".sym"}, sym_mem);
    $readmemh({case_dir, "/", words_prefix, case_name, ".llr"}, llr_mem);
    $readmemh({vector_dir, "/", case_name, ".counts.hex"}, count_mem);
    $readmemh({vector_dir, "/", case_name, ".steps.hex"}, step_mem, 0, int'(count_mem[0]) - 1);
    $readmemh({vector_dir, "/", case_name, ".passes.hex"}, pass_mem, 0, int'(count_mem[1]) - 1);
    if (int'(count_mem[4]) != UPDATE_DEPTH)
      $fatal(1, "case %s was made for UPDATE_DEPTH %0d, bench has %0d", case_name, count_mem[4], UPDATE_DEPTH);
    if (int'(count_mem[6]) != DMEM_BANKS)
      $fatal(1, "case %s was made for %0d decision memory banks, bench has %0d", case_name, count_mem[6], DMEM_BANKS);
    lines = 0;
    while (lines < MAX_LINES && sym_mem[lines] != 16'h8000) lines++;
    expected_words = 0;
    while (expected_words < MAX_STEPS && llr_mem[expected_words][48]) expected_words++;
    expected_cuts = int'(count_mem[5]);
    // the stream and drop counts are in the third header line of the case
    file = $fopen({case_dir, "/", words_prefix, case_name, ".llr"}, "r");
    expected_drops = -1;
    while (file != 0 && !$feof(file) && expected_drops < 0) begin
      void'($fgets(header, file));
      void'($sscanf(header, "// streams %d, steps %*d, words %*d, partner paths cut %*d, symbols dropped %d",
                    case_streams, expected_drops));
    end
    if (file != 0) $fclose(file);
    if (lines == 0 || expected_words == 0 || expected_drops < 0) $fatal(1, "no case %s", case_name);
    split_streams();
  end

  function automatic int idle_ahead(int from);
    int n = 0;
    while (from + n < lines && !sym_mem[from + n][12]) n++;
    return n;
  endfunction

  // The steps, drops and cuts of each stream, so that the streams refused by the
  // decoder can be taken out of the model's counts and words.
  task automatic split_streams();
    int line_index = 0;
    int steps = 0;
    int drops = 0;
    streams = 0;
    while (line_index < lines) begin
      if (!sym_mem[line_index][12]) begin
        line_index += idle_ahead(line_index);
        continue;
      end
      if (streams == MAX_STREAMS) $fatal(1, "case %s has more than %0d streams", case_name, MAX_STREAMS);
      stream_line[streams] = line_index;
      stream_symbols[streams] = 0;
      stream_step[streams] = steps;
      stream_cuts[streams] = 0;
      while (line_index < lines && (sym_mem[line_index][12] || idle_ahead(line_index) < 256)) begin
        if (sym_mem[line_index][12]) begin
          stream_symbols[streams]++;
          stream_end[streams] = line_index + 1;
        end
        line_index++;
      end
      stream_steps[streams] = stream_symbols[streams] / 4;
      steps += stream_steps[streams];
      drops += stream_symbols[streams] % 4;
      streams++;
    end
    stream_line[streams] = lines;
    for (int p = 0; p < int'(count_mem[1]); p++) begin
      automatic int first = int'(pass_mem[p][72:49]);
      automatic int s = streams - 1;
      while (s > 0 && stream_step[s] > first) s--;
      stream_cuts[s] += int'(pass_mem[p][48:41]);
    end
    if (streams != case_streams || steps != int'(count_mem[0]) || drops != expected_drops)
      $fatal(1, "case %s: %0d streams, %0d steps and %0d drops in the symbols, the header gives %0d, %0d and %0d",
             case_name, streams, steps, drops, case_streams, count_mem[0], expected_drops);
  endtask

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = -16;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1) rst_n <= 1'b1;
  end

  // SYMBOLS
  // In ENABLE mode every idle run of 256 cycles or more is cut to enable_gap cycles, and
  // ENABLE is low for the first of them, so that each stream ends by ENABLE instead.
  // A stream whose first symbol is refused stays refused: should the decoder take one of
  // its later symbols, ENABLE is cleared in the next cycle, which leaves that one symbol
  // in an incomplete step, and the rest of the stream is skipped.
  logic sym_valid = 1'b0;
  logic enable = 1'b0;
  int   line = 0;
  int   idle_run = 0;
  int   sent = 0;
  int   stream = -1;                     // stream of the last symbol sent
  bit   first_sent = 1'b0;               // the last symbol sent was the first of its stream
  bit   refused [MAX_STREAMS];
  int   refused_streams = 0;
  int   refused_symbols = 0;
  int   refused_steps = 0;
  int   refused_drops = 0;
  int   refused_cuts = 0;

  logic sym_take;

  always @(posedge clk) begin
    automatic bit abort = 1'b0;
    enable <= cycle >= -4;
    if (sym_valid && stream >= 0) begin
      if (first_sent && !sym_take) begin
        if (enable_gap == 0) fail($sformatf("stream %0d refused after an idle end", stream));
        refused[stream] = 1'b1;
        refused_streams++;
        refused_steps += stream_steps[stream];
        refused_drops += stream_symbols[stream] % 4;
        refused_cuts += stream_cuts[stream];
      end
      if (refused[stream]) begin
        refused_symbols++;
        abort = sym_take;
      end else if (!sym_take) begin
        fail($sformatf("a symbol of stream %0d refused after its start", stream));
      end
    end
    first_sent = 1'b0;
    sym_valid <= 1'b0;
    if (abort) begin
      enable <= 1'b0;
      if (enable_gap != 0) begin
        line = stream_line[stream + 1];
        idle_run = enable_gap - 1;
      end else begin
        line = stream_end[stream];
      end
    end else if (cycle >= 0 && line < lines) begin
      if (enable_gap != 0 && idle_run == 0 && !sym_mem[line][12] && idle_ahead(line) >= 256) begin
        line += idle_ahead(line);
        idle_run = enable_gap - 1;
        enable <= 1'b0;
      end else if (idle_run > 0) begin
        idle_run--;
      end else begin
        if (line == stream_line[stream + 1]) begin
          stream++;
          first_sent = 1'b1;
        end
        sym_valid <= sym_mem[line][12];
        sent += int'(sym_mem[line][12]);
        line++;
      end
    end
  end

  // DEVICES UNDER TEST
  logic [1:0]  sym_slot;
  logic        step_first;
  logic        step_written = 1'b0;
  logic [7:0]  written_position;
  logic [5:0]  written_best;
  logic        pass_valid;
  logic [7:0]  pass_position;
  logic [5:0]  pass_best;
  logic        pass_last;
  logic [6:0]  pass_nodes;
  logic [2:0]  pass_slot;
  logic        pass_take;
  logic        slot_wait;
  logic        stream_drained;
  logic        running;
  logic        draining;
  logic        step_count_inc;
  logic        symbol_drop_inc;

  tcm_ctrl #(.UPDATE_DEPTH(UPDATE_DEPTH)) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (TEST_EN),
    .enable           (enable),
    .sym_valid        (sym_valid),
    .sym_take         (sym_take),
    .sym_slot         (sym_slot),
    .step_first       (step_first),
    .step_written     (step_written),
    .written_position (written_position),
    .written_best     (written_best),
    .pass_valid       (pass_valid),
    .pass_position    (pass_position),
    .pass_best        (pass_best),
    .pass_last        (pass_last),
    .pass_nodes       (pass_nodes),
    .pass_slot        (pass_slot),
    .pass_take        (pass_take),
    .slot_wait        (slot_wait),
    .stream_drained   (stream_drained),
    .running          (running),
    .draining         (draining),
    .step_count_inc   (step_count_inc),
    .symbol_drop_inc  (symbol_drop_inc)
  );

  logic [7:0]   slot_busy;
  logic [DMEM_BANKS-1:0]                dmem_rd_en;
  logic [DMEM_BANKS*(11-DMEM_BANKS)-1:0] dmem_rd_addr;
  logic [DMEM_BANKS*128-1:0]            dmem_rd_data;
  logic         smem_rd_en;
  logic [9:0]   smem_rd_addr;
  logic [31:0]  smem_rd_data;
  logic         word_valid;
  logic [47:0]  word_data;
  logic [2:0]   word_slot;
  logic [5:0]   word_index;
  logic         pass_done;
  logic [2:0]   done_slot;
  logic         done_two;
  logic [5:0]   done_top;
  logic         done_last;
  logic [$clog2(UPDATE_DEPTH - 2)-1:0] cut_count;

  tcm_trace #(
    .UPDATE_DEPTH (UPDATE_DEPTH),
    .READ_BUDGET  (READ_BUDGET),
    .DMEM_BANKS   (DMEM_BANKS)
  ) u_trace (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (TEST_EN),
    .pass_valid    (pass_valid),
    .pass_position (pass_position),
    .pass_best     (pass_best),
    .pass_last     (pass_last),
    .pass_nodes    (pass_nodes),
    .pass_slot     (pass_slot),
    .pass_take     (pass_take),
    .slot_busy     (slot_busy),
    .slot_wait     (slot_wait),
    .dmem_rd_en    (dmem_rd_en),
    .dmem_rd_addr  (dmem_rd_addr),
    .dmem_rd_data  (dmem_rd_data),
    .smem_rd_en    (smem_rd_en),
    .smem_rd_addr  (smem_rd_addr),
    .smem_rd_data  (smem_rd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_slot     (word_slot),
    .word_index    (word_index),
    .pass_done     (pass_done),
    .done_slot     (done_slot),
    .done_two      (done_two),
    .done_top      (done_top),
    .done_last     (done_last),
    .cut_count     (cut_count)
  );

  logic        out_valid;
  logic [47:0] out_data;

  tcm_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (TEST_EN),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_slot      (word_slot),
    .word_index     (word_index),
    .pass_done      (pass_done),
    .done_slot      (done_slot),
    .done_two       (done_two),
    .done_top       (done_top),
    .done_last      (done_last),
    .slot_busy      (slot_busy),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .stream_drained (stream_drained)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 12) $display("%s: cycle %0d: %s", case_name, cycle, text);
  endtask

  // ACS STAND-IN
  // The steps taken are numbered in order (their serial), and serial n takes ring position
  // n mod 256. Its decision and subset entries appear in the memories, and step_written
  // rises, WRITE_LAG cycles after its fourth symbol; from that symbol on the position reads
  // as X. The entries are those of the model's global step, which skips the steps of the
  // refused streams.
  logic [WRITE_LAG:1] step_line = '0;
  int   steps_taken = 0;
  int   steps_written = 0;
  int   model_step [MAX_STEPS];          // model's global step of each serial
  int   written_serial = -1;             // serial of the step last presented by step_written
  logic [645:0] ring [256];
  int   ring_serial [256];
  logic [255:0] ring_ready = '0;

  always @(posedge clk) begin
    step_line <= {step_line[WRITE_LAG-1:1], rst_n & sym_take & (sym_slot == 2'd3)};
    if (rst_n && sym_take && sym_slot == 2'd3) begin
      ring_ready[8'(steps_taken)] <= 1'b0;
      model_step[steps_taken] = steps_taken + refused_steps;
      steps_taken++;
    end
    step_written <= 1'b0;
    if (step_line[WRITE_LAG - 1]) begin
      automatic int step = model_step[steps_written];
      if (step >= int'(count_mem[0])) begin
        fail("more steps than the model decoded");
      end else begin
        step_written <= 1'b1;
        written_position <= 8'(steps_written);
        written_best <= step_mem[step][645:640];
        written_serial <= steps_written;
        ring[8'(steps_written)] <= step_mem[step];
        ring_serial[8'(steps_written)] <= steps_written;
        ring_ready[8'(steps_written)] <= 1'b1;
      end
      steps_written++;
    end
  end

  // PASSES
  // The start serial of each queued pass is that of the step last presented when the pass
  // is queued: the step written in that cycle for a block pass, the stream's last step for
  // its last pass. Every read of a pass must find at its position the step that the pass
  // counts back to from its start, so a position written again since reads as an overrun.
  int queued_serial [$];
  int pass_serial = -1;
  logic [7:0] pass_top;
  int pass_depth;
  int oldest_read = 0;                   // largest distance from a step read to the newest step begun

  always @(posedge clk) begin
    if (rst_n && u_ctrl.push) queued_serial.push_back(written_serial);
    if (rst_n && pass_take) begin
      if (queued_serial.size() == 0) begin
        fail("pass taken from an empty queue");
      end else begin
        pass_serial = queued_serial.pop_front();
        pass_top = pass_position;
        pass_depth = int'(pass_nodes);
      end
    end
  end

  task automatic check_read(string memory, logic [7:0] position);
    automatic int back = int'(8'(pass_top - position));
    automatic int serial = pass_serial - back;
    if (pass_serial < 0 || back >= pass_depth) begin
      fail($sformatf("%s read at position %0d outside the pass from %0d", memory, position, pass_top));
    end else begin
      if (ring_serial[position] != serial)
        fail($sformatf("%s read at position %0d finds step %0d, the pass wants step %0d (ring overrun)", memory,
                       position, ring_serial[position], serial));
      if (steps_taken - 1 - serial > oldest_read) oldest_read = steps_taken - 1 - serial;
    end
  endtask

  // The memories answer at the edge after the read. With two banks bank h
  // reads group {h, word} at {position, word}.
  always @(posedge clk) begin
    dmem_rd_data <= 'x;
    smem_rd_data <= 'x;
    for (int h = 0; h < DMEM_BANKS; h++) begin
      if (rst_n && dmem_rd_en[h]) begin
        automatic logic [7:0] position;
        automatic int group;
        if (DMEM_BANKS == 2) begin
          position = dmem_rd_addr[9 * h + 1 +: 8];
          group = 2 * h + int'(dmem_rd_addr[9 * h]);
        end else begin
          position = dmem_rd_addr[9:2];
          group = int'(dmem_rd_addr[1:0]);
        end
        if (!ring_ready[position]) fail($sformatf("decision read at position %0d before its step is written",
                                                  position));
        check_read("decision", position);
        for (int m = 0; m < 4; m++) begin
          for (int lane = 0; lane < 4; lane++) begin
            automatic int state = 8 * (2 * group + lane / 2) + 2 * m + lane % 2;
            dmem_rd_data[128 * h + 32 * m + 8 * lane +: 8] <= ring[position][8 * state +: 8];
          end
        end
      end
    end
    if (rst_n && smem_rd_en) begin
      if (!ring_ready[smem_rd_addr[9:2]]) fail($sformatf("subset read at position %0d before its step is written",
                                                         smem_rd_addr[9:2]));
      check_read("subset", smem_rd_addr[9:2]);
      smem_rd_data <= ring[smem_rd_addr[9:2]][512 + 32 * smem_rd_addr[1:0] +: 32];
    end
  end

  // WORDS AND COUNTS
  // The words of a refused stream are skipped in the model's list.
  int words = 0;
  int word_step = 0;                     // model's global step of the next word
  int word_stream = 0;
  int steps_counted = 0;
  int drops_counted = 0;
  int cuts_counted = 0;
  int drained = 0;
  int last_symbol_cycle = 0;
  int last_word_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      steps_counted += int'(step_count_inc);
      drops_counted += int'(symbol_drop_inc);
      cuts_counted += int'(cut_count);
      drained += int'(stream_drained);
      if (sym_take) last_symbol_cycle = cycle;
      if (out_valid) begin
        while (word_stream < streams &&
               (refused[word_stream] || word_step >= stream_step[word_stream] + stream_steps[word_stream])) begin
          if (refused[word_stream]) word_step = stream_step[word_stream] + stream_steps[word_stream];
          word_stream++;
        end
        if (word_step >= expected_words) begin
          fail("more words than the model gives");
        end else if (out_data !== llr_mem[word_step][47:0]) begin
          fail($sformatf("word %0d (step %0d of the model) is %012h, expected %012h", words, word_step, out_data,
                         llr_mem[word_step][47:0]));
        end
        words++;
        word_step++;
        last_word_cycle = cycle;
      end
      if (draining && !running) fail("draining while not running");
    end
  end

  // RUN
  initial begin
    int accepted_words;
    wait (rst_n);
    wait (line >= lines);
    while (running || pass_valid || words < expected_words - refused_steps) begin
      @(posedge clk);
      if (cycle - last_symbol_cycle > 256 + 4 * END_BOUND) break;
    end
    repeat (20) @(posedge clk);
    accepted_words = expected_words - refused_steps;
    if (words != accepted_words)
      fail($sformatf("%0d words, the model gives %0d for the streams taken", words, accepted_words));
    if (steps_counted != steps_taken || steps_taken != int'(count_mem[0]) - refused_steps)
      fail($sformatf("%0d steps counted, %0d taken, the model decodes %0d in the streams taken", steps_counted,
                     steps_taken, int'(count_mem[0]) - refused_steps));
    if (drops_counted != expected_drops - refused_drops + refused_symbols)
      fail($sformatf("%0d symbols dropped, the model drops %0d, and %0d symbols of refused streams were sent",
                     drops_counted, expected_drops - refused_drops, refused_symbols));
    if (sent != 4 * steps_taken + drops_counted) fail($sformatf("%0d symbols sent, %0d steps, %0d drops", sent,
                                                                steps_taken, drops_counted));
    if (cuts_counted != expected_cuts - refused_cuts)
      fail($sformatf("%0d cuts, the model cuts %0d in the streams taken", cuts_counted, expected_cuts - refused_cuts));
    if (running || draining) fail("still running after the last word");
    if (queued_serial.size() != 0) fail("passes left in the queue");
    $display("tb_tcm_chain %s (%s, %s): %0d words, %0d steps, %0d drops, %0d cuts, %0d of %0d streams refused (%0d symbols), %0d drained streams, oldest step read %0d steps behind the newest, last word %0d cycles after the last symbol: %0d passed, %0d failed",
             case_name, kit, enable_gap != 0 ? $sformatf("ENABLE gap %0d", enable_gap) : "idle ends", words,
             steps_taken, drops_counted, cuts_counted, refused_streams, streams, refused_symbols, drained, oldest_read,
             last_word_cycle - last_symbol_cycle, errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "tb_tcm_chain %s FAILED", case_name);
    $finish;
  end

endmodule
