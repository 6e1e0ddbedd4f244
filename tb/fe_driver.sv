// ============================================================================
// fe_driver.sv    Front-end sample driver for the west port
// ============================================================================

`timescale 1ns/1ps

module fe_driver (
  input  logic       clk_core,
  output logic       fe_valid,
  output logic [1:0] fe_zen_i,
  output logic [1:0] fe_zen_q,
  output logic [1:0] fe_nad_i,
  output logic [1:0] fe_nad_q
);

  localparam int MOST_SAMPLES = 1 << 18;

  logic [7:0] samples [0:MOST_SAMPLES-1];
  int         sent   = 0;
  bit         abort  = 0;
  bit         busy   = 0;

  initial begin
    fe_valid = 1'b0;
    {fe_zen_i, fe_zen_q, fe_nad_i, fe_nad_q} = 8'h00;
  end

  // ------------------------------------------------------------------ one valid
  // Inputs change on the falling edge. The lines carry random values while
  // fe_valid is low.
  task automatic pulse(input logic [7:0] value);
    fe_valid = 1'b1;
    {fe_zen_i, fe_zen_q, fe_nad_i, fe_nad_q} = value;
    @(negedge clk_core);
    fe_valid = 1'b0;
    {fe_zen_i, fe_zen_q, fe_nad_i, fe_nad_q} = 8'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // One sample gap cycles after the previous valid. Each set bit k of drops
  // (k = 1 to 4) adds a valid k cycles after it that must be dropped.
  task automatic send(input logic [7:0] value, input int gap, input logic [4:1] drops, input logic [7:0] junk);
    for (int k = 1; k < gap; k++) begin
      if (k <= 4 && drops[k])
        pulse(junk);
      else
        @(negedge clk_core);
    end
    pulse(value);
  endtask

  // ------------------------------------------------------------------ case samples
  // Samples first to first + count - 1, one every gap cycles. With late set,
  // about one sample in eight comes one to three cycles later.
  bit late = 0;

  task automatic play(input int first, input int count, input int gap);
    busy = 1;
    @(negedge clk_core);
    for (int s = first; s < first + count; s++) begin
      if (abort)
        break;
      if (late && $urandom_range(0, 7) == 0)
        send(samples[s], gap + $urandom_range(1, 3), 4'b0000, 8'h00);
      else
        send(samples[s], gap, 4'b0000, 8'h00);
      sent = s + 1;
    end
    busy = 0;
  endtask

endmodule
