`timescale 1ns / 1ps

module tb_tcm_chain;

  parameter int UPDATE_DEPTH = 32;
  parameter int BMU_LATENCY = 3;
  parameter bit TEST_EN = 1'b0;

  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_STEPS = 1 << 13;
  localparam int MAX_WORDS = 1 << 13;
  localparam int END_BOUND = 1600;
  localparam int SETTLE = 4000;

  // FILES

  string case_name;
  string vector_dir;
  string case_dir;
  string kit;

  logic [15:0]  sym_mem [MAX_LINES];
  logic [48:0]  llr_mem [MAX_WORDS];
  logic [31:0]  step_mem [MAX_WORDS];
  logic [511:0] entry_mem [MAX_STEPS];
  logic [127:0] subset_mem [MAX_STEPS];
  logic [31:0]  meta_mem [MAX_STEPS];
  logic [63:0]  trace_mem [MAX_STEPS];
  logic [63:0]  time_mem [MAX_STEPS];
  logic [31:0]  count_mem [8];

  int lines;
  int gap_limit;
  int expected_words;
  int expected_steps;
  int expected_records;
  int expected_accepted;
  int expected_drops;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/rtl_b/vectors";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("gap_limit=%d", gap_limit)) gap_limit = 0;
    if (!$value$plusargs("kit=%s", kit)) kit = "ihp";
    for (int i = 0; i < MAX_LINES; i++) sym_mem[i] = 16'h8000;
    for (int i = 0; i < MAX_WORDS; i++) llr_mem[i] = '0;
    count_mem[0] = 0;
    $readmemh({case_dir, "/", case_name, ".sym"}, sym_mem);
    $readmemh({case_dir, "/", case_name, ".llr"}, llr_mem);
    $readmemh({case_dir, "/", case_name, ".step"}, step_mem);
    $readmemh({vector_dir, "/", case_name, ".de.hex"}, entry_mem);
    $readmemh({vector_dir, "/", case_name, ".se.hex"}, subset_mem);
    $readmemh({vector_dir, "/", case_name, ".meta.hex"}, meta_mem);
    $readmemh({vector_dir, "/", case_name, ".trace.hex"}, trace_mem);
    $readmemh({vector_dir, "/", case_name, ".time.hex"}, time_mem);
    $readmemh({vector_dir, "/", case_name, ".counts.hex"}, count_mem);
    lines = 0;
    while (lines < MAX_LINES && sym_mem[lines] != 16'h8000) lines++;
    expected_words = 0;
    while (expected_words < MAX_WORDS && llr_mem[expected_words][48]) expected_words++;
    expected_steps = int'(count_mem[0]);
    expected_records = int'(count_mem[1]);
    expected_accepted = int'(count_mem[2]);
    expected_drops = int'(count_mem[3]);
    if (lines == 0 || expected_steps == 0) $fatal(1, "no vectors for case %s", case_name);
    if (int'(count_mem[5]) != UPDATE_DEPTH)
      $fatal(1, "case %s was made for UPDATE_DEPTH %0d, bench has %0d", case_name, count_mem[5], UPDATE_DEPTH);
  end

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = -16;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1) rst_n <= 1'b1;
  end

  // SYMBOL PINS AND INPUT REGISTER

  logic sym_pin_valid;
  logic sym_valid;
  logic enable;

  always @(posedge clk) begin
    enable <= cycle >= -4;
    sym_pin_valid <= (cycle >= 0 && cycle < lines) ? sym_mem[cycle][12] : 1'b0;
    sym_valid <= sym_pin_valid & rst_n;
  end

  // DEVICES UNDER TEST

  logic         sym_take;
  logic [1:0]   sym_slot;
  logic         erase;
  logic         stream_start;
  logic [15:0]  step_index;
  logic [15:0]  last_step;
  logic         last_valid;
  logic         running;
  logic         flushing;
  logic         step_count_inc;
  logic         symbol_drop_inc;
  logic         flush_done;

  tcm_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(TEST_EN),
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

  logic         step_done;
  logic [15:0]  done_step;
  logic [5:0]   best_state;
  logic         dec_we;
  logic [9:0]   dec_addr;
  logic [127:0] dec_data;
  logic         sub_we;
  logic [9:0]   sub_addr;
  logic [31:0]  sub_data;
  logic         dmem_rd_en;
  logic [9:0]   dmem_rd_addr;
  logic [127:0] dmem_rd_data;
  logic         smem_rd_en;
  logic [9:0]   smem_rd_addr;
  logic [31:0]  smem_rd_data;
  logic         rec_valid;
  logic [47:0]  rec_data;
  logic [5:0]   rec_index;
  logic         rec_bank;
  logic         block_done;
  logic         block_last;

  tcm_trace u_trace (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(TEST_EN),
    .step_done(step_done),
    .done_step(done_step),
    .best_state(best_state),
    .stream_start(stream_start),
    .last_step(last_step),
    .last_valid(last_valid),
    .flushing(flushing),
    .dmem_rd_en(dmem_rd_en),
    .dmem_rd_addr(dmem_rd_addr),
    .dmem_rd_data(dmem_rd_data),
    .smem_rd_en(smem_rd_en),
    .smem_rd_addr(smem_rd_addr),
    .smem_rd_data(smem_rd_data),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_index(rec_index),
    .rec_bank(rec_bank),
    .block_done(block_done),
    .block_last(block_last)
  );

  for (genvar m = 0; m < 4; m++) begin : g_dmem
    tcm_mem_2p_1024x32 u_dmem (
      .clk(clk),
      .test_en(TEST_EN),
      .wr_en(dec_we),
      .wr_addr(dec_addr),
      .wr_data(dec_data[32 * m +: 32]),
      .rd_en(dmem_rd_en),
      .rd_addr(dmem_rd_addr),
      .rd_data(dmem_rd_data[32 * m +: 32])
    );
  end

  tcm_mem_2p_1024x32 u_smem (
    .clk(clk),
    .test_en(TEST_EN),
    .wr_en(sub_we),
    .wr_addr(sub_addr),
    .wr_data(sub_data),
    .rd_en(smem_rd_en),
    .rd_addr(smem_rd_addr),
    .rd_data(smem_rd_data)
  );

  logic        out_valid;
  logic [47:0] out_data;
  logic        out_last;
  logic        word_valid;
  logic [47:0] word_data;

  tcm_reorder u_reorder (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(TEST_EN),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_index(rec_index),
    .rec_bank(rec_bank),
    .block_done(block_done),
    .block_last(block_last),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last)
  );

  tcm_update #(.UPDATE_DEPTH(UPDATE_DEPTH)) u_update (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(TEST_EN),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_last(out_last),
    .word_valid(word_valid),
    .word_data(word_data),
    .flush_done(flush_done)
  );

  // CHECKS

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 12) $display("%s: cycle %0d: %s", case_name, cycle, text);
  endtask

  // ACS STAND-IN

  // A completed step gives bm_valid after BMU_LATENCY cycles. The four decision and subset
  // writes (g = 0..3) follow in the next four cycles, and step_done comes in the cycle after
  // the last write, as the ACS array does.
  logic [BMU_LATENCY:1] event_line;
  logic [BMU_LATENCY:1] erasure_line;
  int          acs_step = 0;
  int          write_g = 4;
  int          write_index;
  logic [15:0] write_k;
  logic        done_next = 1'b0;
  logic [15:0] done_k;
  logic [5:0]  done_best;

  task automatic drive_write(int index, logic [15:0] k, int g);
    int state;
    dec_we <= 1'b1;
    dec_addr <= {k[7:0], 2'(g)};
    for (int unit = 0; unit < 16; unit++) begin
      state = 8 * (unit >> 1) + 2 * g + (unit & 1);
      dec_data[8 * unit +: 8] <= entry_mem[index][8 * state +: 8];
    end
    sub_we <= 1'b1;
    sub_addr <= {k[7:0], 2'(g)};
    sub_data <= subset_mem[index][32 * g +: 32];
  endtask

  always @(posedge clk) begin
    for (int i = BMU_LATENCY; i > 1; i--) begin
      event_line[i] <= event_line[i - 1];
      erasure_line[i] <= erasure_line[i - 1];
    end
    event_line[1] <= rst_n & ((sym_take & (sym_slot == 2'd3)) | erase);
    erasure_line[1] <= erase;
    dec_we <= 1'b0;
    sub_we <= 1'b0;

    step_done <= done_next;
    done_step <= done_k;
    best_state <= done_best;
    done_next <= 1'b0;

    if (write_g < 4) begin
      drive_write(write_index, write_k, write_g);
      if (write_g == 3) begin
        done_next <= 1'b1;
        done_k <= write_k;
        done_best <= meta_mem[write_index][29:24];
      end
      write_g <= write_g + 1;
    end

    if (event_line[BMU_LATENCY]) begin
      if (write_g < 3) fail("bm_valid less than four cycles after the previous one");
      if (acs_step >= expected_steps) begin
        fail("more steps than the model decoded");
      end else begin
        if (step_index != meta_mem[acs_step][15:0])
          fail($sformatf("step_index %0d at bm_valid, model step %0d", step_index, meta_mem[acs_step][15:0]));
        if (erasure_line[BMU_LATENCY] != meta_mem[acs_step][31])
          fail($sformatf("step %0d: erasure %0d, model %0d", step_index, erasure_line[BMU_LATENCY],
                         meta_mem[acs_step][31]));
        write_index <= acs_step;
        write_k <= meta_mem[acs_step][15:0];
        write_g <= 0;
      end
      acs_step <= acs_step + 1;
    end
  end

  // RECORDS, WORDS AND COUNTS

  int records = 0;
  int ordered = 0;
  int words = 0;
  int steps_counted = 0;
  int drops_counted = 0;
  int max_latency = 0;
  int min_latency = 1 << 30;
  int end_cycle = 0;
  int last_word_cycle = 0;
  int max_end_latency = 0;
  int streams_flushed = 0;
  int last_out_cycle = 0;
  int max_out_gap = 0;
  int latency;
  logic flushing_q = 1'b0;

  // Port B budget of one trace: 98 survivor reads on one slot parity and 64 competing reads
  // on the other, and 64 subset reads.
  int trace_cycle = -1;
  int surv_reads = 0;
  int comp_reads = 0;
  int subset_reads = 0;
  int blocks = 0;

  always @(posedge clk) begin
    if (step_done && done_step[5:0] == 6'd31 && done_step >= 16'd95) begin
      trace_cycle <= 0;
      surv_reads <= 0;
      comp_reads <= 0;
      subset_reads <= 0;
    end else if (trace_cycle >= 0) begin
      trace_cycle <= trace_cycle + 1;
      if (dmem_rd_en && trace_cycle % 2 == 0) surv_reads <= surv_reads + 1;
      if (dmem_rd_en && trace_cycle % 2 == 1) comp_reads <= comp_reads + 1;
      if (smem_rd_en) subset_reads <= subset_reads + 1;
      if (smem_rd_en && !dmem_rd_en) fail("subset read outside a competing slot");
    end
    if (block_done) begin
      blocks <= blocks + 1;
      if (surv_reads != 98 || comp_reads != 64 || subset_reads != 64)
        fail($sformatf("block with %0d survivor, %0d competing and %0d subset reads", surv_reads, comp_reads,
                       subset_reads));
      trace_cycle <= -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (rec_valid) begin
        if (records >= expected_records) begin
          fail("record beyond the model's");
        end else if (rec_data != trace_mem[records][47:0] || rec_index != trace_mem[records][53:48]) begin
          fail($sformatf("trace record %0d (step %0d): %012h index %0d, model %012h", records,
                         trace_mem[records][63:48], rec_data, rec_index, trace_mem[records][47:0]));
        end
        records <= records + 1;
      end

      if (out_valid) begin
        if (ordered >= expected_records) begin
          fail("reordered record beyond the model's");
        end else if (out_data != time_mem[ordered][47:0]) begin
          fail($sformatf("reordered record %0d (step %0d): %012h, model %012h", ordered,
                         time_mem[ordered][63:48], out_data, time_mem[ordered][47:0]));
        end
        if (!flushing && time_mem[ordered][63:48] != 0 && cycle - last_out_cycle > max_out_gap)
          max_out_gap <= cycle - last_out_cycle;
        last_out_cycle <= cycle;
        ordered <= ordered + 1;
      end

      if (word_valid) begin
        if (words >= expected_words) begin
          fail($sformatf("word %012h beyond the model's", word_data));
        end else begin
          if (word_data != llr_mem[words][47:0])
            fail($sformatf("word %0d: %012h, model %012h", words, word_data, llr_mem[words][47:0]));
          latency = cycle - int'(step_mem[words]) - 1;
          if (latency > max_latency) max_latency <= latency;
          if (latency < min_latency) min_latency <= latency;
        end
        last_word_cycle <= cycle;
        words <= words + 1;
      end

      if (step_count_inc) steps_counted <= steps_counted + 1;
      if (symbol_drop_inc) drops_counted <= drops_counted + 1;

      flushing_q <= flushing;
      if (flushing && !flushing_q) end_cycle <= cycle;
      if (!flushing && flushing_q) begin
        streams_flushed <= streams_flushed + 1;
        if (last_word_cycle - end_cycle > max_end_latency) max_end_latency <= last_word_cycle - end_cycle;
      end
    end
  end

  // END OF RUN

  initial begin
    wait (rst_n);
    wait (cycle > lines);
    while (running || cycle < lines + SETTLE) @(posedge clk);
    if (acs_step != expected_steps) fail($sformatf("%0d steps decoded, model %0d", acs_step, expected_steps));
    if (records != expected_records) fail($sformatf("%0d trace records, model %0d", records, expected_records));
    if (ordered != expected_records) fail($sformatf("%0d reordered records, model %0d", ordered, expected_records));
    if (words != expected_words) fail($sformatf("%0d words, model %0d", words, expected_words));
    if (64 * blocks != expected_records) fail($sformatf("%0d blocks traced for %0d records", blocks, expected_records));
    if (steps_counted != expected_accepted)
      fail($sformatf("%0d step counts, model %0d", steps_counted, expected_accepted));
    if (drops_counted != expected_drops)
      fail($sformatf("%0d symbol drops, model %0d", drops_counted, expected_drops));
    if (gap_limit != 0 && max_out_gap > gap_limit)
      fail($sformatf("records of one stream %0d cycles apart, limit %0d", max_out_gap, gap_limit));
    if (max_end_latency > END_BOUND)
      fail($sformatf("last word %0d cycles after the stream end", max_end_latency));
    $display("%s: depth %0d, bmu latency %0d, test_en %0d: %0d steps, %0d records, %0d words, %0d flushes",
             case_name, UPDATE_DEPTH, BMU_LATENCY, TEST_EN, acs_step, records, words, streams_flushed);
    $display("%s: word latency %0d to %0d cycles from the first symbol at the pins, last word %0d cycles after the stream end, longest record gap before a flush %0d",
             case_name, min_latency, max_latency, max_end_latency, max_out_gap);
    if (errors != 0) begin
      $display("tb_tcm_chain %s %s depth %0d latency %0d: 0 passed, 1 failed (%0d errors)", case_name, kit,
               UPDATE_DEPTH, BMU_LATENCY, errors);
      $fatal(1, "mismatches against the model");
    end
    $display("tb_tcm_chain %s %s depth %0d latency %0d: 1 passed, 0 failed", case_name, kit, UPDATE_DEPTH,
             BMU_LATENCY);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $fatal(1, "%s: timeout with %0d steps, %0d records, %0d reordered, %0d words, running %0d, flushing %0d",
           case_name, acs_step, records, ordered, words, running, flushing);
  end

endmodule
