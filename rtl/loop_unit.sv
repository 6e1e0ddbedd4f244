// ============================================================================
// loop_unit.sv    Discriminators, loop filters and bit decisions
// ============================================================================

module loop_unit (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  sample_strobe,
    input  logic [2:0]            frame_cycle,
    input  logic [2:0]            cur_slot,

    input  logic [7:0]            ch_restart,
    input  logic [7:0]            ch_loop,
    input  logic [7:0][31:0]      ch_carr_reg,
    input  logic [7:0][31:0]      ch_code_reg,
    input  logic [4:0]            kp_carr,
    input  logic [4:0]            ki_carr,
    input  logic [4:0]            kp_code,
    input  logic [4:0]            ki_code,

    input  logic [7:0]            dump_valid,
    input  logic [7:0][9:0]       dump_epoch,
    input  logic [7:0][5:0][18:0] dump_sums,
    output logic [7:0]            dump_taken,

    output logic [7:0]            upd_strobe,
    output logic [31:0]           upd_carr_word,
    output logic [31:0]           upd_code_word,

    output logic [7:0][9:0]       newest_epoch,
    output logic [7:0]            newest_bit,
    output logic [7:0][9:0]       decided_count,
    output logic [7:0][18:0]      prompt_i,
    output logic [7:0][18:0]      prompt_q,

    output logic                  bb_en,
    output logic                  bb_write,
    output logic [9:0]            bb_addr,
    output logic [7:0]            bb_wdata,
    input  logic [7:0]            bb_rdata
);

    localparam int IE = 0;
    localparam int QE = 1;
    localparam int IP = 2;
    localparam int QP = 3;
    localparam int IL = 4;
    localparam int QL = 5;

    localparam logic [9:0] DECIDED_LIMIT = 10'd512;

    // ------------------------------------------------------------------------
    // Service slots
    // ------------------------------------------------------------------------

    // A dump waiting in the slot's channel in frame cycle 2 of sample s is
    // served at s. The service then moves one stage per sample: row
    // read-modify-write at s and s + 1, discriminators at s + 2, filters at
    // s + 3, results in effect from the sample edge of s + 4. A start of the
    // channel in between cancels all but the prompt status.
    logic [2:0] slot_age2;
    logic [2:0] slot_age3;
    logic [2:0] served;
    logic [3:1] live;

    assign slot_age2 = cur_slot - 3'd2;
    assign slot_age3 = cur_slot - 3'd3;

    always_comb begin
        dump_taken = '0;
        if (frame_cycle == 3'd2) begin
            dump_taken[cur_slot] = dump_valid[cur_slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served <= '0;
            live   <= '0;
        end else if (sample_strobe) begin
            served[2:1] <= served[1:0];
            live[1]     <= served[0] && !ch_restart[cur_slot];
            live[2]     <= live[1] && !ch_restart[cur_slot - 3'd1];
            live[3]     <= live[2] && !ch_restart[slot_age2];
        end else if (frame_cycle == 3'd2) begin
            served[0] <= dump_valid[cur_slot];
        end
    end

    // ------------------------------------------------------------------------
    // Bit-buffer read-modify-write
    // ------------------------------------------------------------------------

    // The epoch and bit are taken with the dump, since a stop clears the
    // channel's epoch count. Read in frame cycle 3 of s, capture with the bit
    // merged in at the next edge, write in frame cycle 0 of s + 1.
    logic [7:0] prompt_signs;
    logic [9:0] row_epoch;
    logic       row_bit;
    logic       row_read;
    logic [7:0] row;

    for (genvar c = 0; c < 8; c++) begin : g_sign
        assign prompt_signs[c] = dump_sums[c][IP][18];
    end

    always_ff @(posedge clk) begin
        if (frame_cycle == 3'd2) begin
            row_epoch <= dump_epoch[cur_slot];
            row_bit   <= prompt_signs[cur_slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_read <= 1'b0;
        end else begin
            row_read <= served[0] && (frame_cycle == 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (row_read) begin
            for (int b = 0; b < 8; b++) begin
                row[b] <= (cur_slot == 3'(b)) ? row_bit : bb_rdata[b];
            end
        end
    end

    assign bb_en    = (served[0] && (frame_cycle == 3'd3)) || (live[1] && (frame_cycle == 3'd0));
    assign bb_write = live[1] && (frame_cycle == 3'd0);
    assign bb_addr  = row_epoch;
    assign bb_wdata = row;

    // Epoch and bit on their way to the sample edge of s + 4
    logic [3:1][10:0] result;

    always_ff @(posedge clk) begin
        if (sample_strobe) begin
            result <= {result[2:1], row_epoch, row_bit};
        end
    end

    // ------------------------------------------------------------------------
    // Discriminators, service sample + 2
    // ------------------------------------------------------------------------

    logic [5:0][18:0] dump;
    logic [18:0]      early_i_abs;
    logic [18:0]      early_q_abs;
    logic [18:0]      late_i_abs;
    logic [18:0]      late_q_abs;
    logic [19:0]      carr_error_next;

    assign dump            = dump_sums[slot_age2];
    assign early_i_abs     = dump[IE][18] ? -dump[IE] : dump[IE];
    assign early_q_abs     = dump[QE][18] ? -dump[QE] : dump[QE];
    assign late_i_abs      = dump[IL][18] ? -dump[IL] : dump[IL];
    assign late_q_abs      = dump[QL][18] ? -dump[QL] : dump[QL];
    assign carr_error_next = dump[IP][18] ? -20'($signed(dump[QP])) : 20'($signed(dump[QP]));

    // The early sum is built up into the code error over frame cycles 0 to 2
    logic [20:0] code_error;
    logic [18:0] early_q_part;
    logic [19:0] late_sum;
    logic [18:0] late_q_part;
    logic [19:0] carr_error;

    always_ff @(posedge clk) begin
        case (frame_cycle)
            3'd0: begin
                code_error   <= {2'b00, early_i_abs};
                early_q_part <= early_q_abs;
                late_sum     <= {1'b0, late_i_abs};
                late_q_part  <= late_q_abs;
                carr_error   <= carr_error_next;
            end
            3'd1: begin
                code_error <= code_error + {2'b00, early_q_part};
                late_sum   <= late_sum + {1'b0, late_q_part};
            end
            3'd2: begin
                code_error <= code_error - {1'b0, late_sum};
            end
            default: begin
            end
        endcase
    end

    // Prompt status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i <= '0;
            prompt_q <= '0;
        end else if (served[2] && (frame_cycle == 3'd0)) begin
            prompt_i[slot_age2] <= dump[IP];
            prompt_q[slot_age2] <= dump[QP];
        end
    end

    // ------------------------------------------------------------------------
    // Loop filters, service sample + 3
    // ------------------------------------------------------------------------

    // Loop 0 is the carrier loop, loop 1 the code loop
    logic [7:0][1:0][31:0] loop_acc;
    logic [1:0][20:0]      loop_error;
    logic [1:0][4:0]       gain_int;
    logic [1:0][4:0]       gain_prop;
    logic [1:0][31:0]      integral;
    logic [1:0][20:0]      prop;
    logic [1:0][31:0]      prop_term;
    logic [1:0][31:0]      word;
    logic [1:0][15:0]      acc_half;
    logic [1:0][15:0]      reg_half;
    logic [1:0]            acc_carry;
    logic [1:0]            base_carry;
    logic [1:0]            word_carry;
    logic                  closed;

    assign loop_error[0] = 21'($signed(carr_error));
    assign loop_error[1] = code_error;
    assign gain_int      = {ki_code, ki_carr};
    assign gain_prop     = {kp_code, kp_carr};

    // The 32-bit sums go in 16-bit halves, one add per half and cycle. In
    // frame cycle 1 the low halves of the integrator (integrator plus
    // integral term) and of the base (register plus proportional term), in
    // cycle 2 their high halves and the low half of the word (base plus
    // integrator), in cycle 3 the high half of the word. Integrator and
    // register halves and the loop bit are selected into flops the cycle
    // before their use, to keep the channel multiplexers out of the adders'
    // cycle.
    logic [1:0][31:0] slot_acc;
    logic [31:0]      slot_carr;
    logic [31:0]      slot_code;

    assign slot_acc  = loop_acc[slot_age3];
    assign slot_carr = ch_carr_reg[slot_age3];
    assign slot_code = ch_code_reg[slot_age3];

    always_ff @(posedge clk) begin
        closed <= ch_loop[slot_age3];
        reg_half[0] <= frame_cycle[0] ? slot_carr[31:16] : slot_carr[15:0];
        reg_half[1] <= frame_cycle[0] ? slot_code[31:16] : slot_code[15:0];
    end

    for (genvar l = 0; l < 2; l++) begin : g_acc_half
        always_ff @(posedge clk) begin
            acc_half[l] <= frame_cycle[0] ? slot_acc[l][31:16] : slot_acc[l][15:0];
        end
    end

    // An open loop adds neither term, so its word is the register itself
    for (genvar l = 0; l < 2; l++) begin : g_prop
        assign prop_term[l] = closed ? 32'($signed(prop[l])) : 32'd0;
    end

    for (genvar l = 0; l < 2; l++) begin : g_filter
        always_ff @(posedge clk) begin
            case (frame_cycle)
                3'd0: begin
                    integral[l] <= 32'($signed(loop_error[l])) >>> gain_int[l];
                    prop[l]     <= $signed(loop_error[l]) >>> gain_prop[l];
                end
                3'd1: begin
                    {acc_carry[l], integral[l][15:0]} <= {1'b0, acc_half[l]} + {1'b0, integral[l][15:0]};
                    {base_carry[l], word[l][15:0]}    <= {1'b0, reg_half[l]} + {1'b0, prop_term[l][15:0]};
                end
                3'd2: begin
                    integral[l][31:16]                <= acc_half[l] + integral[l][31:16] + {15'd0, acc_carry[l]};
                    word[l][31:16]                    <= reg_half[l] + prop_term[l][31:16] + {15'd0, base_carry[l]};
                    {word_carry[l], word[l][15:0]}    <= {1'b0, word[l][15:0]} + {1'b0, closed ? integral[l][15:0] : 16'd0};
                end
                3'd3: begin
                    word[l][31:16] <= word[l][31:16] + (closed ? integral[l][31:16] : 16'd0) + {15'd0, word_carry[l]};
                end
                default: begin
                end
            endcase
        end
    end

    // Integrators, cleared at every start of their channel. Starts fall on
    // sample edges and integrator writes in frame cycles 2 and 3, so they
    // share the write data: the low half in cycle 2, the high half in cycle 3.
    logic [7:0]       acc_low_load;
    logic [7:0]       acc_high_load;
    logic [1:0][15:0] acc_data;

    for (genvar l = 0; l < 2; l++) begin : g_acc_data
        assign acc_data[l] = sample_strobe ? 16'd0 : (frame_cycle[0] ? integral[l][31:16] : integral[l][15:0]);
    end

    always_comb begin
        acc_low_load  = ch_restart;
        acc_high_load = ch_restart;
        if (live[3] && closed) begin
            acc_low_load[slot_age3]  = acc_low_load[slot_age3] || (frame_cycle == 3'd2);
            acc_high_load[slot_age3] = acc_high_load[slot_age3] || (frame_cycle == 3'd3);
        end
    end

    for (genvar c = 0; c < 8; c++) begin : g_acc
        for (genvar l = 0; l < 2; l++) begin : g_loop
            always_ff @(posedge clk) begin
                if (acc_low_load[c]) begin
                    loop_acc[c][l][15:0] <= acc_data[l];
                end
                if (acc_high_load[c]) begin
                    loop_acc[c][l][31:16] <= acc_data[l];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results, sample edge of s + 4
    // ------------------------------------------------------------------------

    always_comb begin
        upd_strobe = '0;
        upd_strobe[slot_age3] = sample_strobe && live[3];
    end

    assign upd_carr_word = word[0];
    assign upd_code_word = word[1];

    // Newest epoch and bit are used only while the decided count is above 0,
    // but the replicas compare the epoch before they look at the count, so
    // they are reset to keep an unknown out of the bit-buffer selects.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_epoch <= '0;
            newest_bit   <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (upd_strobe[c]) begin
                    newest_epoch[c] <= result[3][10:1];
                    newest_bit[c]   <= result[3][0];
                end
            end
        end
    end

    logic [9:0] decided_next;

    assign decided_next = (decided_count[slot_age3] == DECIDED_LIMIT) ? DECIDED_LIMIT : decided_count[slot_age3] + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided_count <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (ch_restart[c]) begin
                    decided_count[c] <= '0;
                end else if (upd_strobe[c]) begin
                    decided_count[c] <= decided_next;
                end
            end
        end
    end

endmodule
