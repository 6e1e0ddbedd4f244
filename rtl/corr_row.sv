// ============================================================================
// corr_row.sv    Nadir wipe-off, replica delay line and correlators
// ============================================================================

module corr_row #(
    parameter int NUM_TAPS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sample_strobe,
    input  logic [2:0]  frame_cycle,
    input  logic        nxt_zero,
    input  logic        cur_seg_last,
    input  logic [1:0]  nad_i,
    input  logic [1:0]  nad_q,
    input  logic        rep_value,
    input  logic [2:0]  rep_carrier,
    output logic        hold_valid,
    output logic [14:0] hold_sum,
    input  logic        hold_shift
);

    localparam int GROUP_TAPS = 6;
    localparam int NUM_GROUPS = (NUM_TAPS + GROUP_TAPS - 1) / GROUP_TAPS;

    // ------------------------------------------------------------------------
    // Alignment with the replica
    // ------------------------------------------------------------------------

    // The replica value and carrier lag the sample stream by two samples, so
    // the nadir sample and the segment flag are delayed to match. Frames 0
    // and 1 carry no sample of the row.
    logic [1:0] nad_i_d1;
    logic [1:0] nad_q_d1;
    logic [1:0] nad_i_d2;
    logic [1:0] nad_q_d2;
    logic       seg_last_d1;
    logic       seg_last_d2;
    logic       running_d1;
    logic       running_d2;

    logic sample_clk;

    clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (sample_strobe),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        nad_i_d1 <= nad_i;
        nad_q_d1 <= nad_q;
        nad_i_d2 <= nad_i_d1;
        nad_q_d2 <= nad_q_d1;
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_last_d1 <= 1'b0;
            seg_last_d2 <= 1'b0;
            running_d1  <= 1'b0;
            running_d2  <= 1'b0;
        end else begin
            seg_last_d1 <= cur_seg_last;
            seg_last_d2 <= seg_last_d1;
            running_d1  <= !nxt_zero;
            running_d2  <= running_d1;
        end
    end

    // ------------------------------------------------------------------------
    // Carrier wipe-off
    // ------------------------------------------------------------------------

    function automatic logic signed [2:0] level(input logic [1:0] code);
        level = code[0] ? 3'sd3 : 3'sd1;
        if (code[1]) begin
            level = -level;
        end
    endfunction

    function automatic logic signed [2:0] cos8(input logic [2:0] phase);
        case (phase)
            3'd0, 3'd7: cos8 = 3'sd3;
            3'd1, 3'd6: cos8 = 3'sd1;
            3'd2, 3'd5: cos8 = -3'sd1;
            default:    cos8 = -3'sd3;
        endcase
    endfunction

    function automatic logic signed [2:0] sin8(input logic [2:0] phase);
        case (phase)
            3'd0, 3'd3: sin8 = 3'sd1;
            3'd1, 3'd2: sin8 = 3'sd3;
            3'd4, 3'd7: sin8 = -3'sd1;
            default:    sin8 = -3'sd3;
        endcase
    endfunction

    logic signed [4:0] sample_i;
    logic signed [4:0] sample_q;
    logic signed [4:0] carrier_cos;
    logic signed [4:0] carrier_sin;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;

    assign sample_i    = 5'(level(nad_i_d2));
    assign sample_q    = 5'(level(nad_q_d2));
    assign carrier_cos = 5'(cos8(rep_carrier));
    assign carrier_sin = 5'(sin8(rep_carrier));
    assign mixed_i     = sample_i * carrier_cos + sample_q * carrier_sin;
    assign mixed_q     = sample_q * carrier_cos - sample_i * carrier_sin;

    // ------------------------------------------------------------------------
    // Row broadcast
    // ------------------------------------------------------------------------

    // Each pair of taps shares one adder over four edges a frame, at the
    // ends of frame cycles 1, 2, 3 and the first cycle 4: Q' and I' of the
    // first tap, then Q' and I' of the second. The group copies of the
    // operand load every cycle from inputs that hold for the frame.
    logic [4:0] operand;
    logic       acc_go;
    logic       line_go;

    assign operand = ((frame_cycle == 3'd0) || (frame_cycle == 3'd2)) ? mixed_q : mixed_i;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_go  <= 1'b0;
            line_go <= 1'b0;
        end else begin
            acc_go  <= (frame_cycle <= 3'd3) && running_d2;
            line_go <= (frame_cycle == 3'd3) && running_d2;
        end
    end

    logic [4:0] group_operand [NUM_GROUPS];
    logic       group_second  [NUM_GROUPS];
    logic       dump          [NUM_GROUPS];
    logic       acc_clk       [NUM_GROUPS];
    logic       line_clk      [NUM_GROUPS];
    logic       hold_clk      [NUM_GROUPS];

    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
        logic [4:0] copy_operand;
        logic       copy_second;
        logic       copy_dump;

        always_ff @(posedge clk) begin
            copy_operand <= operand;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                copy_second <= 1'b0;
                copy_dump   <= 1'b0;
            end else begin
                copy_second <= (frame_cycle == 3'd2) || (frame_cycle == 3'd3);
                copy_dump   <= (frame_cycle <= 3'd3) && running_d2 && seg_last_d2;
            end
        end

        clock_gate u_acc_gate (
            .clk     (clk),
            .enable  (acc_go),
            .scan_en (scan_en),
            .gclk    (acc_clk[g])
        );

        clock_gate u_line_gate (
            .clk     (clk),
            .enable  (line_go),
            .scan_en (scan_en),
            .gclk    (line_clk[g])
        );

        clock_gate u_hold_gate (
            .clk     (clk),
            .enable  (copy_dump || hold_shift),
            .scan_en (scan_en),
            .gclk    (hold_clk[g])
        );

        assign group_operand[g] = copy_operand;
        assign group_second[g]  = copy_second;
        assign dump[g]          = copy_dump;
    end

    // ------------------------------------------------------------------------
    // Replica delay line, four samples a tap
    // ------------------------------------------------------------------------

    logic [NUM_TAPS-1:0] tap_x;

    assign tap_x[0] = rep_value;

    for (genvar k = 1; k < NUM_TAPS; k++) begin : g_line
        logic [3:0] line;

        always_ff @(posedge line_clk[k / GROUP_TAPS] or negedge rst_n) begin
            if (!rst_n) begin
                line <= '0;
            end else begin
                line <= {line[2:0], tap_x[k-1]};
            end
        end

        assign tap_x[k] = line[3];
    end

    // ------------------------------------------------------------------------
    // Correlator pairs
    // ------------------------------------------------------------------------

    // Adds value or -value: the carry-in rides on a padding bit, so each sum
    // is one adder.
    function automatic logic [14:0] correlate(input logic [14:0] sum, input logic [4:0] value,
                                              input logic negate);
        logic [4:0] operand_in;
        logic       unused_pad;
        operand_in = value ^ {5{negate}};
        {correlate, unused_pad} = {sum, 1'b1} + {{10{operand_in[4]}}, operand_in, negate};
    endfunction

    // With an odd tap count the last pair repeats its tap, and the writer
    // never reads that copy.
    localparam int NUM_PAIRS = (NUM_TAPS + 1) / 2;

    logic [14:0] pair_head [NUM_PAIRS];

    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
        localparam int G      = (2 * p) / GROUP_TAPS;
        localparam int FIRST  = 2 * p;
        localparam int SECOND = (2 * p + 1 < NUM_TAPS) ? 2 * p + 1 : 2 * p;
        localparam int NEXT   = (p == NUM_PAIRS - 1) ? p : p + 1;

        // The four sums rotate through the adder and are back in place after
        // the fourth edge: ring[3] is Q of the first tap at the start of a
        // frame, ring[2] its I, ring[1] Q of the second tap, ring[0] its I.
        logic [14:0] ring [4];
        logic [14:0] sum;
        logic        negate;

        assign negate = group_second[G] ? tap_x[SECOND] : tap_x[FIRST];
        assign sum    = correlate(ring[3], group_operand[G], negate);

        always_ff @(posedge acc_clk[G] or negedge rst_n) begin
            if (!rst_n) begin
                for (int j = 0; j < 4; j++) begin
                    ring[j] <= '0;
                end
            end else begin
                ring[0] <= dump[G] ? 15'd0 : sum;
                for (int j = 1; j < 4; j++) begin
                    ring[j] <= ring[j-1];
                end
            end
        end

        // Hold chain in the order Q, I of the first tap, Q, I of the second,
        // towards the head at pair 0
        logic [14:0] hold [4];

        always_ff @(posedge hold_clk[G]) begin
            for (int j = 0; j < 3; j++) begin
                hold[j] <= hold[j+1];
            end
            hold[3] <= dump[G] ? sum : pair_head[NEXT];
        end

        assign pair_head[p] = hold[0];
    end

    // ------------------------------------------------------------------------
    // Chain head
    // ------------------------------------------------------------------------

    // The flag rises with the last of the four dump edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (dump[0] && (frame_cycle == 3'd4)) begin
            hold_valid <= 1'b1;
        end else if (hold_shift) begin
            hold_valid <= 1'b0;
        end
    end

    assign hold_sum = pair_head[0];

endmodule
