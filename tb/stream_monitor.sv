// ============================================================================
// stream_monitor.sv    DDM stream checker against expected words
// ============================================================================

`timescale 1ns/1ps

module stream_monitor (
  input logic        clk_pl,
  input logic        rst_pl_n,
  input logic        rst_core_n,
  input logic [31:0] m_axis_tdata,
  input logic [2:0]  m_axis_tuser,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic        m_axis_tready
);

  localparam int MOST_WORDS  = 65536;
  localparam int MOST_ERRORS = 5;
  // clk_pl cycles after a core reset in which words already on their way may still come
  localparam int RESET_WINDOW = 8;

  // ------------------------------------------------------------------ expected words
  logic [35:0] expected [0:MOST_WORDS-1];
  int          expect_count = 0;
  int          page_words   = 768;
  int          ddm_words    = 192;

  // ------------------------------------------------------------------ state
  bit          enabled         = 0;
  int          errors          = 0;
  longint      cycle           = 0;
  int          pointer         = 0;
  longint      accepted        = 0;
  longint      cut_words       = 0;
  int          stream_restarts = 0;
  int          since_release   = 0;
  bit          in_reset        = 1;

  bit          ddm_open = 0;
  int          ddm_word = 0;
  logic [1:0]  ddm_tx   = 2'd0;

  bit          held       = 0;
  longint     held_since = 0;
  logic [35:0] held_word  = '0;

  bit          after_core_reset = 0;
  longint      core_reset_cycle = 0;
  bit          cutting          = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.1f ns stream: %s", $realtime, text);
    if (errors >= MOST_ERRORS) begin
      $display("BENCH FAIL stream: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string describe(input logic [35:0] word);
    return $sformatf("tx %0d cut %0d last %0d data 0x%08h", word[35:34], word[33], word[32], word[31:0]);
  endfunction

  function automatic string place(input int index);
    int in_page = index % page_words;
    return $sformatf("word %0d (page %0d, tx %0d, tap %0d, bin %0d)", index, index / page_words,
                     in_page / ddm_words, (in_page % ddm_words) / 8, in_page % 8);
  endfunction

  // ------------------------------------------------------------------ framing
  function automatic void frame(input logic [35:0] word);
    if (!ddm_open) begin
      ddm_open = 1;
      ddm_word = 0;
      ddm_tx   = word[35:34];
    end else if (word[35:34] != ddm_tx) begin
      fail($sformatf("transmitter changed from %0d to %0d at word %0d of a DDM", ddm_tx, word[35:34], ddm_word));
    end
    if (word[32] != (ddm_word == ddm_words - 1))
      fail($sformatf("tlast %0d at word %0d of a DDM of %0d words", word[32], ddm_word, ddm_words));
    ddm_word++;
    if (word[32] || ddm_word >= ddm_words)
      ddm_open = 0;
  endfunction

  // ------------------------------------------------------------------ one accepted word
  function automatic void take(input logic [35:0] word);
    bit late;

    accepted++;
    if (after_core_reset) begin
      late = (cycle - core_reset_cycle > RESET_WINDOW) &&
             !(held_since <= core_reset_cycle + RESET_WINDOW && held);
      if (!cutting && !late && !word[33] && pointer < expect_count && word == expected[pointer]) begin
        pointer++;
        frame(word);
      end else if (word[33]) begin
        cut_words++;
        if (!ddm_open)
          fail($sformatf("cut word with no DDM open: %s", describe(word)));
        else if (word[31:0] != 32'h0 || word[35:34] != ddm_tx)
          fail($sformatf("cut word %0d of a DDM of tx %0d: %s", ddm_word, ddm_tx, describe(word)));
        cutting = 1;
        frame(word);
        if (!ddm_open)
          cutting = 0;
      end else begin
        fail($sformatf("after a core reset, expected the rest of %s or cut words, got %s",
                       place(pointer), describe(word)));
        frame(word);
      end
      return;
    end

    if (word[33])
      fail($sformatf("cut word with no core reset: %s", describe(word)));
    if (pointer >= expect_count)
      fail($sformatf("word %0d beyond the %0d expected: %s", pointer, expect_count, describe(word)));
    else if (word != expected[pointer])
      fail($sformatf("%s: got %s, expected %s", place(pointer), describe(word), describe(expected[pointer])));
    pointer++;
    frame(word);
  endfunction

  // A stream reset drops the open DDM, and the waiting page starts again at word 0.
  function automatic void stream_reset();
    stream_restarts++;
    ddm_open = 0;
    ddm_word = 0;
    cutting  = 0;
    held     = 0;
    if (after_core_reset) begin
      after_core_reset = 0;
      pointer = 0;
    end else begin
      pointer = pointer - pointer % page_words;
    end
  endfunction

  // ------------------------------------------------------------------ core reset
  always @(negedge rst_core_n) begin
    if (enabled) begin
      after_core_reset = 1;
      core_reset_cycle = cycle;
    end
  end

  // The stream reset drops tvalid at once.
  always @(negedge rst_pl_n) begin
    if (enabled) begin
      #0.5;
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low right after rst_pl_n was asserted");
    end
  end

  // ------------------------------------------------------------------ per cycle
  always @(posedge clk_pl) begin
    logic [35:0] word;

    cycle = cycle + 1;
    word  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (!rst_pl_n) begin
      since_release = 0;
      if (enabled && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low while rst_pl_n is asserted");
      if (enabled && !in_reset)
        stream_reset();
      in_reset = 1;
      held     = 0;
    end else begin
      since_release++;
    end

    if (rst_pl_n && enabled) begin
      in_reset = 0;
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown");
      else if (m_axis_tvalid && $isunknown(word))
        fail($sformatf("unknown word on the stream: %h", word));
      else if (since_release <= 2 && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high in cycle %0d after the stream reset ended", since_release));

      if (held && !m_axis_tvalid)
        fail($sformatf("m_axis_tvalid dropped without a transfer, holding %s", describe(held_word)));
      else if (held && word != held_word)
        fail($sformatf("word changed while held: %s became %s", describe(held_word), describe(word)));

      if (m_axis_tvalid && m_axis_tready) begin
        take(word);
        held = 0;
      end else if (m_axis_tvalid && !held) begin
        held       = 1;
        held_since = cycle;
        held_word  = word;
      end else if (!m_axis_tvalid) begin
        held = 0;
      end

      // The DDM open at a core reset has been filled, so the next word is a new page.
      if (after_core_reset && !ddm_open && !held && cycle - core_reset_cycle > RESET_WINDOW) begin
        after_core_reset = 0;
        cutting = 0;
        pointer = 0;
      end
    end
  end

endmodule
