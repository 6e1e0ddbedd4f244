// ============================================================================
// replica_gen.sv    Delayed code and bit replica, specular carrier
// ============================================================================

module replica_gen #(
    parameter int REPLICA = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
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

    // Registers that change once a sample run on a clock gated by the strobe
    logic sample_clk;

    clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (sample_strobe),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    // ------------------------------------------------------------------------
    // Followed channel
    // ------------------------------------------------------------------------

    logic [9:0]  follow_m;
    logic [9:0]  follow_i;
    logic [15:0] follow_frac;
    logic [4:0]  follow_prn;
    logic        follow_jump;
    logic [9:0]  follow_newest;
    logic        follow_bit;
    logic [9:0]  follow_count;

    always_comb begin
        {follow_m, follow_i, follow_frac, follow_prn, follow_jump,
         follow_newest, follow_bit, follow_count} = '0;
        for (int c = 0; c < 8; c++) begin
            if (sel == 3'(c)) begin
                {follow_m, follow_i, follow_frac, follow_prn, follow_jump,
                 follow_newest, follow_bit, follow_count} =
                    {follow_m, follow_i, follow_frac, follow_prn, follow_jump,
                     follow_newest, follow_bit, follow_count}
                    | {ch_m[c], ch_i[c], 16'(ch_f[c] >> 16), ch_prn[c], ch_jump[c],
                       newest_epoch[c], newest_bit[c], decided_count[c]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Abnormal steps
    // ------------------------------------------------------------------------

    // A new channel, a new offset or a start or stop of the channel moves
    // the replica phase by other than its normal step.
    logic [2:0]  prev_sel;
    logic [31:0] prev_delay;
    logic        abnormal;

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_sel   <= '0;
            prev_delay <= '0;
        end else begin
            prev_sel   <= sel;
            prev_delay <= delay;
        end
    end

    assign abnormal = follow_jump || (sel != prev_sel) || (delay != prev_delay);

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
        chip_diff   <= {1'b0, follow_i} - {1'b0, offset_chip};
        frac_borrow <= follow_frac < offset_frac;
        epoch_diff  <= follow_m - {4'd0, offset_epoch};
    end

    // Chips wrap at 1023: a negative difference d becomes d + 1023, which is
    // d - 1 in ten bits, and borrows one epoch.
    logic [10:0] chip_less;
    logic        chip_wrap;
    logic [9:0]  rep_chip;
    logic [9:0]  rep_epoch;

    assign chip_less = chip_diff - {10'd0, frac_borrow};
    assign chip_wrap = chip_less[10];

    always_ff @(posedge clk) begin
        rep_chip  <= chip_less[9:0] - {9'd0, chip_wrap};
        rep_epoch <= epoch_diff - {9'd0, chip_wrap};
    end

    // ------------------------------------------------------------------------
    // Code generator
    // ------------------------------------------------------------------------

    // The generator jumps in frame cycle 2 at an abnormal step and steps in
    // cycle 3 when the chip has moved on, so the chip of sample s is ready in
    // cycle 3 of the next frame either way.
    logic [9:0] gen_chip;
    logic       gen_jump;
    logic       gen_step;
    logic       gen_chip_bit;
    logic       gen_busy;
    logic       code_chip;

    assign gen_jump = (frame_cycle == 3'd2) && abnormal;
    assign gen_step = (frame_cycle == 3'd3) && !abnormal && (rep_chip != gen_chip);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_chip <= '0;
        end else if (gen_jump || gen_step) begin
            gen_chip <= rep_chip;
        end
    end

    ca_gen u_ca_gen (
        .clk        (clk),
        .rst_n      (rst_n),
        .prn        (follow_prn),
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

    // A bit is taken at an abnormal step and at each normal step from chip
    // 1022 to chip 0. Sample 0 needs no take of its own: no channel has a
    // decided bit yet, so its bit is the reset value 0.
    logic       take_bit;
    logic [9:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_bit <= 1'b0;
        end else if (frame_cycle == 3'd2) begin
            take_bit <= abnormal || ((rep_chip == 10'd0) && (gen_chip != 10'd0));
        end
    end

    always_ff @(posedge clk) begin
        age <= follow_newest - rep_epoch;
    end

    // Request for the next frame
    logic       req_take;
    logic       req_read;
    logic [9:0] req_row;
    logic [2:0] req_channel;
    logic       req_newest;

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_take    <= 1'b0;
            req_read    <= 1'b0;
            req_row     <= '0;
            req_channel <= '0;
            req_newest  <= 1'b0;
        end else begin
            req_take    <= take_bit;
            req_read    <= take_bit && (age < follow_count);
            req_row     <= rep_epoch;
            req_channel <= sel;
            req_newest  <= follow_bit && (follow_count != 10'd0);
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

    // The phase is added a byte a cycle in frame cycles 0 to 3, low byte
    // first, and rotates so that the byte being added is always at the
    // bottom. At the sample edge it holds the phase of the new sample. The
    // time base holds frame cycle 4 until sample 0, so the phase is 0 there.
    logic        carrier_clk;
    logic [31:0] carrier_phase;
    logic        carrier_carry;
    logic [7:0]  word_byte;
    logic        carry_in;
    logic [7:0]  byte_sum;
    logic        byte_carry;
    logic        unused_pad;

    clock_gate u_carrier_gate (
        .clk     (clk),
        .enable  (frame_cycle <= 3'd3),
        .scan_en (scan_en),
        .gclk    (carrier_clk)
    );

    always_comb begin
        case (frame_cycle[1:0])
            2'd0:    word_byte = doppler[7:0];
            2'd1:    word_byte = doppler[15:8];
            2'd2:    word_byte = doppler[23:16];
            default: word_byte = doppler[31:24];
        endcase
    end

    // The carry enters through a padding bit, so the byte sum is one adder
    assign carry_in = carrier_carry && (frame_cycle != 3'd0);
    assign {byte_carry, byte_sum, unused_pad} = {1'b0, carrier_phase[7:0], carry_in}
                                               + {1'b0, word_byte, carry_in};

    always_ff @(posedge carrier_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_phase <= '0;
            carrier_carry <= 1'b0;
        end else begin
            carrier_phase <= {byte_sum, carrier_phase[31:8]};
            carrier_carry <= byte_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Row outputs, two samples behind
    // ------------------------------------------------------------------------

    logic [2:0] carrier_d1;
    logic [2:0] carrier_d2;

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_d1  <= '0;
            carrier_d2  <= '0;
            rep_carrier <= '0;
            rep_value   <= 1'b0;
        end else begin
            carrier_d1  <= carrier_phase[31:29];
            carrier_d2  <= carrier_d1;
            rep_carrier <= carrier_d2;
            rep_value   <= value;
        end
    end

endmodule
