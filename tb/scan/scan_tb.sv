// ============================================================================
// scan_tb.sv    Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS      = 10;
  localparam int MOST_CELLS  = 4096;
  localparam int EXTRA       = 64;
  localparam int MOST_CYCLES = 2 * MOST_CELLS + EXTRA;

  // ------------------------------------------------------------------ clocks
  // All three clocks run at 25 MHz in shift
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  // ------------------------------------------------------------------ ports
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  conga_ddm dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .fe_valid       (1'b0),
    .fe_zen_i       (2'd0),
    .fe_zen_q       (2'd0),
    .fe_nad_i       (2'd0),
    .fe_nad_q       (2'd0),
    .fe_zen_gain    (),
    .fe_nad_gain    (),
    .clk_pl         (clk),
    .rst_pl_n       (1'b1),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sof   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ chain table
  int length     [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    cells;
    int    inverted;
    int    found;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL  no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL  cannot open %s", path);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    while ($fscanf(file, "%d %d %d\n", index, cells, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || cells < 1 || cells > MOST_CELLS) begin
        $display("SCAN SHIFT FAIL  bad line in %s: %0d %0d %0d", path, index, cells, inverted);
        $fatal(1);
      end
      length[index]     = cells;
      inversions[index] = inverted;
    end
    $fclose(file);
    found = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0)
        found++;
      if (length[k] > longest)
        longest = length[k];
    end
    if (found != CHAINS) begin
      $display("SCAN SHIFT FAIL  %s lists %0d of %0d chains", path, found, CHAINS);
      $fatal(1);
    end
  endtask

  // ------------------------------------------------------------------ shift
  // Each chain gets its own 16-bit Galois LFSR. The bit driven in cycle n
  // must leave the chain in cycle n + length, inverted once for each Q_N on
  // the way.
  logic [15:0] lfsr       [CHAINS];
  bit          sent       [CHAINS][MOST_CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];

  initial begin
    int          cycles;
    int          failed;
    logic [15:0] state;
    bit          expected;

    read_table();
    cycles = 2 * longest + EXTRA;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k]       = 16'hace1 ^ 16'(k * 16'h1f35);
      compared[k]   = 0;
      mismatches[k] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          expected = sent[k][n - length[k]] ^ (inversions[k] % 2 == 1);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0)
              $display("chain %0d: first mismatch in cycle %0d, out %b, expected %b", k, n, scan_out[k], expected);
            mismatches[k]++;
          end
        end
        state      = lfsr[k];
        sent[k][n] = state[0];
        scan_in[k] = state[0];
        lfsr[k]    = {1'b0, state[15:1]} ^ (state[0] ? 16'hb400 : 16'h0000);
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d  length %5d  compared %5d  mismatches %5d", k, length[k], compared[k], mismatches[k]);
      if (mismatches[k] > 0 || compared[k] <= length[k])
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains, %0d cycles", failed, CHAINS, cycles);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS  %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
