// ============================================================================
// doppler_engine.sv    Doppler rotation and coherent read-add-write ring
// ============================================================================

module doppler_engine #(
    parameter int NUM_TAPS = 24
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [5:0]       doppler_step,
    input  logic             prev_ms_valid,
    input  logic             prev_ms_first_look,
    input  logic             prev_ms_last_look,

    input  logic             seg_done,
    input  logic             seg_done_half,
    input  logic [3:0]       seg_done_index,
    output logic             seg_rd_en,
    output logic [7:0]       seg_rd_addr,
    input  logic             seg_rd_grant,
    input  logic [31:0]      seg_rdata,

    output logic [1:0]       coh_en,
    output logic [1:0]       coh_write,
    output logic [1:0][8:0]  coh_addr,
    output logic [1:0][31:0] coh_wdata,
    input  logic [1:0][31:0] coh_rdata,

    output logic             hand_valid,
    output logic [1:0]       hand_row,
    output logic [4:0]       hand_tap,
    output logic [2:0]       hand_bin,
    output logic [15:0]      hand_i,
    output logic [15:0]      hand_q,
    output logic             hand_first_look,
    output logic             hand_last_look,

    output logic [15:0]      engine_cycles
);

    localparam logic [4:0] LAST_TAP = 5'(NUM_TAPS - 1);

    // ------------------------------------------------------------------------
    // Segment start
    // ------------------------------------------------------------------------

    logic       busy;
    logic       start;
    logic       half;
    logic       accumulate;
    logic       hand_enable;
    logic [5:0] step;
    logic [5:0] base;
    logic [5:0] base_product;

    assign start = seg_done && !busy;

    // STEP is held from segment 0, where q * STEP is zero anyway
    assign base_product = 6'(seg_done_index) * step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half            <= 1'b0;
            accumulate      <= 1'b0;
            hand_enable     <= 1'b0;
            hand_first_look <= 1'b0;
            hand_last_look  <= 1'b0;
            step            <= '0;
            base            <= '0;
        end else if (start) begin
            half            <= seg_done_half;
            accumulate      <= seg_done_index != 4'd0;
            hand_enable     <= seg_done_index == 4'd0 && prev_ms_valid;
            hand_first_look <= prev_ms_first_look;
            hand_last_look  <= prev_ms_last_look;
            base            <= base_product;
            if (seg_done_index == 4'd0) begin
                step <= doppler_step;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update order
    // ------------------------------------------------------------------------

    // A tap takes 16 periods of three cycles, each feeding two rows of a bin
    // and leaving the third cycle idle. The words of the next tap are read
    // during bin 7, each in the cycle that feeds its row's last use, and a
    // prologue pass of bin 7 alone loads tap 0. Slot and pair end every
    // segment at zero, so only bin and tap are set at the start.

    logic       feeding;
    logic       primed;
    logic [1:0] slot;
    logic       pair;
    logic [2:0] bin;
    logic [4:0] tap;
    logic [1:0] row;
    logic       bin_end;
    logic       tap_end;
    logic       stall;
    logic       feed;
    logic [5:0] phase;

    assign row     = {pair, slot[0]};
    assign bin_end = slot == 2'd2 && pair;
    assign tap_end = bin_end && bin == 3'd7;

    assign seg_rd_en   = feeding && bin == 3'd7 && slot != 2'd2 && !(primed && tap == LAST_TAP);
    assign seg_rd_addr = {half, row, tap + 5'(primed)};

    // A read refused by the writer holds the whole order for a cycle
    assign stall = seg_rd_en && !seg_rd_grant;
    assign feed  = feeding && primed && slot != 2'd2 && !stall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feeding <= 1'b0;
            primed  <= 1'b0;
            slot    <= '0;
            pair    <= 1'b0;
            bin     <= '0;
            tap     <= '0;
        end else if (start) begin
            feeding <= 1'b1;
            primed  <= 1'b0;
            bin     <= 3'd7;
            tap     <= '0;
        end else if (feeding && !stall) begin
            slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            if (slot == 2'd2) begin
                pair <= !pair;
            end
            if (bin_end) begin
                bin <= bin + 3'd1;
            end
            if (tap_end) begin
                primed <= 1'b1;
                if (primed) begin
                    tap <= tap + 5'd1;
                end
                if (primed && tap == LAST_TAP) begin
                    feeding <= 1'b0;
                end
            end
        end
    end

    // Phase index (b - 4) * q * STEP, stepped by q * STEP from bin to bin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (feeding && bin_end) begin
            if (bin == 3'd7) begin
                phase <= 6'd0 - {base[3:0], 2'b00};
            end else begin
                phase <= phase + base;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held segment words
    // ------------------------------------------------------------------------

    logic             capture;
    logic [1:0]       capture_row;
    logic [3:0][31:0] held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture     <= 1'b0;
            capture_row <= '0;
        end else begin
            capture     <= seg_rd_en && seg_rd_grant;
            capture_row <= row;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            held[capture_row] <= seg_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Rotation table
    // ------------------------------------------------------------------------

    function automatic logic [7:0] quarter_wave(input logic [4:0] index);
        case (index)
            5'd0:    quarter_wave = 8'd128;
            5'd1:    quarter_wave = 8'd127;
            5'd2:    quarter_wave = 8'd126;
            5'd3:    quarter_wave = 8'd122;
            5'd4:    quarter_wave = 8'd118;
            5'd5:    quarter_wave = 8'd113;
            5'd6:    quarter_wave = 8'd106;
            5'd7:    quarter_wave = 8'd99;
            5'd8:    quarter_wave = 8'd91;
            5'd9:    quarter_wave = 8'd81;
            5'd10:   quarter_wave = 8'd71;
            5'd11:   quarter_wave = 8'd60;
            5'd12:   quarter_wave = 8'd49;
            5'd13:   quarter_wave = 8'd37;
            5'd14:   quarter_wave = 8'd25;
            5'd15:   quarter_wave = 8'd13;
            default: quarter_wave = 8'd0;
        endcase
    endfunction

    logic [4:0] phase_up;
    logic [4:0] phase_down;
    logic [8:0] cos_magnitude;
    logic [8:0] sin_magnitude;
    logic [8:0] cosine;
    logic [8:0] sine;

    assign phase_up   = {1'b0, phase[3:0]};
    assign phase_down = 5'd16 - phase_up;

    assign cos_magnitude = {1'b0, quarter_wave(phase[4] ? phase_down : phase_up)};
    assign sin_magnitude = {1'b0, quarter_wave(phase[4] ? phase_up : phase_down)};

    assign cosine = (phase[5] ^ phase[4]) ? 9'd0 - cos_magnitude : cos_magnitude;
    assign sine   = phase[5] ? 9'd0 - sin_magnitude : sin_magnitude;

    // ------------------------------------------------------------------------
    // Rotation pipeline
    // ------------------------------------------------------------------------

    logic [31:0]        held_word;
    logic [1:0]         feed_valid;
    logic [8:0]         feed_addr;
    logic signed [15:0] feed_i;
    logic signed [15:0] feed_q;
    logic signed [8:0]  feed_cos;
    logic signed [8:0]  feed_sin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid <= '0;
        end else begin
            feed_valid <= {feed && row[0], feed && !row[0]};
        end
    end

    assign held_word = held[row];

    always_ff @(posedge clk) begin
        feed_addr <= {row[1], tap, bin};
        feed_i    <= held_word[31:16];
        feed_q    <= held_word[15:0];
        feed_cos  <= cosine;
        feed_sin  <= sine;
    end

    logic [1:0]         product_valid;
    logic signed [24:0] i_cos;
    logic signed [24:0] q_sin;
    logic signed [24:0] q_cos;
    logic signed [24:0] i_sin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= '0;
        end else begin
            product_valid <= feed_valid;
        end
    end

    always_ff @(posedge clk) begin
        i_cos <= feed_i * feed_cos;
        q_sin <= feed_q * feed_sin;
        q_cos <= feed_q * feed_cos;
        i_sin <= feed_i * feed_sin;
    end

    // Round right by 11
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic [1:0]         rot_valid;
    logic [15:0]        rot_i;
    logic [15:0]        rot_q;

    assign sum_i = 26'(i_cos) + 26'(q_sin) + 26'sd1024;
    assign sum_q = 26'(q_cos) - 26'(i_sin) + 26'sd1024;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= '0;
        end else begin
            rot_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        rot_i <= 16'(sum_i >>> 11);
        rot_q <= 16'(sum_q >>> 11);
    end

    // ------------------------------------------------------------------------
    // Coherent ring
    // ------------------------------------------------------------------------

    // Read at the edge after the feed stage, capture at the next edge and
    // write two edges after the read. The address stays in the port register
    // from the read to the write.

    for (genvar b = 0; b < 2; b++) begin : g_bank
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                coh_en[b]    <= 1'b0;
                coh_write[b] <= 1'b0;
            end else begin
                coh_en[b]    <= feed_valid[b] || rot_valid[b];
                coh_write[b] <= rot_valid[b];
            end
        end

        always_ff @(posedge clk) begin
            if (feed_valid[b]) begin
                coh_addr[b] <= feed_addr;
            end
        end
    end

    // Read data comes late in its cycle, so it is captured with no logic in
    // front and added in the next cycle.
    logic [1:0][31:0] coh_word;
    logic [15:0]      addend_i;
    logic [15:0]      addend_q;

    always_ff @(posedge clk) begin
        coh_word <= coh_rdata;
        addend_i <= rot_i;
        addend_q <= rot_q;
    end

    // Word of the bank being written
    logic [31:0] current;
    logic [15:0] old_i;
    logic [15:0] old_q;

    assign current = coh_word[coh_write[1]];
    assign old_i   = accumulate ? current[31:16] : 16'd0;
    assign old_q   = accumulate ? current[15:0] : 16'd0;

    // Both banks are given the sum, and only the bank written stores it
    assign coh_wdata[0] = {old_i + addend_i, old_q + addend_q};
    assign coh_wdata[1] = coh_wdata[0];

    // ------------------------------------------------------------------------
    // Hand-off of the finished millisecond
    // ------------------------------------------------------------------------

    // The word is taken from the capture register, so it goes out in the
    // cycle of the write
    logic       hand_bank;
    logic [8:0] hand_addr;

    assign hand_bank = rot_valid[1];
    assign hand_addr = coh_addr[hand_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hand_valid <= 1'b0;
        end else begin
            hand_valid <= hand_enable && rot_valid != 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        hand_row <= {hand_addr[8], hand_bank};
        hand_tap <= hand_addr[7:3];
        hand_bin <= hand_addr[2:0];
    end

    assign hand_i = current[31:16];
    assign hand_q = current[15:0];

    // ------------------------------------------------------------------------
    // Segment time
    // ------------------------------------------------------------------------

    // Counted from the edge of the first segment read to the edge of the
    // last coherent write, over 13 bits to cover a whole segment.

    logic        done;
    logic [12:0] elapsed;
    logic [12:0] longest;

    assign done = busy && !feeding && feed_valid == 2'b00 && product_valid == 2'b00
                  && rot_valid == 2'b00 && coh_write != 2'b00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            elapsed <= '0;
            longest <= '0;
        end else begin
            if (start) begin
                busy    <= 1'b1;
                elapsed <= '0;
            end else if (busy) begin
                elapsed <= elapsed + 13'd1;
            end
            if (done) begin
                busy <= 1'b0;
            end
            if (done && elapsed > longest) begin
                longest <= elapsed;
            end
        end
    end

    assign engine_cycles = 16'(longest);

endmodule
