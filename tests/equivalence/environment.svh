  // CLOCK
  // Each solver step is half a clock period, so that the clock gates' latches are modelled.
  // The inputs come from flops in the block, so they change only with a rising edge.
  logic clock_last = 1'b1;

  logic rising;
  logic falling;
  logic [$bits(stimulus)-1:0] stimulus_last;

  assign rising = clk && !clock_last;
  assign falling = !clk && clock_last;

  always @($global_clock) begin
    clock_last <= clk;
    stimulus_last <= stimulus;
  end

  always @* begin
    assume (clk == !clock_last);
    if (!rising) assume (stimulus == stimulus_last);
  end

  // RESET
  // The core reset is low at power-up and, once asserted, held for 16 clock cycles (the
  // interface's minimum).
  logic [4:0] reset_cycles = 5'd0;
  logic       reset_last = 1'b0;
  logic       started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    reset_last <= rst_n;
    if (rising) reset_cycles <= rst_n ? 5'd0 : (reset_cycles == 5'd31 ? 5'd31 : reset_cycles + 5'd1);
  end

  // The self-tests' bounded checks shorten the reset, so that they reach a difference sooner.
`ifndef RESET_MINIMUM
`define RESET_MINIMUM 16
`endif

  always @* begin
    if (!started) assume (!rst_n);
    if (started && rst_n && !reset_last) assume (reset_cycles >= 5'(`RESET_MINIMUM));
  end
