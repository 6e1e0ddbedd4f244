// ============================================================================
// replica_gen.sv    Delayed code and bit replica, specular carrier
// ============================================================================

module replica_gen #(
    parameter int REPLICA = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sample_strobe,
    input  logic [2:0]       frame_cycle,
    input  logic             nxt_zero,
    input  logic [2:0]       sel,
    input  logic [31:0]      delay,
    input  logic [31:0]      doppler,
    input  logic [7:0][9:0]  ch_m,
    input  logic [7:0][9:0]  ch_i,
    input  logic [7:0][31:0] ch_f,
    input  logic [7:0][4:0]  ch_prn,
    input  logic [7:0]       ch_jump,
    input  logic [7:0][9:0]  newest_epoch,
    input  logic [7:0]       newest_bit,
    input  logic [7:0][9:0]  decided_count,
    output logic             bb_en,
    output logic [9:0]       bb_addr,
    input  logic [7:0]       bb_rdata,
    output logic             rep_value,
    output logic [2:0]       rep_carrier
);

    // Replicas 0 and 1 read the bit buffer in frame cycle 1 and capture the
    // bit in cycle 2; replicas 2 and 3 read in cycle 2 and capture the bit
    // together with the code in cycle 3.
    localparam bit LATE_SLOT = (REPLICA >= 2);

    // ------------------------------------------------------------------------
    // Settings of the previous sample
    // ------------------------------------------------------------------------

    logic [2:0]  prev_sel;
    logic [31:0] prev_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_sel   <= '0;
            prev_delay <= '0;
        end else if (sample_strobe) begin
            prev_sel   <= sel;
            prev_delay <= delay;
        end
    end

    // ------------------------------------------------------------------------
    // Replica code phase
    // ------------------------------------------------------------------------

    // The stages below load every cycle. Their inputs hold for the whole
    // frame, so stage 1 is valid from frame cycle 1 and stage 2 from cycle 2.
    logic [5:0]  offset_epoch;
    logic [9:0]  offset_chip;
    logic [15:0] offset_frac;

    assign offset_epoch = delay[31:26];
    assign offset_chip  = delay[25:16];
    assign offset_frac  = delay[15:0];

    logic [10:0] chip_diff;
    logic        frac_borrow;
    logic [9:0]  epoch_diff;

    always_ff @(posedge clk) begin
        chip_diff   <= {1'b0, ch_i[sel]} - {1'b0, offset_chip};
        frac_borrow <= ch_f[sel][31:16] < offset_frac;
        epoch_diff  <= ch_m[sel] - {4'd0, offset_epoch};
    end

    // Chips wrap at 1023: a negative difference d becomes d + 1023, which is
    // d - 1 in ten bits, and borrows one epoch.
    logic [9:0]  diff_less1;
    logic [9:0]  diff_less2;
    logic        chip_wrap;
    logic [9:0]  chip_next;
    logic [9:0]  epoch_next;

    assign diff_less1 = chip_diff[9:0] - 10'd1;
    assign diff_less2 = chip_diff[9:0] - 10'd2;
    assign chip_wrap  = chip_diff[10] || (frac_borrow && (chip_diff == 11'd0));

    always_comb begin
        case ({frac_borrow, chip_wrap})
            2'b00:   chip_next = chip_diff[9:0];
            2'b11:   chip_next = diff_less2;
            default: chip_next = diff_less1;
        endcase
    end

    assign epoch_next = epoch_diff - {9'd0, chip_wrap};

    logic [9:0] rep_chip;
    logic [9:0] rep_epoch;

    always_ff @(posedge clk) begin
        rep_chip  <= chip_next;
        rep_epoch <= epoch_next;
    end

    // ------------------------------------------------------------------------
    // Code generator
    // ------------------------------------------------------------------------

    // The generator jumps in frame cycle 2 and steps in cycle 3, so the chip
    // of sample s is ready in cycle 3 of the next frame either way. It follows
    // the phase by comparison, so a repeated jump flag never restarts it.
    logic [9:0] gen_chip;
    logic [9:0] gen_next;
    logic [4:0] gen_prn;
    logic       at_chip;
    logic       at_next;
    logic       gen_jump;
    logic       gen_step;
    logic       gen_chip_bit;
    logic       gen_busy;
    logic       code_chip;

    assign at_chip  = (ch_prn[sel] == gen_prn) && (rep_chip == gen_chip);
    assign at_next  = (ch_prn[sel] == gen_prn) && (rep_chip == gen_next);
    assign gen_jump = (frame_cycle == 3'd2) && !at_chip && !at_next;
    assign gen_step = (frame_cycle == 3'd3) && at_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_chip <= '0;
            gen_next <= 10'd1;
            gen_prn  <= '0;
        end else if (gen_jump || gen_step) begin
            gen_chip <= rep_chip;
            gen_next <= (rep_chip == 10'd1022) ? 10'd0 : rep_chip + 10'd1;
            gen_prn  <= ch_prn[sel];
        end
    end

    ca_gen u_ca_gen (
        .clk        (clk),
        .rst_n      (rst_n),
        .prn        (ch_prn[sel]),
        .jump       (gen_jump),
        .jump_index (rep_chip),
        .step       (gen_step),
        .chip       (gen_chip_bit),
        .busy       (gen_busy)
    );

    // A jump for the next sample starts before the chip of this one is used
    // in cycle 3, so the chip is also kept from cycle 2. Two jumps on
    // consecutive samples cannot both be served.
    logic gen_chip_early;

    always_ff @(posedge clk) begin
        if (frame_cycle == 3'd2) begin
            gen_chip_early <= gen_chip_bit;
        end
    end

    assign code_chip = gen_busy ? gen_chip_early : gen_chip_bit;

    // ------------------------------------------------------------------------
    // Bit decision
    // ------------------------------------------------------------------------

    // A bit is taken at an abnormal step of the phase and at each normal
    // step from chip 1022 to chip 0. Sample 0 needs no take of its own: no
    // channel has a decided bit yet, so its bit is the reset value 0.
    logic       abnormal;
    logic       take_bit;
    logic [9:0] age;

    assign abnormal = ch_jump[sel] || (sel != prev_sel) || (delay != prev_delay);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_bit <= 1'b0;
        end else if (frame_cycle == 3'd2) begin
            take_bit <= abnormal || ((rep_chip == 10'd0) && (gen_chip != 10'd0));
        end
    end

    always_ff @(posedge clk) begin
        age <= newest_epoch[sel] - rep_epoch;
    end

    // Request for the next frame
    logic       req_take;
    logic       req_read;
    logic [9:0] req_row;
    logic [2:0] req_channel;
    logic       req_newest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_take    <= 1'b0;
            req_read    <= 1'b0;
            req_row     <= '0;
            req_channel <= '0;
            req_newest  <= 1'b0;
        end else if (sample_strobe) begin
            req_take    <= take_bit;
            req_read    <= take_bit && (age < decided_count[sel]);
            req_row     <= rep_epoch;
            req_channel <= sel;
            req_newest  <= newest_bit[sel] && (decided_count[sel] != 10'd0);
        end
    end

    assign bb_en   = req_read;
    assign bb_addr = req_row;

    // ------------------------------------------------------------------------
    // Replica value
    // ------------------------------------------------------------------------

    logic nav_bit;
    logic taken_bit;
    logic value;

    assign taken_bit = req_read ? bb_rdata[req_channel] : req_newest;

    if (LATE_SLOT) begin : g_late
        logic fresh_bit;

        assign fresh_bit = req_take ? taken_bit : nav_bit;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                nav_bit <= 1'b0;
                value   <= 1'b0;
            end else if (frame_cycle == 3'd3) begin
                nav_bit <= fresh_bit;
                value   <= code_chip ^ fresh_bit;
            end
        end
    end else begin : g_early
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                nav_bit <= 1'b0;
            end else if ((frame_cycle == 3'd2) && req_take) begin
                nav_bit <= taken_bit;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 1'b0;
            end else if (frame_cycle == 3'd3) begin
                value <= code_chip ^ nav_bit;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Specular carrier
    // ------------------------------------------------------------------------

    // The phase is added in two halves to keep each adder at 16 bits: the
    // low half in frame cycle 3, keeping its carry, and the high half at the
    // sample edge. Both halves use the word of the same sample.
    logic [15:0] carrier_low;
    logic        carrier_carry;
    logic [15:0] carrier_high;
    logic [15:0] high_next;
    logic        unused_pad;
    logic [2:0]  carrier_d1;

    // The carry enters through a padding bit, so the high half is one adder
    assign {high_next, unused_pad} = {carrier_high, carrier_carry} + {doppler[31:16], carrier_carry};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_low   <= '0;
            carrier_carry <= 1'b0;
        end else if (frame_cycle == 3'd3) begin
            {carrier_carry, carrier_low} <= carrier_low + doppler[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_high <= '0;
            carrier_d1   <= '0;
        end else if (sample_strobe) begin
            carrier_high <= nxt_zero ? 16'd0 : high_next;
            carrier_d1   <= carrier_high[15:13];
        end
    end

    // ------------------------------------------------------------------------
    // Row outputs, two samples behind
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_carrier <= '0;
            rep_value   <= 1'b0;
        end else if (sample_strobe) begin
            rep_carrier <= carrier_d1;
            rep_value   <= value;
        end
    end

endmodule
