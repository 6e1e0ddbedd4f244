// ============================================================================
// track_channel.sv    Carrier and code NCOs with E/P/L correlators
// ============================================================================

module track_channel (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             sample_accept,
    input  logic             next_ms_first,
    input  logic [1:0]       zen_i,
    input  logic [1:0]       zen_q,

    input  logic             enable,
    input  logic             pending,
    input  logic [4:0]       prn_reg,
    input  logic [31:0]      carr_reg,
    input  logic [31:0]      code_reg,
    input  logic [31:0]      phase_reg,

    input  logic             upd_strobe,
    input  logic [31:0]      upd_carr_word,
    input  logic [31:0]      upd_code_word,

    output logic [9:0]       phase_m,
    output logic [9:0]       phase_i,
    output logic [31:0]      phase_f,
    output logic [4:0]       prn,
    output logic             jump,
    output logic             restart,

    output logic             dump_valid,
    output logic [9:0]       dump_epoch,
    output logic [5:0][18:0] dump_sums,
    input  logic             dump_taken
);

    localparam logic [9:0] CHIP_LAST = 10'd1022;

    // ------------------------------------------------------------------------
    // Sample frame
    // ------------------------------------------------------------------------

    // The channel keeps its own copies of the front end's strobe register and
    // of the time base's frame cycle and boundary flags (same next values,
    // same resets), so that they reach the clock gate's enable from beside it
    // rather than from across the die.
    logic       sample_strobe;
    logic [2:0] frame_cycle;
    logic       nxt_zero;
    logic       nxt_ms_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_strobe <= 1'b0;
        end else begin
            sample_strobe <= sample_accept;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle  <= 3'd4;
            nxt_zero     <= 1'b1;
            nxt_ms_first <= 1'b1;
        end else if (sample_strobe) begin
            frame_cycle  <= 3'd0;
            nxt_zero     <= 1'b0;
            nxt_ms_first <= next_ms_first;
        end else if (frame_cycle != 3'd4) begin
            frame_cycle <= frame_cycle + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Start and stop
    // ------------------------------------------------------------------------

    logic running;
    logic boundary;
    logic change;
    logic start;

    // A start at sample 0, or a restart or stop at a millisecond boundary
    assign boundary = nxt_zero || (nxt_ms_first && pending);
    assign change   = sample_strobe && boundary;
    assign start    = change && enable;

    // The restart for the loop unit comes from a strobe copy of its own, not
    // from the end of the strobe's fanout tree. The copy holds the inverse
    // (reset 1), since synthesis merges registers of equal value.
    logic restart_strobe_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_strobe_n <= 1'b1;
        end else begin
            restart_strobe_n <= !sample_accept;
        end
    end

    assign restart = !restart_strobe_n && boundary && enable;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The channel clocks at its sample edges, in frame cycles 0 and 1 while
    // running, in frame cycle 2 of the correlator pipeline, through the C/A
    // generator's jump and while a dump waits for the loop unit. The wait
    // (dump_valid, a register of the channel) stands in for the hand-over
    // itself (dump_taken, decoded in the loop unit from the slot counter),
    // so that the enable has no path from the loop unit: a hand-over comes
    // only while a dump waits, and a dump waits only while the channel
    // runs. The added edges fall in frame cycles 2 to 4 with no strobe, no
    // start, no C/A jump or step and no frame-cycle-2 correlation, where every
    // register holds its value except the C/A generator's index shifter,
    // which is read only in the five cycles after the jump that loads it.
    logic correlate;
    logic ca_busy;
    logic gate_enable;
    logic gclk;

    assign gate_enable = ca_busy
                      || (sample_strobe && (running || jump || start))
                      || (running && (frame_cycle[2:1] == 2'b00))
                      || (correlate && (frame_cycle == 3'd2))
                      || dump_valid;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Code and carrier NCOs
    // ------------------------------------------------------------------------

    logic        chip_step;
    logic        chip_wrap;
    logic        early_epoch;
    logic [31:0] theta;
    logic [31:0] carr_word;
    logic [31:0] code_word;

    // Both 32-bit phase additions are split at bit 16. The low-half carries
    // are taken in frame cycle 0 and the chip step in cycle 1, so the sample
    // edge sees only 16-bit adds.
    logic        code_carry;
    logic        carr_carry;
    logic [16:0] code_low;
    logic [16:0] carr_low;
    logic [16:0] code_high;
    logic [15:0] carr_high;
    logic [31:0] code_sum;
    logic [31:0] theta_next;

    assign code_low  = {1'b0, phase_f[15:0]} + {1'b0, code_word[15:0]};
    assign carr_low  = {1'b0, theta[15:0]} + {1'b0, carr_word[15:0]};
    assign code_high = {1'b0, phase_f[31:16]} + {1'b0, code_word[31:16]} + {16'd0, code_carry};
    assign carr_high = theta[31:16] + carr_word[31:16] + {15'd0, carr_carry};

    always_ff @(posedge gclk) begin
        if (frame_cycle == 3'd0) begin
            code_carry <= code_low[16];
            carr_carry <= carr_low[16];
        end
        if (frame_cycle == 3'd1) begin
            chip_step <= code_high[16];
        end
    end

    assign code_sum   = {code_high[15:0], code_low[15:0]};
    assign theta_next = {carr_high, carr_low[15:0]};
    assign chip_wrap  = (phase_i == CHIP_LAST);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            jump        <= 1'b0;
            prn         <= '0;
            phase_m     <= '0;
            phase_i     <= '0;
            phase_f     <= '0;
            early_epoch <= 1'b0;
        end else if (change) begin
            running     <= enable;
            jump        <= enable || running;
            early_epoch <= 1'b0;
            phase_m     <= '0;
            phase_i     <= enable ? phase_reg[31:22] : 10'd0;
            phase_f     <= enable ? {phase_reg[21:0], 10'd0} : 32'd0;
            if (enable) begin
                prn <= prn_reg;
            end
        end else if (sample_strobe) begin
            jump <= 1'b0;
            if (running) begin
                phase_f     <= code_sum;
                early_epoch <= chip_step && chip_wrap;
                if (chip_step && chip_wrap) begin
                    phase_i <= '0;
                    phase_m <= phase_m + 10'd1;
                end else if (chip_step) begin
                    phase_i <= phase_i + 10'd1;
                end
            end
        end
    end

    // Words and carrier phase are loaded at every start before use
    always_ff @(posedge gclk) begin
        if (start) begin
            theta     <= '0;
            carr_word <= carr_reg;
            code_word <= code_reg;
        end else if (sample_strobe) begin
            theta <= theta_next;
            if (upd_strobe) begin
                carr_word <= upd_carr_word;
                code_word <= upd_code_word;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Correlator pipeline
    // ------------------------------------------------------------------------

    // The correlators work on sample s - 1 in the frame of sample s, while the
    // C/A generator holds chip i(s - 1). A start or stop drops the sample
    // before it, so no dump of the old run is made at the boundary.
    logic [1:0]  held_i;
    logic [1:0]  held_q;
    logic [2:0]  octant;
    logic        held_epoch;
    logic        held_step;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            correlate <= 1'b0;
        end else if (sample_strobe) begin
            correlate <= running && !change;
        end
    end

    always_ff @(posedge gclk) begin
        if (sample_strobe) begin
            held_i     <= zen_i;
            held_q     <= zen_q;
            octant     <= theta[31:29];
            held_epoch <= early_epoch;
            held_step  <= chip_step;
        end
    end

    // C/A generator
    logic early_chip;
    logic ca_step;

    assign ca_step = correlate && (frame_cycle == 3'd0) && held_step;

    ca_gen u_ca (
        .clk        (gclk),
        .rst_n      (rst_n),
        .prn        (prn_reg),
        .jump       (start),
        .jump_index (phase_reg[31:22]),
        .step       (ca_step),
        .chip       (early_chip),
        .busy       (ca_busy)
    );

    // Carrier wipe-off
    logic signed [2:0] sample_i;
    logic signed [2:0] sample_q;
    logic signed [2:0] cos8;
    logic signed [2:0] sin8;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;

    assign sample_i = held_i[1] ? (held_i[0] ? -3'sd3 : -3'sd1) : (held_i[0] ? 3'sd3 : 3'sd1);
    assign sample_q = held_q[1] ? (held_q[0] ? -3'sd3 : -3'sd1) : (held_q[0] ? 3'sd3 : 3'sd1);

    always_comb begin
        case (octant)
            3'd0:    cos8 = 3'sd3;
            3'd1:    cos8 = 3'sd1;
            3'd2:    cos8 = -3'sd1;
            3'd3:    cos8 = -3'sd3;
            3'd4:    cos8 = -3'sd3;
            3'd5:    cos8 = -3'sd1;
            3'd6:    cos8 = 3'sd1;
            default: cos8 = 3'sd3;
        endcase
        case (octant)
            3'd0:    sin8 = 3'sd1;
            3'd1:    sin8 = 3'sd3;
            3'd2:    sin8 = 3'sd3;
            3'd3:    sin8 = 3'sd1;
            3'd4:    sin8 = -3'sd1;
            3'd5:    sin8 = -3'sd3;
            3'd6:    sin8 = -3'sd3;
            default: sin8 = -3'sd1;
        endcase
    end

    assign mixed_i = sample_i * cos8 + sample_q * sin8;
    assign mixed_q = sample_q * cos8 - sample_i * sin8;

    // Chip and epoch delay lines, frame cycle 0
    logic [15:0]       chip_line;
    logic [7:0]        epoch_line;
    logic signed [4:0] corr_i;
    logic signed [4:0] corr_q;
    logic [2:0]        corr_chips;
    logic              prompt_epoch;

    always_ff @(posedge gclk) begin
        if (start) begin
            chip_line  <= '0;
            epoch_line <= '0;
        end else if (correlate && (frame_cycle == 3'd0)) begin
            chip_line    <= {chip_line[14:0], early_chip};
            epoch_line   <= {epoch_line[6:0], held_epoch};
            corr_i       <= mixed_i;
            corr_q       <= mixed_q;
            corr_chips   <= {chip_line[15], chip_line[7], early_chip};
            prompt_epoch <= epoch_line[7];
        end
    end

    // Accumulators and dumps. The sums add in two parts, bits 9:0 in frame
    // cycle 1 and bits 18:10 with the carry in cycle 2, so no adder is wider
    // than 10 bits. A dump takes the sums whole in cycle 1.
    logic [5:0][18:0] sums;
    logic [5:0][18:0] products;
    logic [5:0]       sum_carry;

    for (genvar k = 0; k < 6; k++) begin : g_product
        logic signed [4:0] mixed;

        assign mixed       = (k % 2 == 0) ? corr_i : corr_q;
        assign products[k] = corr_chips[k / 2] ? -19'(mixed) : 19'(mixed);
    end

    always_ff @(posedge gclk) begin
        if (!start && correlate && (frame_cycle == 3'd1) && prompt_epoch) begin
            dump_sums <= sums;
        end
    end

    for (genvar k = 0; k < 6; k++) begin : g_sum
        always_ff @(posedge gclk) begin
            if (start) begin
                sums[k] <= '0;
            end else if (correlate && (frame_cycle == 3'd1)) begin
                if (prompt_epoch) begin
                    {sum_carry[k], sums[k][9:0]} <= {1'b0, products[k][9:0]};
                end else begin
                    {sum_carry[k], sums[k][9:0]} <= {1'b0, sums[k][9:0]} + {1'b0, products[k][9:0]};
                end
            end else if (correlate && (frame_cycle == 3'd2)) begin
                if (prompt_epoch) begin
                    sums[k][18:10] <= products[k][18:10];
                end else begin
                    sums[k][18:10] <= sums[k][18:10] + products[k][18:10] + {8'd0, sum_carry[k]};
                end
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            dump_valid <= 1'b0;
        end else if (change) begin
            dump_valid <= 1'b0;
        end else if (correlate && (frame_cycle == 3'd1) && prompt_epoch) begin
            dump_valid <= 1'b1;
        end else if (dump_taken) begin
            dump_valid <= 1'b0;
        end
    end

    // The waiting dump closed epoch m - 1; the next epoch is over a thousand
    // samples away, far beyond its service.
    assign dump_epoch = phase_m - 10'd1;

endmodule
