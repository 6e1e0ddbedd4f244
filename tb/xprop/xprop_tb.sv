// ============================================================================
// xprop_tb.sv    Four-state reset simulation of the top level
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  parameter int RUN_CYCLES = 24000;
  parameter int MOST_REPORTS = 20;

  // ------------------------------------------------------------------ clocks
  // Odd start offsets keep the three clocks apart, as they would be in silicon
  logic clk_core = 1'b0;
  logic clk_pl   = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #1.3;
    forever #6.1095 clk_core = ~clk_core;
  end

  initial begin
    #4.7;
    forever #10.0 clk_pl = ~clk_pl;
  end

  initial begin
    #23.0;
    forever #50.0 clk_ring = ~clk_ring;
  end

  // ------------------------------------------------------------------ ports
  logic        rst_core_n;
  logic        rst_pl_n;
  logic        rst_ring_n;

  logic        fe_valid = 1'b0;
  logic [1:0]  fe_zen_i = 2'd0;
  logic [1:0]  fe_zen_q = 2'd0;
  logic [1:0]  fe_nad_i = 2'd0;
  logic [1:0]  fe_nad_q = 2'd0;
  logic [5:0]  fe_zen_gain;
  logic [5:0]  fe_nad_gain;

  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  logic [7:0]  ring_in_data  = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof   = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in   = 10'd0;
  logic [9:0]  scan_out;

  conga_ddm dut (.*);

  // The kit's SRAM models print every access unless told otherwise
  defparam dut.u_bitbuf.u_macro.VERBOSE = 0;
  defparam dut.u_segbuf.u_macro.VERBOSE = 0;
  defparam dut.u_coh0.u_macro.VERBOSE   = 0;
  defparam dut.u_coh1.u_macro.VERBOSE   = 0;
  defparam dut.u_ddm0.u_macro.VERBOSE   = 0;
  defparam dut.u_ddm1.u_macro.VERBOSE   = 0;
  defparam dut.u_ddm2.u_macro.VERBOSE   = 0;
  defparam dut.u_ddm3.u_macro.VERBOSE   = 0;

  // ------------------------------------------------------------------ unknown checks
  int unknowns = 0;
  int reports  = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (reports < MOST_REPORTS) begin
      reports++;
      $display("unknown %s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Macro controls. An unknown select or write enable would let an
  // unwritten or random word decide a memory access.
  task automatic check_macro(input string name, input logic csb, input logic web, input logic [9:0] addr);
    if ($isunknown(csb))
      report_unknown({name, "/csb"}, 32'(csb));
    else if (csb == 1'b0 && $isunknown({web, addr}))
      report_unknown({name, "/web,addr"}, 32'({web, addr}));
  endtask

  // Checks of a domain start at the first falling edge after its reset
  // synchronizer has released, and run in every cycle from then on.
  bit core_live = 0;
  bit pl_live   = 0;
  bit ring_live = 0;
  int core_cycles = 0;
  int pl_cycles   = 0;
  int ring_cycles = 0;

  always @(negedge clk_core) begin
    if (dut.core_rst_n === 1'b1)
      core_live = 1;
    if (core_live) begin
      core_cycles++;
      if ($isunknown(fe_zen_gain)) report_unknown("fe_zen_gain", 32'(fe_zen_gain));
      if ($isunknown(fe_nad_gain)) report_unknown("fe_nad_gain", 32'(fe_nad_gain));
      if ($isunknown(scan_out))    report_unknown("scan_out", 32'(scan_out));
      check_macro("u_bitbuf.port0", dut.u_bitbuf.u_macro.csb0, dut.u_bitbuf.u_macro.web0, dut.u_bitbuf.u_macro.addr0);
      check_macro("u_bitbuf.port1", dut.u_bitbuf.u_macro.csb1, 1'b1, dut.u_bitbuf.u_macro.addr1);
      check_macro("u_segbuf", dut.u_segbuf.u_macro.csb0, dut.u_segbuf.u_macro.web0, 10'(dut.u_segbuf.u_macro.addr0));
      check_macro("u_coh0", dut.u_coh0.u_macro.csb0, dut.u_coh0.u_macro.web0, 10'(dut.u_coh0.u_macro.addr0));
      check_macro("u_coh1", dut.u_coh1.u_macro.csb0, dut.u_coh1.u_macro.web0, 10'(dut.u_coh1.u_macro.addr0));
      check_macro("u_ddm0", dut.u_ddm0.u_macro.csb0, dut.u_ddm0.u_macro.web0, 10'(dut.u_ddm0.u_macro.addr0));
      check_macro("u_ddm1", dut.u_ddm1.u_macro.csb0, dut.u_ddm1.u_macro.web0, 10'(dut.u_ddm1.u_macro.addr0));
      check_macro("u_ddm2", dut.u_ddm2.u_macro.csb0, dut.u_ddm2.u_macro.web0, 10'(dut.u_ddm2.u_macro.addr0));
      check_macro("u_ddm3", dut.u_ddm3.u_macro.csb0, dut.u_ddm3.u_macro.web0, 10'(dut.u_ddm3.u_macro.addr0));
    end
  end

  // Stream words taken
  int words = 0;

  always @(posedge clk_pl) begin
    if (pl_live && m_axis_tvalid === 1'b1 && m_axis_tready)
      words++;
  end

  always @(negedge clk_pl) begin
    if (dut.pl_rst_n === 1'b1)
      pl_live = 1;
    if (pl_live) begin
      pl_cycles++;
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 32'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  report_unknown("m_axis_tlast", 32'(m_axis_tlast));
      if ($isunknown(m_axis_tuser))  report_unknown("m_axis_tuser", 32'(m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        report_unknown("m_axis_tdata (valid)", m_axis_tdata);
    end
  end

  always @(negedge clk_ring) begin
    if (dut.ring_rst_n === 1'b1)
      ring_live = 1;
    if (ring_live) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 32'(ring_out_valid));
      if ($isunknown(ring_out_sof))   report_unknown("ring_out_sof", 32'(ring_out_sof));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report_unknown("ring_out_data (valid)", 32'(ring_out_data));
    end
  end

  // ------------------------------------------------------------------ front end
  // A valid every fifth core cycle, samples from a 32-bit Galois LFSR
  logic [31:0] noise = 32'h1d87_2b41;
  int          phase = 0;

  always @(posedge clk_core) begin
    noise <= {1'b0, noise[31:1]} ^ (noise[0] ? 32'h8020_0003 : 32'd0);
    phase <= (phase == 4) ? 0 : phase + 1;
    fe_valid <= (phase == 4);
    {fe_zen_i, fe_zen_q, fe_nad_i, fe_nad_q} <= noise[7:0];
  end

  // ------------------------------------------------------------------ configuration ring
  // A write frame with hop count 0, forwarded after 12 cycles. The status
  // byte of the returned frame must carry the acknowledge.
  int refused = 0;

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] frame;

    frame = {8'h40, address, data, 8'h00};
    @(negedge clk_ring);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = (i == 0);
      ring_in_data  = frame[55 - 8 * i -: 8];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 8'd0;
    for (int wait_cycles = 0; wait_cycles < 20 && ring_out_sof !== 1'b1; wait_cycles++)
      @(negedge clk_ring);
    repeat (6) @(negedge clk_ring);
    if (ring_out_valid !== 1'b1 || ring_out_data[0] !== 1'b1) begin
      refused++;
      $display("write of 0x%08h to 0x%02h not acknowledged (status %b)", data, address, ring_out_data);
    end
    repeat (4) @(negedge clk_ring);
  endtask

  // ------------------------------------------------------------------ sequence
  // The resets are asserted at time 0, so the synchronizers see an edge,
  // and held for 1 us with every clock running
  initial begin
    rst_core_n = 1'b0;
    rst_pl_n   = 1'b0;
    rst_ring_n = 1'b0;
    #1000.0;
    rst_ring_n = 1'b1;
    #47.0;
    rst_pl_n = 1'b1;
    #113.0;
    rst_core_n = 1'b1;
    #1000.0;

    // Every channel runs with its loops closed, one page a millisecond
    ring_write(8'h02, 32'd1);
    for (int c = 0; c < 8; c++) begin
      ring_write(8'(8'h12 + 4 * c), 32'h1000_0000);
      ring_write(8'(8'h10 + 4 * c), {19'd0, 5'(c), 8'h03});
    end
    ring_write(8'h01, 32'd1);

    repeat (RUN_CYCLES) @(posedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    if (!core_live || !pl_live || !ring_live) begin
      $display("XPROP FAIL  a reset synchronizer never released (core %0d, stream %0d, ring %0d)",
               core_live, pl_live, ring_live);
      $fatal(1);
    end
    if (unknowns > 0 || refused > 0) begin
      $display("XPROP FAIL  %0d unknowns, %0d refused writes, in %0d core, %0d stream and %0d ring cycles, %0d stream words",
               unknowns, refused, core_cycles, pl_cycles, ring_cycles, words);
      $fatal(1);
    end
    $display("XPROP PASS  no unknown in %0d core, %0d stream and %0d ring cycles after reset, %0d stream words",
             core_cycles, pl_cycles, ring_cycles, words);
    $finish;
  endtask

endmodule
