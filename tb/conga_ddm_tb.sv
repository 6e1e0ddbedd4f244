// ============================================================================
// conga_ddm_tb.sv    Self-checking top-level testbench of CONGA-DDM
// ============================================================================

`timescale 1ns/1ps

module conga_ddm_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 12.219;
  real  core_high_ns   = 6.110;
  real  core_low_ns    = 6.109;
  logic clk_core       = 1'b0;
  logic clk_pl         = 1'b0;
  logic clk_ring       = 1'b0;
  logic rst_core_n;
  logic rst_pl_n;
  logic rst_ring_n;

  // Core clock from +period_ns, split into whole picoseconds so that the period is exact
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    #2.3;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  // Stream and ring clocks, phases unrelated to the core clock
  initial begin
    #7.1;
    forever begin
      clk_pl = 1'b1;
      #10.0;
      clk_pl = 1'b0;
      #10.0;
    end
  end

  initial begin
    #33.3;
    forever begin
      clk_ring = 1'b1;
      #50.0;
      clk_ring = 1'b0;
      #50.0;
    end
  end

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  logic        fe_valid;
  logic [1:0]  fe_zen_i;
  logic [1:0]  fe_zen_q;
  logic [1:0]  fe_nad_i;
  logic [1:0]  fe_nad_q;
  logic [5:0]  fe_zen_gain;
  logic [5:0]  fe_nad_gain;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in   = 10'h000;
  logic [9:0]  scan_out;

  conga_ddm dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fe_valid       (fe_valid),
    .fe_zen_i       (fe_zen_i),
    .fe_zen_q       (fe_zen_q),
    .fe_nad_i       (fe_nad_i),
    .fe_nad_q       (fe_nad_q),
    .fe_zen_gain    (fe_zen_gain),
    .fe_nad_gain    (fe_nad_gain),
    .clk_pl         (clk_pl),
    .rst_pl_n       (rst_pl_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  stream_monitor u_stream (
    .clk_pl         (clk_pl),
    .rst_pl_n       (rst_pl_n),
    .rst_core_n     (rst_core_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  fe_driver u_fe (
    .clk_core       (clk_core),
    .fe_valid       (fe_valid),
    .fe_zen_i       (fe_zen_i),
    .fe_zen_q       (fe_zen_q),
    .fe_nad_i       (fe_nad_i),
    .fe_nad_q       (fe_nad_q)
  );

  // ==========================================================================
  // Errors, verdict and watchdog
  // ==========================================================================

  localparam int MOST_ERRORS = 5;

  int    errors      = 0;
  real   watchdog_ns = 0.0;
  string test_name   = "";
  string case_name   = "";
  int    seed        = 1;
  int    looks       = 1;
  bit    follow      = 0;
  bit    early       = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, text);
    if (errors >= MOST_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_bench();
    int total;

    total = errors + u_ring.errors + u_stream.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #10000.0;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        $display("BENCH FAIL %0.1f ns %s: watchdog, the run did not end in time (stream word %0d of %0d, samples sent %0d)",
                 $realtime, test_name, u_stream.pointer, u_stream.expect_count, u_fe.sent);
        $finish;
      end
    end
  end

  // Seeded choices, the same in every simulator
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned pick(input int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return (range == 0) ? 0 : rng_state % range;
  endfunction

  // ==========================================================================
  // Output checks after reset
  // ==========================================================================

  bit outputs_checked = 0;

  always @(posedge clk_core) begin
    if (outputs_checked && rst_core_n && $isunknown({fe_zen_gain, fe_nad_gain, scan_out}))
      fail($sformatf("unknown core output: gains %b %b, scan_out %b", fe_zen_gain, fe_nad_gain, scan_out));
  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  localparam int READY_RANDOM = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_LOW    = 2;

  int ready_mode = READY_RANDOM;

  always @(negedge clk_pl) begin
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW:  m_axis_tready <= 1'b0;
      default:    m_axis_tready <= ($urandom_range(0, 99) < 70);
    endcase
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ID             = 8'h00;
  localparam logic [7:0] CONTROL        = 8'h01;
  localparam logic [7:0] LOOKS          = 8'h02;
  localparam logic [7:0] DOPPLER_STEP   = 8'h03;
  localparam logic [7:0] LOOP_GAIN      = 8'h04;
  localparam logic [7:0] STATUS         = 8'h08;
  localparam logic [7:0] CADENCE_ERRORS = 8'h09;
  localparam logic [7:0] PAGES_DONE     = 8'h0A;
  localparam logic [7:0] PAGES_DROPPED  = 8'h0B;
  localparam logic [7:0] TIME_MS        = 8'h0C;
  localparam logic [7:0] ENGINE_CYCLES  = 8'h0D;
  localparam logic [7:0] CH_BASE        = 8'h10;
  localparam logic [7:0] PROMPT_BASE    = 8'h30;
  localparam logic [7:0] REP_BASE       = 8'h40;

  localparam int MS_SAMPLES = 16368;

  int num_taps   = 24;
  int ddm_words  = 192;
  int page_words = 768;

  logic [31:0] shadow [0:255];

  function automatic bit is_rw(input logic [7:0] address);
    if (address >= CONTROL && address <= LOOP_GAIN)
      return 1;
    if (address >= CH_BASE && address < PROMPT_BASE)
      return 1;
    if (address >= REP_BASE && address < REP_BASE + 16 && address[1:0] != 2'd3)
      return 1;
    return 0;
  endfunction

  function automatic bit is_ro(input logic [7:0] address);
    return address == ID || (address >= STATUS && address <= ENGINE_CYCLES) ||
           (address >= PROMPT_BASE && address < REP_BASE);
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    if (address == CONTROL)      return 32'h0000_0001;
    if (address == LOOKS)        return 32'h0000_03ff;
    if (address == DOPPLER_STEP) return 32'h0000_003f;
    if (address == LOOP_GAIN)    return 32'h1f1f_1f1f;
    if (address >= CH_BASE && address < PROMPT_BASE && address[1:0] == 2'd0)
      return 32'h0000_1f03;
    if (address >= REP_BASE && address < REP_BASE + 16 && address[1:0] == 2'd0)
      return 32'h0000_0007;
    return 32'hffff_ffff;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    if (address == ID)           return {16'hdd30, 8'h01, 8'(num_taps)};
    if (address == LOOKS)        return 32'd1000;
    if (address == DOPPLER_STEP) return 32'd2;
    if (address == LOOP_GAIN)    return 32'h120c_0e08;
    if (address >= REP_BASE && address < REP_BASE + 16 && address[1:0] == 2'd0)
      return 32'(address[3:2]);
    return 32'h0;
  endfunction

  function automatic string reg_name(input logic [7:0] address);
    case (address)
      ID:             return "ID";
      CONTROL:        return "CONTROL";
      LOOKS:          return "LOOKS";
      DOPPLER_STEP:   return "DOPPLER_STEP";
      LOOP_GAIN:      return "LOOP_GAIN";
      STATUS:         return "STATUS";
      CADENCE_ERRORS: return "CADENCE_ERRORS";
      PAGES_DONE:     return "PAGES_DONE";
      PAGES_DROPPED:  return "PAGES_DROPPED";
      TIME_MS:        return "TIME_MS";
      ENGINE_CYCLES:  return "ENGINE_CYCLES";
      default: ;
    endcase
    if (address >= CH_BASE && address < PROMPT_BASE) begin
      string names [4] = '{"CH_CTRL", "CH_CARR", "CH_CODE", "CH_PHASE"};
      return $sformatf("%s%0d", names[address[1:0]], (address - CH_BASE) / 4);
    end
    if (address >= PROMPT_BASE && address < REP_BASE)
      return $sformatf("CH_PROMPT_%s%0d", address[0] ? "Q" : "I", (address - PROMPT_BASE) / 2);
    if (address >= REP_BASE && address < REP_BASE + 16) begin
      string names [4] = '{"REP_SEL", "REP_DELAY", "REP_DOPPLER", "unused"};
      return $sformatf("%s%0d", names[address[1:0]], (address - REP_BASE) / 4);
    end
    return "unused";
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(8'(a));
  endfunction

  // The value that a read returns after this write
  function automatic logic [31:0] after_write(input logic [7:0] address, input logic [31:0] data);
    if (!is_rw(address))
      return shadow[address];
    if (address == CONTROL)
      return shadow[address] | (data & 32'h1);
    if (address == LOOKS)
      return (data >= 1 && data <= 1000) ? data : shadow[address];
    return data & field_mask(address);
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    u_ring.write(address, data);
    shadow[address] = after_write(address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;

    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: %s (0x%02h) reads 0x%08h, expected 0x%08h", where, reg_name(address), address, data, value));
  endtask

  // Every written register against the value last written
  task automatic check_written(input string where);
    for (int a = 1; a < 256; a++)
      if (is_rw(8'(a)) && shadow[a] != reset_value(8'(a)))
        expect_reg(8'(a), shadow[a], where);
  endtask

  // Every defined register and a spread of unused addresses against reset values
  task automatic check_reset_values(input string where);
    for (int a = 0; a < 8'h50; a++)
      expect_reg(8'(a), reset_value(8'(a)), where);
    expect_reg(8'h50, 32'h0, where);
    expect_reg(8'h7f, 32'h0, where);
    expect_reg(8'h80, 32'h0, where);
    expect_reg(8'hc3, 32'h0, where);
    expect_reg(8'hff, 32'h0, where);
  endtask

  task automatic check_id();
    logic [31:0] data;

    ring_read(ID, data);
    if (data[31:8] != 24'hdd30_01 || data[7:0] < 16 || data[7:0] > 28) begin
      fail($sformatf("ID reads 0x%08h, expected 0xdd3001 and NUM_TAPS 16 to 28", data));
      num_taps = 24;
    end else begin
      num_taps = data[7:0];
    end
    ddm_words  = num_taps * 8;
    page_words = ddm_words * 4;
    u_stream.ddm_words  = ddm_words;
    u_stream.page_words = page_words;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All three together from power-up, then the monitors start
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_pl_n   = 1'b0;
    rst_ring_n = 1'b0;
    #1000.0;
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    #37.0;
    rst_pl_n = 1'b1;
    #113.0;
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_ring);
    shadow_reset();
    u_ring.enabled   = 1;
    u_stream.enabled = 1;
    outputs_checked  = 1;
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  localparam int MOST_SETUP  = 1024;
  localparam int MOST_EVENTS = 4096;
  localparam int MOST_REGS   = 1024;

  logic [31:0] meta   [0:4];
  logic [39:0] setup  [0:MOST_SETUP-1];
  logic [71:0] events [0:MOST_EVENTS-1];
  logic [39:0] regs   [0:MOST_REGS-1];
  int          n_samples;
  int          n_words;
  int          n_setup;
  int          n_events;
  int          n_regs;
  int          events_done = 0;
  bit          events_busy = 0;

  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    if (!readable({folder, "meta.hex"}) || !readable({folder, "setup.hex"}) || !readable({folder, "samples.hex"}) ||
        !readable({folder, "events.hex"}) || !readable({folder, "expected.hex"}) || !readable({folder, "regs.hex"})) begin
      fail($sformatf("case %s is incomplete in %s", name, folder));
      finish_bench();
    end

    $readmemh({folder, "meta.hex"}, meta);
    n_samples = meta[0];
    n_words   = meta[1];
    n_setup   = meta[2];
    n_events  = meta[3];
    n_regs    = meta[4];
    if (n_samples > (1 << 18) || n_words > 65536 || n_setup > MOST_SETUP ||
        n_events > MOST_EVENTS || n_regs > MOST_REGS || n_setup < 1) begin
      fail($sformatf("case %s is larger than the bench holds: meta %0d %0d %0d %0d %0d",
                     name, n_samples, n_words, n_setup, n_events, n_regs));
      finish_bench();
    end

    $readmemh({folder, "setup.hex"}, setup);
    $readmemh({folder, "samples.hex"}, u_fe.samples);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "expected.hex"}, u_stream.expected);
    $readmemh({folder, "regs.hex"}, regs);
    u_stream.expect_count = n_words;

    if (setup[n_setup - 1] != {CONTROL, 32'h1})
      fail($sformatf("case %s: the last setup write is %010h, not RUN", name, setup[n_setup - 1]));
    note($sformatf("case %s: %0d samples, %0d stream words, %0d setup writes, %0d events, %0d registers",
                   name, n_samples, n_words, n_setup, n_events, n_regs));
  endtask

  task automatic check_case_size();
    if (n_words % page_words != 0)
      fail($sformatf("case %s holds %0d words, not whole pages of %0d", case_name, n_words, page_words));
  endtask

  // Junk samples, where they run, stop before the RUN write.
  task automatic apply_setup();
    for (int i = 0; i < n_setup - 1; i++)
      ring_write(setup[i][39:32], setup[i][31:0]);
    stop_junk();
    ring_write(setup[n_setup - 1][39:32], setup[n_setup - 1][31:0]);
  endtask

  // Registers that a core reset clears: the counters and whatever the setup wrote
  task automatic check_cleared(input string where);
    bit seen [256];

    for (int a = 0; a < 256; a++)
      seen[a] = 0;
    for (int a = STATUS; a <= ENGINE_CYCLES; a++)
      seen[a] = 1;
    seen[CONTROL] = 1;
    for (int i = 0; i < n_setup; i++)
      seen[setup[i][39:32]] = 1;
    for (int c = 0; c < 8; c++)
      if (seen[CH_BASE + 4 * c]) begin
        seen[PROMPT_BASE + 2 * c]     = 1;
        seen[PROMPT_BASE + 2 * c + 1] = 1;
      end
    for (int a = 0; a < 256; a++)
      if (seen[a])
        expect_reg(8'(a), shadow[a], where);
  endtask

  // Each event's frame starts when its sample has been sent.
  task automatic play_events();
    events_busy = 1;
    for (int i = 0; i < n_events; i++) begin
      while (u_fe.sent <= int'(events[i][71:40]) && !u_fe.abort)
        @(negedge clk_core);
      if (u_fe.abort)
        break;
      ring_write(events[i][39:32], events[i][31:0]);
      events_done = i + 1;
    end
    events_busy = 0;
  endtask

  // Samples and events from sample 0, in the background
  task automatic start_traffic();
    while (u_fe.busy || events_busy)
      @(negedge clk_core);
    u_fe.abort  = 0;
    u_fe.sent   = 0;
    events_done = 0;
    events_busy = 1;
    u_fe.busy   = 1;
    fork
      u_fe.play(0, n_samples, 5);
      play_events();
    join_none
  endtask

  task automatic stop_traffic();
    u_fe.abort = 1;
    while (u_fe.busy || events_busy)
      @(negedge clk_core);
  endtask

  task automatic wait_traffic();
    while (u_fe.busy || events_busy)
      @(negedge clk_core);
  endtask

  // Random samples with no RUN behind them, until junk_on falls
  bit junk_on   = 0;
  bit junk_busy = 0;

  task automatic junk_samples();
    junk_busy = 1;
    while (junk_on)
      u_fe.send(8'($urandom), 5, 4'b0000, 8'h00);
    junk_busy = 0;
  endtask

  task automatic start_junk();
    while (u_fe.busy || junk_busy)
      @(negedge clk_core);
    junk_on   = 1;
    junk_busy = 1;
    fork
      junk_samples();
    join_none
  endtask

  task automatic stop_junk();
    junk_on = 0;
    while (junk_busy)
      @(negedge clk_core);
  endtask

  task automatic wait_words(input int count, input real timeout_ns, input string what);
    real limit;

    limit = $realtime + timeout_ns;
    while ((u_stream.pointer < count || u_stream.after_core_reset) && $realtime < limit)
      @(negedge clk_pl);
    if (u_stream.pointer < count || u_stream.after_core_reset)
      fail($sformatf("%s: %0d of %0d stream words after %0.0f us (samples sent %0d)",
                     what, u_stream.pointer, count, timeout_ns / 1000.0, u_fe.sent));
  endtask

  task automatic check_end_registers();
    for (int i = 0; i < n_regs; i++)
      expect_reg(regs[i][39:32], regs[i][31:0], "end of case");
  endtask

  function automatic void set_end_register(input logic [7:0] address, input logic [31:0] value);
    for (int i = 0; i < n_regs; i++)
      if (regs[i][39:32] == address)
        regs[i][31:0] = value;
  endfunction

  // A write during the run, placed in order among the case's events
  function automatic void add_event(input int sample, input logic [7:0] address, input logic [31:0] data);
    int place;

    place = n_events;
    while (place > 0 && int'(events[place - 1][71:40]) > sample) begin
      events[place] = events[place - 1];
      place--;
    end
    events[place] = {32'(sample), address, data};
    n_events++;
  endfunction

  // Pages of several looks from a case of one look a page. Each look's power
  // depends only on its own millisecond, so a page of n looks is the word sum
  // of n consecutive pages of the case. This holds only while no replica
  // channel changes, since those wait for a page start.
  task automatic group_looks(input int looks);
    int pages;
    int groups;

    for (int i = 0; i < n_events; i++)
      if (events[i][39:32] == LOOKS || (events[i][39:32] >= REP_BASE && events[i][39:32] < REP_BASE + 16 &&
                                        events[i][33:32] == 2'd0))
        fail($sformatf("case %s changes LOOKS or a replica channel while running, so pages cannot be grouped", case_name));
    for (int i = 0; i < n_setup; i++)
      if (setup[i][39:32] == LOOKS)
        setup[i][31:0] = 32'(looks);

    pages  = n_words / page_words;
    groups = pages / looks;
    for (int g = 0; g < groups; g++)
      for (int i = 0; i < page_words; i++) begin
        logic [31:0] sum;
        sum = 32'h0;
        for (int p = 0; p < looks; p++)
          sum += u_stream.expected[(g * looks + p) * page_words + i][31:0];
        u_stream.expected[g * page_words + i] = {u_stream.expected[g * looks * page_words + i][35:32], sum};
      end
    n_words = groups * page_words;
    u_stream.expect_count = n_words;
    set_end_register(LOOKS, 32'(looks));
    set_end_register(PAGES_DONE, 32'(groups));
    note($sformatf("%0d looks a page: %0d pages of the case make %0d", looks, pages, groups));
  endtask

  // Replica r follows channel 4 + r, a copy of the channel it followed. An
  // open-loop channel does not depend on its loop service slot, so the stream
  // stays that of the case. The copies must not take their bit near the
  // service, where the slot decides which bit is newest.
  task automatic follow_copies();
    logic [39:0] kept [$];
    logic [39:0] copies [$];
    logic [2:0]  source [4];
    logic [31:0] data;

    for (int r = 0; r < 4; r++)
      source[r] = 3'(r);
    for (int i = 0; i < n_setup; i++)
      if (setup[i][39:32] >= REP_BASE && setup[i][39:32] < REP_BASE + 16 && setup[i][33:32] == 2'd0)
        source[setup[i][35:34]] = setup[i][2:0];

    for (int r = 0; r < 4; r++) begin
      if (source[r] >= 4)
        fail($sformatf("replica %0d already follows channel %0d", r, source[r]));
      data = shadow_of_setup(8'(CH_BASE + 4 * source[r]));
      if (data[1])
        fail($sformatf("channel %0d runs a closed loop, so its copy would differ", source[r]));
      data = shadow_of_setup(8'(REP_BASE + 4 * r + 1));
      if ((data[25:16] == 0 && data[15:0] >= 16'h8000) || (data[25:16] == 1 && data[15:0] < 16'h8000))
        fail($sformatf("replica %0d offset 0x%08h is too close to the loop service", r, data));
    end
    for (int i = 0; i < n_events; i++)
      if (events[i][39:32] >= CH_BASE && events[i][39:32] < PROMPT_BASE || events[i][39:32] >= REP_BASE)
        fail($sformatf("case %s changes a channel or replica while running", case_name));

    for (int i = 0; i < n_setup - 1; i++) begin
      logic [7:0] address;
      address = setup[i][39:32];
      if (address >= CH_BASE + 16 && address < PROMPT_BASE)
        continue;
      if (address >= REP_BASE && address < REP_BASE + 16 && address[1:0] == 2'd0)
        continue;
      kept.push_back(setup[i]);
      for (int r = 0; r < 4; r++)
        if (address >= CH_BASE + 4 * source[r] && address < CH_BASE + 4 * source[r] + 4)
          copies.push_back({address + 8'(16 + 4 * r - 4 * source[r]), setup[i][31:0]});
    end
    for (int r = 0; r < 4; r++)
      copies.push_back({8'(REP_BASE + 4 * r), 32'(4 + r)});
    copies.push_back(setup[n_setup - 1]);
    n_setup = 0;
    foreach (kept[i]) begin
      setup[n_setup] = kept[i];
      n_setup++;
    end
    foreach (copies[i]) begin
      setup[n_setup] = copies[i];
      n_setup++;
    end

    for (int r = 0; r < 4; r++)
      for (int i = 0; i < n_regs; i++) begin
        logic [7:0] address;
        address = regs[i][39:32];
        if (address >= CH_BASE + 4 * source[r] && address < CH_BASE + 4 * source[r] + 4)
          set_end_register(address + 8'(16 + 4 * r - 4 * source[r]), regs[i][31:0]);
        if (address >= PROMPT_BASE + 2 * source[r] && address < PROMPT_BASE + 2 * source[r] + 2)
          set_end_register(address + 8'(8 + 2 * r - 2 * source[r]), regs[i][31:0]);
        if (address == REP_BASE + 4 * r)
          set_end_register(address, 32'(4 + r));
      end
    note($sformatf("replicas follow channels 4 to 7, copies of channels %0d %0d %0d %0d",
                   source[0], source[1], source[2], source[3]));
  endtask

  // The last value that the setup writes to a register
  function automatic logic [31:0] shadow_of_setup(input logic [7:0] address);
    logic [31:0] value;

    value = reset_value(address);
    for (int i = 0; i < n_setup; i++)
      if (setup[i][39:32] == address)
        value = setup[i][31:0];
    return value;
  endfunction

  // An offset or Doppler word written after a channel change in the same
  // millisecond is also written 500 samples before the change. Both writes
  // wait with the change for the page start, so the stream stays that of the
  // case.
  task automatic early_writes();
    logic [71:0] added [$];

    for (int i = 0; i < n_events; i++) begin
      logic [7:0] address;
      int         sample;
      address = events[i][39:32];
      sample  = int'(events[i][71:40]);
      if (address >= REP_BASE && address < REP_BASE + 16 && address[1:0] == 2'd0 &&
          (sample - 500) % MS_SAMPLES >= 1000 && (sample - 500) / MS_SAMPLES == sample / MS_SAMPLES)
        for (int j = i + 1; j < n_events; j++)
          if (events[j][39:34] == address[7:2] && events[j][33:32] != 2'd0 &&
              int'(events[j][71:40]) / MS_SAMPLES == sample / MS_SAMPLES)
            added.push_back({32'(sample - 500), events[j][39:0]});
    end
    foreach (added[k])
      add_event(int'(added[k][71:40]), added[k][39:32], added[k][31:0]);
    if (added.size() == 0)
      fail($sformatf("case %s has no offset written after a channel change", case_name));
    note($sformatf("%0d offset or Doppler writes repeated before their channel change", added.size()));
  endtask

  // ==========================================================================
  // Ring accesses across a reset
  // ==========================================================================

  // Ring edge for a frame that starts after a lead of at least lead cycles
  function automatic longint frame_edge(input real offset_ns);
    longint lead;
    longint first_edge;

    lead = (offset_ns < 0.0) ? longint'(-offset_ns / 100.0) + 3 : 3;
    first_edge = u_ring.cycle + lead;
    if (first_edge < u_ring.last_start + 16)
      first_edge = u_ring.last_start + 16;
    return first_edge;
  endfunction

  int applied_count = 0;
  int refused_count = 0;

  // One write with a core reset asserted offset_ns after the edge that takes
  // its first byte. The write must be applied with acknowledge, or refused
  // with nothing applied.
  task automatic write_across_core_reset(input real offset_ns, input real length_ns,
                                         input logic [7:0] address, input logic [31:0] value, input string label);
    logic [55:0] back;
    logic [31:0] now;
    bit          complete;
    longint      first_edge;
    longint      start;
    bit          acknowledged;
    bit          refused;
    real         assert_ns;
    real         data_in_ns;

    first_edge = frame_edge(offset_ns);
    assert_ns  = u_ring.edge_ns(first_edge) + offset_ns;
    u_ring.start_at = first_edge;
    fork
      u_ring.send_frame({2'd1, 6'd0, address, value, 8'h00}, start);
      begin
        #(assert_ns - $realtime);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
      end
    join
    u_ring.get_frame(start, back, complete);
    repeat (6) @(negedge clk_ring);
    shadow_reset();
    ring_read(address, now);

    acknowledged = back[0];
    refused      = back[1];
    data_in_ns   = u_ring.edge_ns(start + 5);
    applied_count += acknowledged;
    refused_count += refused;
    if (start != first_edge)
      fail($sformatf("%s: frame started in ring cycle %0d, not %0d", label, start, first_edge));
    else if (!complete || back[55:8] != {2'd1, 6'h3f, address, value} || back[7:2] != 6'd0)
      fail($sformatf("%s: write came back as %014h (complete %0d)", label, back, complete));
    else if (acknowledged && refused)
      fail($sformatf("%s: status 0x%02h is both acknowledged and refused", label, back[7:0]));
    else if (!acknowledged && !refused)
      fail($sformatf("%s: write to %s neither acknowledged nor refused, so it was lost", label, reg_name(address)));
    else if (refused && now == after_write(address, value))
      fail($sformatf("%s: write to %s was refused but applied", label, reg_name(address)));
    else if (refused && now != reset_value(address))
      fail($sformatf("%s: refused write left %s at 0x%08h", label, reg_name(address), now));
    else if (acknowledged && now != after_write(address, value) &&
             !(now == reset_value(address) && data_in_ns < assert_ns))
      fail($sformatf("%s: write to %s acknowledged but %s reads 0x%08h", label, reg_name(address), reg_name(address), now));
  endtask

  // A write in the first ring cycle after a reset released just before the
  // call (10 ns after a ring edge). Applied with acknowledge, or refused.
  // A frame that meets the ring node's own reset synchronizer may come back
  // incomplete; it must then have changed nothing. Outside a ring reset the
  // byte monitor flags any frame that is not forwarded whole.
  task automatic write_first_cycle(input logic [7:0] address, input logic [31:0] value, input string label);
    logic [55:0] back;
    logic [31:0] now;
    bit          complete;
    longint      start;

    u_ring.start_at = u_ring.cycle;
    u_ring.send_frame({2'd1, 6'd0, address, value, 8'h00}, start);
    u_ring.get_frame(start, back, complete);
    ring_read(address, now);
    if (!complete) begin
      if (now != shadow[address])
        fail($sformatf("%s: first-cycle write to %s did not come back whole but was applied", label, reg_name(address)));
    end else if (back[55:8] != {2'd1, 6'h3f, address, value})
      fail($sformatf("%s: first-cycle write came back as %014h", label, back));
    else if (back[1:0] == 2'b01 && now != after_write(address, value))
      fail($sformatf("%s: first-cycle write to %s acknowledged but reads 0x%08h", label, reg_name(address), now));
    else if (back[1:0] == 2'b10 && now != shadow[address])
      fail($sformatf("%s: first-cycle write to %s refused but reads 0x%08h", label, reg_name(address), now));
    else if (back[1:0] != 2'b01 && back[1:0] != 2'b10)
      fail($sformatf("%s: first-cycle write to %s has status 0x%02h, so it was lost", label, reg_name(address), back[7:0]));
    if (complete && back[1:0] == 2'b01)
      shadow[address] = after_write(address, value);
    if (!complete)
      note($sformatf("%s: first-cycle write not forwarded whole, not applied", label));
    else if (back[0])
      note($sformatf("%s: first-cycle write applied", label));
    else
      note($sformatf("%s: first-cycle write refused", label));
  endtask

  // The core reset alone: assert 1 ns after a core edge, release 10 ns after a
  // ring edge, then a write in the first ring cycle
  task automatic core_reset_then_write(input real length_ns, input string label);
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    note($sformatf("%s: core reset asserted", label));
    #(length_ns);
    @(posedge clk_ring);
    #10.0;
    rst_core_n = 1'b1;
    shadow_reset();
    write_first_cycle(DOPPLER_STEP, 32'h0000_0015, label);
  endtask

  // ==========================================================================
  // Case and workload runs
  // ==========================================================================

  task automatic test_case(input bit workload);
    logic [31:0] cycles;
    logic [31:0] status;

    load_case(case_name);
    watchdog_ns = n_samples * 5.5 * core_period_ns + 3.0e6;
    reset_all();
    check_id();
    check_case_size();
    if (early)
      early_writes();
    apply_setup();
    start_traffic();
    wait_traffic();
    note($sformatf("all %0d samples and %0d events sent", n_samples, n_events));

    wait_words(n_words, 400.0e3, "stream after the last sample");
    #20000.0;
    if (u_stream.pointer != n_words)
      fail($sformatf("%0d stream words, expected %0d", u_stream.pointer, n_words));

    check_end_registers();
    ring_read(STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS reads 0x%08h at the end, expected RUN and no page waiting", status));
    if (workload) begin
      ring_read(ENGINE_CYCLES, cycles);
      $display("FIGURE segment_cycles %0d", cycles[15:0]);
      if (cycles[15:0] == 0 || cycles[15:0] > 5115)
        fail($sformatf("ENGINE_CYCLES reads %0d, outside 1 to 5,115 core cycles", cycles[15:0]));
    end
    note($sformatf("%0d stream words compared", u_stream.pointer));
  endtask

  // ==========================================================================
  // Core reset alone, in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    longint cuts_before;

    load_case(case_name);
    reset_all();
    check_id();
    check_case_size();
    if (n_words < page_words) begin
      fail($sformatf("case %s has no whole page", case_name));
      finish_bench();
    end
    watchdog_ns = 3.0 * n_samples * 5.5 * core_period_ns + 2.0e6;

    // ready held low through the reset, in DDM 1 of page 0
    apply_setup();
    start_traffic();
    wait_words(ddm_words + 57, n_samples * 5.5 * core_period_ns, "page 0 before the first core reset");
    ready_mode = READY_LOW;
    repeat (4) @(negedge clk_pl);
    stop_traffic();
    start_junk();
    core_reset_then_write(700.0, "core reset with ready low");
    check_cleared("after a core reset");
    ready_mode = READY_HIGH;
    while (u_stream.after_core_reset)
      @(negedge clk_pl);
    if (u_stream.cut_words == 0)
      fail("no cut words after a core reset with a DDM open and ready low");
    note($sformatf("%0d cut words closed DDM 1", u_stream.cut_words));

    // the first page after the reset equals the case; ready high, in DDM 2
    ready_mode = READY_RANDOM;
    apply_setup();
    start_traffic();
    wait_words(2 * ddm_words + 100, n_samples * 5.5 * core_period_ns, "page 0 after the first core reset");
    ready_mode = READY_HIGH;
    stop_traffic();
    start_junk();
    cuts_before = u_stream.cut_words;
    core_reset_then_write(500.0, "core reset with ready high");
    while (u_stream.after_core_reset)
      @(negedge clk_pl);
    if (u_stream.cut_words == cuts_before)
      fail("no cut words after a core reset with a DDM open and ready high");
    check_cleared("after the second core reset");

    // the next DDM is transmitter 0 of a new page
    ready_mode = READY_RANDOM;
    apply_setup();
    start_traffic();
    wait_words(page_words, n_samples * 5.5 * core_period_ns, "page 0 after the second core reset");
    stop_traffic();
    note($sformatf("%0d cut words in all, page 0 delivered after each core reset", u_stream.cut_words));
  endtask

  // ==========================================================================
  // Stream reset alone
  // ==========================================================================

  task automatic stream_reset(input real length_ns);
    rst_pl_n = 1'b0;
    #(length_ns);
    rst_pl_n = 1'b1;
  endtask

  task automatic test_stream_reset();
    int          place [8];
    bit          low   [8];
    logic [31:0] data;

    load_case(case_name);
    reset_all();
    check_id();
    check_case_size();
    if (n_words < 3 * page_words) begin
      fail($sformatf("case %s has fewer than three pages, so no page can be dropped", case_name));
      finish_bench();
    end
    watchdog_ns = 1.5e6 + n_samples * 5.5 * core_period_ns;
    if (follow)
      follow_copies();
    apply_setup();
    start_traffic();

    // before the first swap nothing may come out
    while (u_fe.sent < 2000)
      @(negedge clk_core);
    @(negedge clk_pl);
    #3.0;
    stream_reset(210.0);
    while (u_fe.sent < 4000)
      @(negedge clk_core);
    if (u_stream.accepted != 0 || m_axis_tvalid)
      fail("the stream sent words before the first page was finished");

    // resets at several words of page 0, ready high and held low
    place = '{0, 1, 100, ddm_words - 1, ddm_words, 2 * ddm_words - 1, 2 * ddm_words + 109, page_words - 1};
    low   = '{1, 0, 0, 1, 0, 1, 0, 1};
    for (int i = 0; i < 8; i++) begin
      wait_words(place[i], n_samples * 5.5 * core_period_ns, $sformatf("page 0 before stream reset %0d", i));
      if (low[i]) begin
        ready_mode = READY_LOW;
        @(negedge clk_pl);
        while (!m_axis_tvalid)
          @(negedge clk_pl);
        repeat (3 + i) @(negedge clk_pl);
        ring_read(STATUS, data);
        if (data[1] != 1'b1)
          fail($sformatf("STATUS reads 0x%08h while page 0 is on the stream, expected a page waiting", data));
      end else begin
        ready_mode = READY_HIGH;
        repeat (i % 3) @(posedge clk_pl);
      end
      #(1.0 + i);
      stream_reset(200.0 + 10.0 * i);
      note($sformatf("stream reset at word %0d of page 0, ready %0s", place[i], low[i] ? "low" : "high"));
      if (u_stream.pointer != 0)
        fail($sformatf("stream reset left the stream at word %0d, not at the page start", u_stream.pointer));
      ready_mode = READY_RANDOM;
    end

    // page 0 held while page 1 finishes: page 1 is dropped, and the next page
    // holds millisecond 2 alone
    wait_words(100, 200.0e3, "page 0 after the stream resets");
    ready_mode = READY_LOW;
    while (u_fe.sent < 2 * MS_SAMPLES + 1023 + 700)
      @(negedge clk_core);
    expect_reg(PAGES_DROPPED, 32'd1, "page 1 finished while page 0 waits");
    expect_reg(PAGES_DONE, 32'd1, "page 1 finished while page 0 waits");
    expect_reg(STATUS, 32'd3, "page 1 finished while page 0 waits");
    ready_mode = READY_RANDOM;

    // a reset in the first cycle after the last word of page 0
    wait_words(page_words, 200.0e3, "page 0 after page 1 was dropped");
    u_stream.pointer = 2 * page_words;
    @(negedge clk_pl);
    stream_reset(200.0);
    #40000.0;
    ring_read(STATUS, data);
    if (data[1] != 1'b0)
      fail($sformatf("STATUS reads 0x%08h after page 0 was delivered, expected no page waiting", data));
    if (u_stream.pointer != 2 * page_words)
      fail($sformatf("page 0 was sent again after it was delivered (stream at word %0d)", u_stream.pointer));

    // page 2, then a later reset that must not send it again
    wait_traffic();
    wait_words(n_words, 400.0e3, "page 2 after the last sample");
    #5000.0;
    stream_reset(300.0);
    #30000.0;
    if (u_stream.pointer != n_words)
      fail($sformatf("%0d stream words, expected %0d", u_stream.pointer, n_words));
    set_end_register(PAGES_DONE, 32'(n_words / page_words - 1));
    set_end_register(PAGES_DROPPED, 32'd1);
    check_end_registers();
    note($sformatf("%0d stream restarts, page 0 and page 2 delivered whole", u_stream.stream_restarts));
  endtask

  // ==========================================================================
  // Ring reset alone
  // ==========================================================================

  // A channel that no setup write enables
  function automatic int spare_channel();
    bit used [8];

    for (int c = 0; c < 8; c++)
      used[c] = 0;
    for (int i = 0; i < n_setup; i++)
      if (setup[i][39:32] >= CH_BASE && setup[i][39:32] < PROMPT_BASE && setup[i][33:32] == 2'd0 && setup[i][0])
        used[(setup[i][39:32] - CH_BASE) / 4] = 1;
    for (int c = 7; c >= 0; c--)
      if (!used[c])
        return c;
    return -1;
  endfunction

  // The first sample at which an event touches the registers of channel c
  function automatic int channel_deadline(input int c);
    for (int i = 0; i < n_events; i++)
      if (events[i][39:32] >= CH_BASE + 4 * c && events[i][39:32] < CH_BASE + 4 * c + 4)
        return int'(events[i][71:40]);
    return 1 << 30;
  endfunction

  // Samples left before the next event is due
  function automatic int event_room();
    if (events_done >= n_events)
      return 1 << 30;
    return int'(events[events_done][71:40]) - u_fe.sent;
  endfunction

  // One write with rst_ring_n asserted offset_ns after the edge that takes its
  // first byte, for at least 400 ns and released 10 ns after a ring edge. A
  // second write can follow in the first ring cycle after the release, where
  // the frame spacing allows it. No register may take any value but its old one
  // or the one written.
  task automatic write_across_ring_reset(input real offset_ns, input logic [7:0] address, input logic [31:0] value,
                                         input bit with_second, input logic [7:0] second, input logic [31:0] second_value,
                                         input string label);
    logic [55:0] back;
    logic [31:0] now;
    logic [31:0] old;
    bit          complete;
    longint      first_edge;
    longint      start;
    real         assert_ns;

    old        = shadow[address];
    first_edge = frame_edge(offset_ns);
    assert_ns  = u_ring.edge_ns(first_edge) + offset_ns;
    u_ring.start_at = first_edge;
    fork
      u_ring.send_frame({2'd1, 6'd0, address, value, 8'h00}, start);
      begin
        #(assert_ns - $realtime);
        rst_ring_n = 1'b0;
        #400.0;
        @(posedge clk_ring);
        #10.0;
        rst_ring_n = 1'b1;
      end
    join

    if (with_second && u_ring.cycle >= u_ring.last_start + 16) begin
      logic [55:0] second_back;
      bit          second_complete;
      longint      second_start;
      logic [31:0] second_now;
      logic [31:0] second_old;

      second_old = shadow[second];
      u_ring.start_at = u_ring.cycle;
      u_ring.send_frame({2'd1, 6'd0, second, second_value, 8'h00}, second_start);
      u_ring.get_frame(second_start, second_back, second_complete);
      ring_read(second, second_now);
      if (second_now != second_old && second_now != after_write(second, second_value))
        fail($sformatf("%s: %s reads 0x%08h after a write of 0x%08h in the first cycle after the ring reset",
                       label, reg_name(second), second_now, second_value));
      else if (second_complete && second_back[0] && second_now != after_write(second, second_value))
        fail($sformatf("%s: first-cycle write to %s acknowledged but not applied", label, reg_name(second)));
      else if (second_complete && !second_back[0] && !second_back[1])
        fail($sformatf("%s: first-cycle write to %s came back whole with status 0x%02h, so it was lost",
                       label, reg_name(second), second_back[7:0]));
      else if (!(second_complete && second_back[0]) && second_now != second_old)
        fail($sformatf("%s: first-cycle write to %s applied without acknowledge", label, reg_name(second)));
      shadow[second] = second_now;
    end

    u_ring.get_frame(start, back, complete);
    repeat (4) @(negedge clk_ring);
    ring_read(address, now);
    if (start != first_edge)
      fail($sformatf("%s: frame started in ring cycle %0d, not %0d", label, start, first_edge));
    else if (now != old && now != after_write(address, value))
      fail($sformatf("%s: %s reads 0x%08h, neither the old 0x%08h nor the written 0x%08h",
                     label, reg_name(address), now, old, value));
    else if (complete && back[0] && now != after_write(address, value))
      fail($sformatf("%s: write to %s acknowledged but not applied", label, reg_name(address)));
    shadow[address] = now;
  endtask

  task automatic test_ring_reset();
    int          spare;
    logic [7:0]  spare_base;
    logic [31:0] saved [4];
    int          deadline;
    int          trials;

    load_case(case_name);
    watchdog_ns = n_samples * 5.5 * core_period_ns + 3.0e6;
    reset_all();
    check_id();
    check_case_size();
    spare = spare_channel();
    if (spare < 0) begin
      fail($sformatf("case %s enables every channel in its setup, so no register is free for the sweep", case_name));
      finish_bench();
    end
    spare_base = 8'(CH_BASE + 4 * spare);
    deadline   = channel_deadline(spare);

    // LOOKS written in mid-page is taken at the next page start
    if (looks > 1) begin
      group_looks(looks);
      add_event(MS_SAMPLES + 4000, LOOKS, 32'd1);
      set_end_register(LOOKS, 32'd1);
    end
    apply_setup();
    for (int k = 1; k < 4; k++)
      saved[k] = shadow[spare_base + k];
    start_traffic();

    // rst_ring_n asserted at each core cycle from byte 3 in to the status byte out
    trials = 0;
    for (int k = 0; k * core_period_ns < 1600.0; k++) begin
      logic [7:0] address;
      logic [7:0] second;

      while (event_room() < 200 && events_done < n_events)
        @(negedge clk_ring);
      if (u_fe.sent + 1500 > deadline) begin
        fail($sformatf("the sweep reached sample %0d, too close to the event at %0d that starts channel %0d",
                       u_fe.sent, deadline, spare));
        break;
      end
      address = spare_base + 8'(1 + k % 3);
      second  = spare_base + 8'(1 + (k + 1) % 3);
      write_across_ring_reset(300.0 + k * core_period_ns + 1.0, address, {8'ha5, 8'(k), 16'h3c00 + 16'(k)},
                              k % 4 == 0, second, {8'h5a, 8'(k), 16'hc300 + 16'(k)}, $sformatf("ring reset %0d", k));
      trials++;
      if (k == 64)
        check_written($sformatf("after ring reset %0d", k));
    end
    check_written("after the ring reset sweep");
    note($sformatf("%0d ring resets across a write, at %0d samples", trials, u_fe.sent));

    // the spare channel back to its setup values, then the case to its end
    for (int k = 1; k < 4; k++)
      ring_write(spare_base + 8'(k), saved[k]);
    wait_traffic();
    wait_words(n_words, 400.0e3, "stream after the last sample");
    #20000.0;
    if (u_stream.pointer != n_words)
      fail($sformatf("%0d stream words, expected %0d", u_stream.pointer, n_words));
    check_end_registers();
  endtask

  // ==========================================================================
  // Ring behaviour
  // ==========================================================================

  task automatic test_ring();
    logic [55:0] back;
    bit          complete;
    longint      start;
    logic [7:0]  rw_list [$];
    logic [7:0]  unused [5] = '{8'h05, 8'h0e, 8'h43, 8'h50, 8'hff};

    watchdog_ns = 4.0e6;
    u_ring.idle_junk = 1;
    reset_all();
    check_id();
    check_reset_values("after reset");

    // every writable field, all ones then a pattern, read back masked
    for (int a = 1; a < 256; a++)
      if (is_rw(8'(a)) && a != CONTROL && a != LOOKS)
        rw_list.push_back(8'(a));
    foreach (rw_list[i]) begin
      ring_write(rw_list[i], 32'hffff_ffff);
      expect_reg(rw_list[i], shadow[rw_list[i]], "all ones written");
      ring_write(rw_list[i], 32'h5a3c_c3a5 ^ {24'h0, rw_list[i]});
    end
    check_written("pattern written");

    // looks per page: 1 to 1,000 taken, other values ignored
    ring_write(LOOKS, 32'd500);
    ring_write(LOOKS, 32'd0);
    expect_reg(LOOKS, 32'd500, "LOOKS = 0 written");
    ring_write(LOOKS, 32'd1001);
    expect_reg(LOOKS, 32'd500, "LOOKS = 1001 written");
    ring_write(LOOKS, 32'd1);
    expect_reg(LOOKS, 32'd1, "LOOKS = 1 written");
    ring_write(LOOKS, 32'd1000);
    expect_reg(LOOKS, 32'd1000, "LOOKS = 1000 written");

    // read-only registers keep their values
    for (int a = 0; a < 256; a++)
      if (is_ro(8'(a))) begin
        ring_write(8'(a), 32'hffff_ffff);
        expect_reg(8'(a), reset_value(8'(a)), "read-only register written");
      end

    // unused addresses keep nothing
    foreach (unused[i]) begin
      u_ring.access(2'd1, 6'd0, unused[i], 32'hffff_ffff, 8'h00, back, complete);
      expect_reg(unused[i], 32'h0, "unused address written");
    end

    // RUN is set only
    ring_write(CONTROL, 32'h1);
    expect_reg(STATUS, 32'h1, "RUN set");
    ring_write(CONTROL, 32'h0);
    expect_reg(CONTROL, 32'h1, "CONTROL = 0 written after RUN");

    // frames for other nodes pass with the hop count less one, nothing applied
    for (int i = 0; i < 6; i++) begin
      logic [5:0]  hop;
      logic [1:0]  operation;
      logic [7:0]  status;
      hop       = (i < 4) ? 6'(1 + 16 * i) : 6'd63;
      operation = (i % 2 == 0) ? 2'd1 : 2'd2;
      status    = 8'(4 * (7 + 9 * i));
      u_ring.access(operation, hop, DOPPLER_STEP, 32'h0000_0011 + i, status, back, complete);
      if (!complete || back != {operation, hop - 6'd1, DOPPLER_STEP, 32'h0000_0011 + i, status})
        fail($sformatf("hop %0d frame came back as %014h", hop, back));
    end
    for (int operation = 0; operation < 4; operation += 3) begin
      u_ring.access(2'(operation), 6'd0, DOPPLER_STEP, 32'h0000_0021, 8'hfc, back, complete);
      if (!complete || back != {2'(operation), 6'h3f, DOPPLER_STEP, 32'h0000_0021, 8'hfc})
        fail($sformatf("operation %0d frame came back as %014h", operation, back));
    end
    check_written("after frames for other nodes");

    // passed-on status bits with an acted frame
    u_ring.access(2'd1, 6'd0, DOPPLER_STEP, 32'h0000_0009, 8'ha8, back, complete);
    if (!complete || back != {2'd1, 6'h3f, DOPPLER_STEP, 32'h0000_0009, 8'ha9})
      fail($sformatf("write with status bits 0xa8 came back as %014h", back));
    shadow[DOPPLER_STEP] = after_write(DOPPLER_STEP, 32'h9);
    u_ring.access(2'd2, 6'd0, DOPPLER_STEP, 32'h0, 8'h54, back, complete);
    if (!complete || back != {2'd2, 6'h3f, DOPPLER_STEP, 32'h0000_0009, 8'h55})
      fail($sformatf("read with status bits 0x54 came back as %014h", back));

    // frames that are not seven consecutive bytes are forwarded and not acted on
    u_ring.send_broken({2'd1, 6'd0, DOPPLER_STEP, 32'h0000_0031, 8'h00}, 7, 2, 1, start);
    u_ring.send_broken({2'd1, 6'd0, DOPPLER_STEP, 32'h0000_0032, 8'h00}, 6, 9, 1, start);
    u_ring.send_broken({2'd1, 6'd0, DOPPLER_STEP, 32'h0000_0033, 8'h00}, 7, 9, 0, start);
    u_ring.get_frame(start, back, complete);
    if (complete)
      fail("a frame without its start flag came back complete");
    repeat (4) @(negedge clk_ring);
    check_written("after broken frames");

    // frames at the closest spacing
    begin
      longint starts [4];
      for (int i = 0; i < 4; i++)
        u_ring.send_frame({2'd1, 6'd0, 8'(CH_BASE + 4 * i + 1), 32'h1357_9bd0 + i, 8'h00}, starts[i]);
      for (int i = 0; i < 4; i++) begin
        u_ring.get_frame(starts[i], back, complete);
        if (i > 0 && starts[i] - starts[i - 1] != 16)
          fail($sformatf("bench frames %0d cycles apart, not 16", starts[i] - starts[i - 1]));
        if (!complete || back != {2'd1, 6'h3f, 8'(CH_BASE + 4 * i + 1), 32'h1357_9bd0 + i, 8'h01})
          fail($sformatf("close frame %0d came back as %014h", i, back));
        shadow[CH_BASE + 4 * i + 1] = 32'h1357_9bd0 + i;
      end
    end
    check_written("after close frames");

    // a read and a write during a core reset are refused, data unchanged
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    u_ring.access(2'd2, 6'd0, LOOKS, 32'h1234_5678, 8'h00, back, complete);
    if (!complete || back != {2'd2, 6'h3f, LOOKS, 32'h1234_5678, 8'h02})
      fail($sformatf("read in core reset came back as %014h, expected refused with data unchanged", back));
    u_ring.access(2'd1, 6'd0, LOOKS, 32'h0000_0007, 8'h00, back, complete);
    if (!complete || back != {2'd1, 6'h3f, LOOKS, 32'h0000_0007, 8'h02})
      fail($sformatf("write in core reset came back as %014h, expected refused", back));
    @(posedge clk_ring);
    #10.0;
    rst_core_n = 1'b1;
    shadow_reset();
    repeat (4) @(negedge clk_ring);
    check_reset_values("after a core reset");

    // a write in every ring cycle from core reset assertion to 300 ns after release
    for (int offset = -8; offset <= 9; offset++)
      write_across_core_reset(-100.0 * offset - 70.0, 600.0, CH_BASE + 8'd29, 32'h7000_0000 + 32'(offset + 8),
                              $sformatf("frame %0d ring cycles after the core reset", offset));
    note($sformatf("writes across a core reset: %0d applied, %0d refused", applied_count, refused_count));
    check_id();

    ring_reset_in_test_mode();
  endtask

  // ==========================================================================
  // Reset pass-through in test mode
  // ==========================================================================

  // With test_mode high the ring node leaves reset with the pin, so a write
  // whose first byte comes in the first ring cycle after the release is taken
  // whole and applied.
  task automatic ring_reset_in_test_mode();
    logic [55:0] back;
    logic [31:0] now;
    logic [31:0] value;
    bit          complete;
    longint      release_cycle;
    longint      start;

    value = 32'h0000_0025;
    repeat (20) @(negedge clk_ring);
    test_mode = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #400.0;
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;

    release_cycle   = u_ring.cycle;
    u_ring.start_at = release_cycle;
    u_ring.send_frame({2'd1, 6'd0, DOPPLER_STEP, value, 8'h00}, start);
    u_ring.get_frame(start, back, complete);
    repeat (4) @(negedge clk_ring);
    test_mode = 1'b0;
    ring_read(DOPPLER_STEP, now);

    if (start != release_cycle)
      fail($sformatf("test mode: frame started in ring cycle %0d, not %0d", start, release_cycle));
    else if (!complete || back != {2'd1, 6'h3f, DOPPLER_STEP, value, 8'h01})
      fail($sformatf("test mode: write in the first cycle after a ring reset came back as %014h (complete %0d)",
                     back, complete));
    else if (now != after_write(DOPPLER_STEP, value))
      fail($sformatf("test mode: first-cycle write acknowledged but DOPPLER_STEP reads 0x%08h", now));
    shadow[DOPPLER_STEP] = after_write(DOPPLER_STEP, value);
    note("test mode: write in the first ring cycle after a ring reset applied");
  endtask

  // ==========================================================================
  // Resets at minimum length
  // ==========================================================================

  localparam real PL_RESET_NS   = 200.0;
  localparam real RING_RESET_NS = 400.0;

  // All three asserted together, each released after its own minimum
  task automatic all_resets(input string label);
    fork
      begin
        rst_core_n = 1'b0;
        #(41 * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        rst_pl_n = 1'b0;
        #(PL_RESET_NS);
        rst_pl_n = 1'b1;
      end
      begin
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
      end
    join
    shadow_reset();
    note($sformatf("%s: all resets at minimum length", label));
  endtask

  task automatic test_min_resets();
    int word;

    load_case(case_name);
    watchdog_ns = 3.0 * n_samples * 5.5 * core_period_ns + 4.0e6;
    rng_state   = 32'h9e37_79b9 ^ seed;
    if (follow)
      follow_copies();

    // from a random start: clocks run with no reset, then all three at their minimum
    rst_core_n = 1'b1;
    rst_pl_n   = 1'b1;
    rst_ring_n = 1'b1;
    #(300.0 + pick(200));
    @(posedge clk_core);
    #1.0;
    u_stream.enabled = 1;
    all_resets("from a random state");
    u_ring.enabled  = 1;
    outputs_checked = 1;
    write_first_cycle(DOPPLER_STEP, 32'h0000_0017, "after all resets");
    check_id();
    check_case_size();
    check_reset_values("after all resets from a random state");

    // the core reset at each core cycle of a write handshake
    for (int k = 0; k * core_period_ns < 900.0; k++)
      write_across_core_reset(400.0 + k * core_period_ns, 41 * core_period_ns, CH_BASE + 8'd29,
                              32'h6100_0000 + 32'(k), $sformatf("core reset %0d core cycles after byte 4", k));
    note($sformatf("writes across a minimum core reset: %0d applied, %0d refused", applied_count, refused_count));

    // the ring reset at a few seeded core cycles of a write handshake
    for (int k = 0; k < 6; k++)
      write_across_ring_reset(400.0 + pick(80) * core_period_ns + 1.0, CH_BASE + 8'd29, 32'h6200_0000 + 32'(k),
                              1, CH_BASE + 8'd30, 32'h6300_0000 + 32'(k), $sformatf("minimum ring reset %0d", k));
    check_id();

    // stream resets at each core cycle around a FIFO word of page 0
    apply_setup();
    start_traffic();
    for (int k = 0; k < 12; k++) begin
      word = 8 + pick(4);
      wait_words(word, n_samples * 5.5 * core_period_ns, "page 0 before a minimum stream reset");
      ready_mode = (k >= 9) ? READY_LOW : READY_HIGH;
      repeat (k) @(posedge clk_core);
      #1.0;
      stream_reset(PL_RESET_NS);
      ready_mode = READY_RANDOM;
      if (u_stream.pointer != 0)
        fail($sformatf("minimum stream reset %0d left the stream at word %0d", k, u_stream.pointer));
    end

    // the core reset alone at a seeded core cycle of a FIFO word
    word = ddm_words + 20 + pick(100);
    wait_words(word, 200.0e3, "page 0 before a minimum core reset");
    ready_mode = pick(2) ? READY_LOW : READY_HIGH;
    repeat (pick(6)) @(posedge clk_core);
    #1.0;
    u_fe.abort = 1;
    rst_core_n = 1'b0;
    #(41 * core_period_ns);
    rst_core_n = 1'b1;
    shadow_reset();
    stop_traffic();
    write_first_cycle(DOPPLER_STEP, 32'h0000_0019, "minimum core reset in page 0");
    #2000.0;
    ready_mode = READY_RANDOM;
    while (u_stream.after_core_reset)
      @(negedge clk_pl);

    // the page again, then all three in its last DDM
    apply_setup();
    start_traffic();
    word = page_words - 1 - pick(ddm_words - 1);
    wait_words(word, n_samples * 5.5 * core_period_ns, "page 0 after the minimum core reset");
    stop_traffic();
    repeat (pick(8)) @(posedge clk_core);
    #1.0;
    all_resets("in DDM 3 of page 0");
    write_first_cycle(DOPPLER_STEP, 32'h0000_001b, "after all resets in page 0");
    check_id();
    #20000.0;
    if (u_stream.pointer != 0 || u_stream.after_core_reset)
      fail($sformatf("the stream sent %0d words after all resets", u_stream.pointer));
  endtask

  // ==========================================================================
  // Stream reset at a page end
  // ==========================================================================

  // A three-page case (four_epochs) gives six page ends in two passes,
  // each pass started from a core reset.
  localparam int  PAGE_END_PASSES  = 2;
  localparam real PAGE_END_STEP_NS = 8.0;

  // Returns at the falling clk_pl edge with word index on the stream, so that
  // the next rising edge takes it
  task automatic wait_word_on_bus(input int index, input real timeout_ns, input string what);
    wait_words(index, timeout_ns, what);
    while (u_stream.pointer == index && !m_axis_tvalid)
      @(negedge clk_pl);
    if (u_stream.pointer != index)
      fail($sformatf("%s: stream at word %0d, past word %0d", what, u_stream.pointer, index));
  endtask

  // Nothing may follow a page end until the next page has had its look,
  // which needs the first segment after the next millisecond boundary. The
  // monitor is held off while stray words pass, so that a page sent twice
  // gives one failure here and the sweep goes on.
  task automatic expect_quiet(input int page, input string label);
    int          last_sample;
    real         limit;
    int          words;
    logic [35:0] first;
    real         first_ns;

    last_sample = (page + 2) * MS_SAMPLES;
    limit       = $realtime + 30.0e3;
    words       = 0;
    first       = '0;
    first_ns    = 0.0;
    while ((u_fe.busy && u_fe.sent < last_sample) || $realtime < limit || m_axis_tvalid) begin
      @(negedge clk_pl);
      if (m_axis_tvalid) begin
        u_stream.enabled = 0;
        if (words == 0) begin
          first    = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
          first_ns = $realtime;
        end
        words++;
      end
    end
    u_stream.enabled = 1;
    if (words > 0)
      fail($sformatf("%s: %0d words sent from %0.1f ns, before page %0d was finished, the first %s (word 0 of page %0d is %s)",
                     label, words, first_ns, page + 1, u_stream.describe(first), page,
                     u_stream.describe(u_stream.expected[page * page_words])));
  endtask

  task automatic test_page_end_reset();
    int    pages;
    int    page_end;
    int    count;
    int    restarts;
    real   delay;
    string label;

    load_case(case_name);
    watchdog_ns = PAGE_END_PASSES * (n_samples * 5.5 * core_period_ns + 0.5e6) + 1.0e6;
    reset_all();
    check_id();
    check_case_size();
    pages = n_words / page_words;
    if (pages < 2) begin
      fail($sformatf("case %s has fewer than two pages", case_name));
      finish_bench();
    end
    ready_mode = READY_HIGH;
    count      = 0;

    for (int pass = 0; pass < PAGE_END_PASSES; pass++) begin
      // the case again from a core reset
      if (pass > 0) begin
        @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b0;
        #(41 * core_period_ns);
        rst_core_n = 1'b1;
        shadow_reset();
        repeat (6) @(negedge clk_ring);
        while (u_stream.after_core_reset)
          @(negedge clk_pl);
      end
      apply_setup();
      start_traffic();

      for (int p = 0; p < pages; p++) begin
        page_end = (p + 1) * page_words;

        // early reset, page sent again
        if (pass == 0 && p == 0) begin
          wait_word_on_bus(page_end - 2, n_samples * 5.5 * core_period_ns, "page 0 before the early stream reset");
          @(posedge clk_pl);
          #1.0;
          restarts = u_stream.stream_restarts;
          stream_reset(PL_RESET_NS);
          note("stream reset one clk_pl cycle before the last word of page 0");
          if (u_stream.pointer != 0 || u_stream.stream_restarts != restarts + 1)
            fail($sformatf("early stream reset left the stream at word %0d, not at the page start", u_stream.pointer));
          wait_words(page_end - 1, 100.0e3, "page 0 sent again after the early stream reset");
        end

        // The delays after the edge that takes the last word run from 0.5 to
        // 40.5 ns, clear of the clk_pl edges at 0, 20 and 40 ns, where the
        // simulator may order reset and edge either way.
        delay = 0.5 + PAGE_END_STEP_NS * count;
        label = $sformatf("stream reset %0.1f ns after page %0d, pass %0d", delay, p, pass);
        wait_word_on_bus(page_end - 1, n_samples * 5.5 * core_period_ns, $sformatf("page %0d, pass %0d", p, pass));
        @(posedge clk_pl);
        #(delay);
        stream_reset(PL_RESET_NS);
        note(label);
        expect_quiet(p, label);
        expect_reg(STATUS, 32'h1, label);
        expect_reg(PAGES_DONE, 32'(p + 1), label);
        expect_reg(PAGES_DROPPED, 32'h0, label);
        count++;
      end
      wait_traffic();
    end

    // last pass against the whole case
    if (u_stream.pointer != n_words)
      fail($sformatf("%0d stream words, expected %0d", u_stream.pointer, n_words));
    check_end_registers();
    note($sformatf("%0d stream resets at page ends, %0d stream words compared in the last pass", count, u_stream.pointer));
  endtask

  // ==========================================================================
  // Front end: cadence and AGC
  // ==========================================================================

  int expected_errors = 0;

  // Magnitude bits of sample s: zenith counts from sample 1,000 of each
  // millisecond, nadir counts from sample 3,000, two a sample
  function automatic logic [7:0] agc_sample(input int s, input int zen_count, input int nad_count);
    int         zen;
    int         nad;
    logic [3:0] signs;

    zen   = 2 * (s % MS_SAMPLES - 1000);
    nad   = 2 * (s % MS_SAMPLES - 3000);
    signs = 4'($urandom);
    return {signs[3], zen >= 0 && zen + 1 <= zen_count,
            signs[2], zen >= 0 && zen + 2 <= zen_count,
            signs[1], nad >= 0 && nad + 1 <= nad_count,
            signs[0], nad >= 0 && nad + 2 <= nad_count};
  endfunction

  task automatic check_gains(input int s, input int zen, input int nad);
    if (fe_zen_gain !== 6'(zen) || fe_nad_gain !== 6'(nad))
      fail($sformatf("sample %0d: gains zenith %0d nadir %0d, expected %0d and %0d",
                     s, fe_zen_gain, fe_nad_gain, zen, nad));
  endtask

  task automatic test_front_end();
    int          zen_count [5];
    int          nad_count [5];
    int          zen_gain  [5];
    int          nad_gain  [5];
    int          last;
    logic [31:0] data;

    watchdog_ns = 6.0e6;
    reset_all();
    check_id();
    check_gains(-1, 32, 32);

    // before RUN nothing is counted
    for (int i = 0; i < 60; i++)
      u_fe.send(8'h55, 1 + i % 4, 4'b0000, 8'h00);
    expect_reg(CADENCE_ERRORS, 32'd0, "valids before RUN");
    expect_reg(TIME_MS, 32'd0, "valids before RUN");

    // counts per millisecond: above 12,000 lowers, below 9,000 raises, the limits hold
    zen_count = '{12001, 12000, 8999, 20000, 0};
    nad_count = '{8999, 9000, 12001, 0, 0};
    zen_gain  = '{32, 31, 31, 32, 31};
    nad_gain  = '{32, 33, 33, 32, 33};
    last      = 4 * MS_SAMPLES + 300;

    ring_write(CONTROL, 32'h1);
    u_fe.idle(3);
    expected_errors = 0;
    for (int s = 0; s < last; s++) begin
      int         ms;
      int         gap;
      logic [4:1] drops;
      logic [7:0] value;

      ms    = s / MS_SAMPLES;
      value = agc_sample(s, zen_count[ms], nad_count[ms]);
      gap   = 5;
      drops = 4'b0000;

      // sparse cadence errors, each kind once, and longer gaps
      if (s >= 10 && s < 60) begin
        case (s % 10)
          0: drops = 4'b0001;
          1: drops = 4'b0010;
          2: drops = 4'b0100;
          3: drops = 4'b1000;
          4: begin drops = 4'b0100; gap = 6; end
          5: drops = 4'b1010;
          6: gap = 6;
          7: gap = 7;
          8: gap = 13;
          9: begin drops = 4'b1111; gap = 40; end
        endcase
      end
      // a valid in every cycle until the counter saturates
      if (s >= 200 && s < 16800)
        drops = 4'b1111;

      if (s == 0)
        u_fe.pulse(value);
      else
        u_fe.send(value, gap, drops, 8'hff);
      for (int k = 1; k <= 4; k++)
        if (drops[k] && k < gap)
          expected_errors++;

      if (s == 80)
        fork
          begin
            int count;
            count = expected_errors;
            expect_reg(CADENCE_ERRORS, 32'(count), "sparse cadence errors");
          end
        join_none
      if (s == 8000)
        fork
          expect_reg(TIME_MS, 32'd0, "mid millisecond 0");
        join_none
      if (s == 20000)
        fork
          expect_reg(CADENCE_ERRORS, 32'd65535, "saturated cadence errors");
        join_none
      if (s == 24000)
        fork
          expect_reg(TIME_MS, 32'd1, "mid millisecond 1");
        join_none
      if (s % 50 == 0 && s % MS_SAMPLES > 40 && s % MS_SAMPLES < MS_SAMPLES - 40)
        check_gains(s, zen_gain[ms], nad_gain[ms]);
    end
    u_fe.idle(200);
    check_gains(last, zen_gain[4], nad_gain[4]);
    note($sformatf("%0d dropped valids sent", expected_errors));

    // a core reset clears RUN, the counters and the gains
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    for (int i = 0; i < 100; i++)
      u_fe.send(8'hff, 1 + i % 5, 4'b0000, 8'h00);
    rst_core_n = 1'b1;
    shadow_reset();
    repeat (4) @(negedge clk_core);
    check_gains(-2, 32, 32);
    for (int i = 0; i < 100; i++)
      u_fe.send(8'hff, 2, 4'b0000, 8'h00);
    repeat (6) @(negedge clk_ring);
    expect_reg(CADENCE_ERRORS, 32'd0, "after a core reset");
    expect_reg(TIME_MS, 32'd0, "after a core reset");
    expect_reg(STATUS, 32'd0, "after a core reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("looks=%d", looks));
    follow = $test$plusargs("follow");
    early  = $test$plusargs("early");
    u_fe.late = $test$plusargs("gaps");
    rng_state = rng_state ^ (seed * 32'h0100_0193);

    if (test_name != "resets_min") begin
      rst_core_n = 1'b0;
      rst_pl_n   = 1'b0;
      rst_ring_n = 1'b0;
    end
    note($sformatf("core clock %0.3f ns, case %s, seed %0d", core_period_ns, case_name, seed));

    watchdog_ns = 20.0e6;
    case (test_name)
      "workload":       test_case(1);
      "case":           test_case(0);
      "reset_core":     test_core_reset();
      "reset_pl":       test_stream_reset();
      "reset_ring":     test_ring_reset();
      "ring":           test_ring();
      "resets_min":     test_min_resets();
      "page_end_reset": test_page_end_reset();
      "front_end":      test_front_end();
      default:          fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
