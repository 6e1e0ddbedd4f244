// ============================================================================
// time_base.sv    Sample, segment, millisecond and page counters
// ============================================================================

module time_base (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  looks,
    input  logic        sample_strobe,

    output logic [2:0]  frame_cycle,
    output logic [9:0]  cur_seg_sample,
    output logic [3:0]  cur_seg_index,
    output logic        cur_seg_half,
    output logic        cur_seg_last,
    output logic [2:0]  cur_slot,
    output logic [31:0] cur_ms,
    output logic        nxt_zero,
    output logic        nxt_ms_first,
    output logic        next_ms_first,
    output logic        nxt_page_first,
    output logic        prev_ms_valid,
    output logic        prev_ms_first_look,
    output logic        prev_ms_last_look
);

    localparam logic [9:0] SEGMENT_LAST = 10'd1022;

    // ------------------------------------------------------------------------
    // Frame cycle
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= 3'd4;
        end else if (sample_strobe) begin
            frame_cycle <= 3'd0;
        end else if (frame_cycle != 3'd4) begin
            frame_cycle <= frame_cycle + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Segment and millisecond position
    // ------------------------------------------------------------------------

    // The millisecond count steps in two halves, with the carry between them
    // prepared at the step before.
    logic       ms_low_full;
    logic [9:0] next_seg_sample;
    logic [3:0] next_seg_index;
    logic       next_seg_last;
    logic       next_ms_last;

    always_comb begin
        if (nxt_zero || cur_seg_last) begin
            next_seg_sample = '0;
        end else begin
            next_seg_sample = cur_seg_sample + 10'd1;
        end

        if (nxt_zero) begin
            next_seg_index = '0;
        end else if (cur_seg_last) begin
            next_seg_index = cur_seg_index + 4'd1;
        end else begin
            next_seg_index = cur_seg_index;
        end
    end

    assign next_seg_last = (next_seg_sample == SEGMENT_LAST);
    assign next_ms_last  = next_seg_last && (next_seg_index == 4'd15);
    assign next_ms_first = next_ms_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_seg_sample <= '0;
            cur_seg_index  <= '0;
            cur_seg_last   <= 1'b0;
            cur_slot       <= '0;
            cur_ms         <= '0;
            ms_low_full    <= 1'b0;
            nxt_zero       <= 1'b1;
            nxt_ms_first   <= 1'b1;
        end else if (sample_strobe) begin
            cur_seg_sample <= next_seg_sample;
            cur_seg_index  <= next_seg_index;
            cur_seg_last   <= next_seg_last;
            cur_slot       <= nxt_zero ? 3'd0 : cur_slot + 3'd1;
            nxt_zero       <= 1'b0;
            nxt_ms_first   <= next_ms_last;
            if (nxt_ms_first && !nxt_zero) begin
                cur_ms[15:0]  <= cur_ms[15:0] + 16'd1;
                cur_ms[31:16] <= cur_ms[31:16] + {15'd0, ms_low_full};
                ms_low_full   <= (cur_ms[15:0] == 16'hfffe);
            end
        end
    end

    assign cur_seg_half = cur_seg_index[0];

    // ------------------------------------------------------------------------
    // Looks and pages
    // ------------------------------------------------------------------------

    // Milliseconds left in the page after the current one; LOOKS is taken
    // only at a page start.
    logic [9:0] looks_left;
    logic       first_look;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            looks_left         <= '0;
            first_look         <= 1'b0;
            nxt_page_first     <= 1'b1;
            prev_ms_valid      <= 1'b0;
            prev_ms_first_look <= 1'b0;
            prev_ms_last_look  <= 1'b0;
        end else if (sample_strobe) begin
            if (nxt_page_first) begin
                looks_left <= looks - 10'd1;
                first_look <= 1'b1;
            end else if (nxt_ms_first) begin
                looks_left <= looks_left - 10'd1;
                first_look <= 1'b0;
            end
            if (nxt_ms_first && !nxt_zero) begin
                prev_ms_valid      <= 1'b1;
                prev_ms_first_look <= first_look;
                prev_ms_last_look  <= nxt_page_first;
            end
            nxt_page_first <= next_ms_last && (looks_left == 10'd0);
        end
    end

endmodule
