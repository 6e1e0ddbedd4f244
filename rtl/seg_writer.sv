// ============================================================================
// seg_writer.sv    Segment dumps into the segment buffer
// ============================================================================

module seg_writer #(
    parameter int NUM_TAPS = 24
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             cur_seg_last,
    input  logic             cur_seg_half,
    input  logic [3:0]       cur_seg_index,
    input  logic             sample_strobe,
    input  logic [3:0]       hold_valid,
    input  logic [3:0][14:0] hold_sum,
    output logic [3:0]       hold_shift,
    input  logic             rd_en,
    input  logic [7:0]       rd_addr,
    output logic             rd_grant,
    output logic             seg_done,
    output logic             seg_done_half,
    output logic [3:0]       seg_done_index,
    output logic             mem_en,
    output logic             mem_write,
    output logic [7:0]       mem_addr,
    output logic [31:0]      mem_wdata
);

    localparam logic [4:0] LAST_TAP = 5'(NUM_TAPS - 1);

    // ------------------------------------------------------------------------
    // Segment just ended
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_done_half  <= 1'b0;
            seg_done_index <= '0;
        end else if (sample_strobe && cur_seg_last) begin
            seg_done_half  <= cur_seg_half;
            seg_done_index <= cur_seg_index;
        end
    end

    // ------------------------------------------------------------------------
    // Hold chain reads
    // ------------------------------------------------------------------------

    // A chain gives Q then I of each tap, one a cycle, and the word is
    // written after its I, so writes fall in every other cycle and a Doppler
    // read never waits more than one. A row starts when its hold flag is set.
    logic [1:0] row;
    logic [4:0] tap;
    logic       take_i;
    logic       taking;
    logic [1:0] next_row;
    logic [4:0] next_tap;
    logic       next_take_i;

    always_comb begin
        next_row    = row;
        next_tap    = tap;
        next_take_i = take_i;
        if (taking) begin
            next_take_i = !take_i;
            if (take_i) begin
                if (tap == LAST_TAP) begin
                    next_tap = '0;
                    next_row = row + 2'd1;
                end else begin
                    next_tap = tap + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row    <= '0;
            tap    <= '0;
            take_i <= 1'b0;
            taking <= 1'b0;
        end else begin
            row    <= next_row;
            tap    <= next_tap;
            take_i <= next_take_i;
            taking <= (next_tap != 5'd0) || next_take_i || hold_valid[next_row];
        end
    end

    assign hold_shift = taking ? (4'b0001 << row) : 4'b0000;

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    logic [14:0] q_sum;
    logic        write_pending;
    logic [6:0]  write_slot;
    logic [31:0] write_word;
    logic [14:0] row_sum;

    assign row_sum = hold_sum[row];

    always_ff @(posedge clk) begin
        if (taking && !take_i) begin
            q_sum <= row_sum;
        end
        if (taking && take_i) begin
            write_word <= {row_sum[14], row_sum, q_sum[14], q_sum};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_slot    <= '0;
            seg_done      <= 1'b0;
        end else begin
            write_pending <= taking && take_i;
            if (taking && take_i) begin
                write_slot <= {row, tap};
            end
            seg_done <= write_pending && (write_slot == {2'd3, LAST_TAP});
        end
    end

    // ------------------------------------------------------------------------
    // Port 0
    // ------------------------------------------------------------------------

    assign rd_grant  = rd_en && !write_pending;
    assign mem_en    = write_pending || rd_en;
    assign mem_write = write_pending;
    assign mem_addr  = write_pending ? {seg_done_half, write_slot} : rd_addr;
    assign mem_wdata = write_word;

endmodule
