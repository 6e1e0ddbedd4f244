// ============================================================================
// power_stage.sv    Bin power, DDM read-add-write ring and pages
// ============================================================================

module power_stage #(
    parameter int NUM_TAPS = 24
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             hand_valid,
    input  logic [1:0]       hand_row,
    input  logic [4:0]       hand_tap,
    input  logic [2:0]       hand_bin,
    input  logic [15:0]      hand_i,
    input  logic [15:0]      hand_q,
    input  logic             hand_first_look,
    input  logic             hand_last_look,

    output logic [3:0]       ddm_en,
    output logic [3:0]       ddm_write,
    output logic [3:0][8:0]  ddm_addr,
    output logic [3:0][31:0] ddm_wdata,
    input  logic [3:0][31:0] ddm_rdata,

    output logic             drain_page,
    input  logic             drain_done,
    input  logic             drain_rd_en,
    input  logic [1:0]       drain_rd_bank,
    input  logic [8:0]       drain_rd_addr,
    output logic             drain_rd_grant,

    output logic             page_waiting,
    output logic [15:0]      pages_done,
    output logic [15:0]      pages_dropped
);

    localparam logic [4:0] LAST_TAP = 5'(NUM_TAPS - 1);

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // Each component splits into a signed high and an unsigned low byte:
    // x * x = {h * h, l * l} + (h * l) * 512.

    logic signed [7:0]  i_high;
    logic signed [8:0]  i_low;
    logic signed [7:0]  q_high;
    logic signed [8:0]  q_low;

    assign i_high = hand_i[15:8];
    assign i_low  = $signed({1'b0, hand_i[7:0]});
    assign q_high = hand_q[15:8];
    assign q_low  = $signed({1'b0, hand_q[7:0]});

    logic               square_valid;
    logic [1:0]         square_row;
    logic               square_first;
    logic [30:0]        square_i;
    logic [30:0]        square_q;
    logic signed [15:0] cross_i;
    logic signed [15:0] cross_q;
    logic [14:0]        i_high_square;
    logic [14:0]        q_high_square;
    logic [15:0]        i_low_square;
    logic [15:0]        q_low_square;

    assign i_high_square = 15'(i_high * i_high);
    assign q_high_square = 15'(q_high * q_high);
    assign i_low_square  = hand_i[7:0] * hand_i[7:0];
    assign q_low_square  = hand_q[7:0] * hand_q[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= hand_valid;
        end
    end

    always_ff @(posedge clk) begin
        square_row   <= hand_row;
        square_first <= hand_first_look;
        square_i     <= {i_high_square, i_low_square};
        square_q     <= {q_high_square, q_low_square};
        cross_i      <= 16'(i_high * i_low);
        cross_q      <= 16'(q_high * q_low);
    end

    // Power with rounding, (I * I + Q * Q + 256) >> 9
    logic               power_valid;
    logic [1:0]         power_row;
    logic               power_first;
    logic [22:0]        power;
    logic [31:0]        total;

    // The sum is never negative and below 2^32, so it is formed modulo 2^32
    assign total = 32'(square_i) + 32'(square_q) + (32'(cross_i) << 9) + (32'(cross_q) << 9) + 32'd256;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always_ff @(posedge clk) begin
        power_row   <= square_row;
        power_first <= square_first;
        power       <= 23'(total >> 9);
    end

    // ------------------------------------------------------------------------
    // Pages
    // ------------------------------------------------------------------------

    logic page_active;
    logic pass_end;

    assign pass_end = hand_valid && hand_last_look && hand_row == 2'd3
                      && hand_tap == LAST_TAP && hand_bin == 3'd7;

    assign drain_page = !page_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_active   <= 1'b0;
            page_waiting  <= 1'b0;
            pages_done    <= '0;
            pages_dropped <= '0;
        end else begin
            if (drain_done) begin
                page_waiting <= 1'b0;
            end
            if (pass_end && !page_waiting) begin
                page_active  <= !page_active;
                page_waiting <= 1'b1;
                pages_done   <= pages_done + 16'd1;
            end
            if (pass_end && page_waiting && pages_dropped != 16'hffff) begin
                pages_dropped <= pages_dropped + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // DDM ring and drain grant
    // ------------------------------------------------------------------------

    // A bank's port register is loaded with the read as the word enters the
    // squares and with the write two edges later. The edge between is kept
    // from the drain, so the address needs no second copy.

    logic [3:0] bank_busy;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic hand_here;
        logic write_here;
        logic drain_here;

        assign hand_here  = hand_valid && hand_row == 2'(b);
        assign write_here = power_valid && power_row == 2'(b);
        assign drain_here = drain_rd_en && drain_rd_bank == 2'(b) && !bank_busy[b];

        assign bank_busy[b] = hand_here || (square_valid && square_row == 2'(b)) || write_here;

        // A first look is written without a read
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ddm_en[b]    <= 1'b0;
                ddm_write[b] <= 1'b0;
            end else begin
                ddm_en[b]    <= (hand_here && !hand_first_look) || write_here || drain_here;
                ddm_write[b] <= write_here;
            end
        end

        always_ff @(posedge clk) begin
            if (hand_here) begin
                ddm_addr[b] <= {page_active, hand_tap, hand_bin};
            end else if (drain_here) begin
                ddm_addr[b] <= drain_rd_addr;
            end
        end
    end

    assign drain_rd_grant = drain_rd_en && !bank_busy[drain_rd_bank];

    // Read words are captured with no logic in front, because they arrive
    // after the falling edge, and added in the next cycle. Drain reads are
    // captured too and never used here.
    logic [3:0][31:0] ddm_word;
    logic [22:0]      addend;
    logic             addend_first;
    logic [1:0]       addend_row;

    always_ff @(posedge clk) begin
        ddm_word     <= ddm_rdata;
        addend       <= power;
        addend_first <= power_first;
        addend_row   <= power_row;
    end

    // Every bank is given the sum, and only the bank written stores it
    logic [31:0] old;

    assign old       = addend_first ? 32'd0 : ddm_word[addend_row];
    assign ddm_wdata = {4{old + 32'(addend)}};

endmodule
