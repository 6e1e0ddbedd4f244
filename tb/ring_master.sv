// ============================================================================
// ring_master.sv    Configuration ring master and return-path checker
// ============================================================================

`timescale 1ns/1ps

module ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  output logic       ring_in_sof,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_sof
);

  localparam int LATENCY  = 12;
  localparam int SPACING  = 16;
  localparam int LOG_SIZE = 256;
  localparam int MOST_ERRORS = 5;

  // ------------------------------------------------------------------ state
  longint     cycle       = 0;
  real        edge0_ns    = -1.0;
  logic [9:0] sent_log [0:LOG_SIZE-1];
  logic [9:0] seen_log [0:LOG_SIZE-1];
  longint     blind_until = 0;
  bit         enabled     = 0;
  bit         idle_junk   = 0;
  int         errors      = 0;
  longint     last_start  = -100;
  longint     start_at    = 0;
  bit         busy        = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 8'h00;
    for (int i = 0; i < LOG_SIZE; i++) begin
      sent_log[i] = '0;
      seen_log[i] = '0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.1f ns ring: %s", $realtime, text);
    if (errors >= MOST_ERRORS) begin
      $display("BENCH FAIL ring: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic real edge_ns(input longint number);
    return edge0_ns + 100.0 * number;
  endfunction

  // ------------------------------------------------------------------ byte log and latency
  // The output of cycle n must repeat the valid and start flags of cycle n - 12.
  // Cycles near a ring reset are left out, because the node drops what arrives in reset.
  always @(posedge clk_ring) begin
    logic [9:0] earlier;

    if (edge0_ns < 0.0)
      edge0_ns = $realtime;
    sent_log[cycle % LOG_SIZE] <= {ring_in_valid, ring_in_sof, ring_in_data};
    seen_log[cycle % LOG_SIZE] <= {ring_out_valid, ring_out_sof, ring_out_data};
    if (!rst_ring_n)
      blind_until <= cycle + LATENCY + 4;

    if (enabled && rst_ring_n && cycle > blind_until && cycle >= LATENCY) begin
      earlier = sent_log[(cycle - LATENCY) % LOG_SIZE];
      if ($isunknown({ring_out_valid, ring_out_sof}))
        fail($sformatf("ring_out_valid or ring_out_sof unknown in cycle %0d", cycle));
      else if ({ring_out_valid, ring_out_sof} != earlier[9:8])
        fail($sformatf("cycle %0d: valid/sof out %b, but %b came in 12 cycles before",
                       cycle, {ring_out_valid, ring_out_sof}, earlier[9:8]));
      else if (ring_out_valid && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data unknown in cycle %0d", cycle));
    end
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------ frame out
  // One frame at a time. A frame starts no earlier than start_at and at least
  // 16 cycles after the previous one.
  task automatic send_frame(input logic [55:0] frame, output longint start);
    while (busy)
      @(negedge clk_ring);
    busy = 1;

    @(negedge clk_ring);
    while (cycle < last_start + SPACING || cycle < start_at)
      @(negedge clk_ring);
    start      = cycle;
    last_start = cycle;

    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = (i == 0);
      ring_in_data  = frame[55 - 8 * i -: 8];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = idle_junk ? 8'($urandom) : 8'h00;
    busy = 0;
  endtask

  // Bytes of a frame that is not consecutive: valid is dropped for one cycle
  // after byte gap_after.
  task automatic send_broken(input logic [55:0] frame, input int bytes, input int gap_after,
                             input bit with_sof, output longint start);
    while (busy)
      @(negedge clk_ring);
    busy = 1;

    @(negedge clk_ring);
    while (cycle < last_start + SPACING || cycle < start_at)
      @(negedge clk_ring);
    start      = cycle;
    last_start = cycle;

    for (int i = 0; i < bytes; i++) begin
      ring_in_valid = 1'b1;
      ring_in_sof   = with_sof && (i == 0);
      ring_in_data  = frame[55 - 8 * i -: 8];
      @(negedge clk_ring);
      if (i == gap_after) begin
        ring_in_valid = 1'b0;
        ring_in_sof   = 1'b0;
        @(negedge clk_ring);
      end
    end
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = 8'h00;
    busy = 0;
  endtask

  // ------------------------------------------------------------------ frame back
  // Seven bytes 12 cycles after the start. complete is set when all seven are
  // valid with the start flag on the first only.
  task automatic get_frame(input longint start, output logic [55:0] frame, output bit complete);
    logic [9:0] entry;

    while (cycle <= start + LATENCY + 6)
      @(negedge clk_ring);
    if (cycle - start > LOG_SIZE - 8)
      fail($sformatf("frame of cycle %0d was collected too late", start));

    complete = 1'b1;
    for (int i = 0; i < 7; i++) begin
      entry = seen_log[(start + LATENCY + i) % LOG_SIZE];
      frame[55 - 8 * i -: 8] = entry[7:0];
      if (!entry[9] || entry[8] != (i == 0))
        complete = 1'b0;
    end
  endtask

  task automatic access(input logic [1:0] operation, input logic [5:0] hop, input logic [7:0] address,
                        input logic [31:0] data, input logic [7:0] status,
                        output logic [55:0] back, output bit complete);
    longint start;

    send_frame({operation, hop, address, data, status}, start);
    get_frame(start, back, complete);
  endtask

  // ------------------------------------------------------------------ register access
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] back;
    bit          complete;

    access(2'd1, 6'd0, address, data, 8'h00, back, complete);
    if (!complete)
      fail($sformatf("write 0x%02h: no complete frame came back", address));
    else if (back[55:48] != {2'd1, 6'h3f} || back[47:40] != address || back[39:8] != data)
      fail($sformatf("write 0x%02h = 0x%08h came back as %014h", address, data, back));
    else if (back[7:0] != 8'h01)
      fail($sformatf("write 0x%02h = 0x%08h: status 0x%02h, expected acknowledge", address, data, back[7:0]));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] back;
    bit          complete;

    access(2'd2, 6'd0, address, 32'h0, 8'h00, back, complete);
    data = back[39:8];
    if (!complete)
      fail($sformatf("read 0x%02h: no complete frame came back", address));
    else if (back[55:48] != {2'd2, 6'h3f} || back[47:40] != address)
      fail($sformatf("read 0x%02h came back as %014h", address, back));
    else if (back[7:0] != 8'h01)
      fail($sformatf("read 0x%02h: status 0x%02h, expected acknowledge", address, back[7:0]));
  endtask

endmodule
