// ============================================================================
// ddm_drain.sv    Reads the waiting DDM page into the stream FIFO
// ============================================================================

module ddm_drain #(
    parameter int NUM_TAPS = 24
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             page_waiting,
    input  logic             drain_page,
    output logic             drain_done,

    output logic             rd_en,
    output logic [1:0]       rd_bank,
    output logic [8:0]       rd_addr,
    input  logic             rd_grant,
    input  logic [3:0][31:0] ddm_rdata,

    output logic             fifo_wr_en,
    output logic [31:0]      fifo_wr_data,
    input  logic [4:0]       fifo_wr_count,
    input  logic             fifo_wr_flush,
    input  logic             fifo_page_taken
);

    localparam logic [4:0] LAST_TAP = 5'(NUM_TAPS - 1);

    // A granted read reaches the FIFO three edges later, so at most three
    // words are on their way when the next read is asked for.
    localparam logic [4:0] ROOM_LIMIT = 5'd12;

    // ------------------------------------------------------------------------
    // Read order: transmitter, tap, bin
    // ------------------------------------------------------------------------

    logic [1:0] transmitter;
    logic [4:0] tap;
    logic [2:0] bin;
    logic       issued;
    logic       granted;
    logic       last_word;

    assign rd_en   = page_waiting && !issued && !fifo_wr_flush && fifo_wr_count <= ROOM_LIMIT;
    assign rd_bank = transmitter;
    assign rd_addr = {drain_page, tap, bin};

    assign granted   = rd_en && rd_grant;
    assign last_word = transmitter == 2'd3 && tap == LAST_TAP && bin == 3'd7;

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic [1:0] port_bank;
    logic       read_valid;
    logic [1:0] read_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            read_valid <= 1'b0;
            fifo_wr_en <= 1'b0;
        end else begin
            port_valid <= granted;
            read_valid <= port_valid;
            fifo_wr_en <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_bank    <= transmitter;
        read_bank    <= port_bank;
        fifo_wr_data <= ddm_rdata[read_bank];
    end

    // ------------------------------------------------------------------------
    // Page end
    // ------------------------------------------------------------------------

    // The stream side reports the taking of a page's last word through a
    // toggle that a stream reset leaves alone, and that report always
    // arrives ahead of the stream-reset flag. The FIFO count cannot serve,
    // because a cleared read pointer reads as empty too.
    assign drain_done = page_waiting && issued && fifo_page_taken;

    // A stream reset restarts the page from word 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transmitter <= '0;
            tap         <= '0;
            bin         <= '0;
            issued      <= 1'b0;
        end else if (fifo_wr_flush) begin
            transmitter <= '0;
            tap         <= '0;
            bin         <= '0;
            issued      <= 1'b0;
        end else if (granted) begin
            bin <= bin + 3'd1;
            if (bin == 3'd7) begin
                tap <= (tap == LAST_TAP) ? 5'd0 : tap + 5'd1;
            end
            if (bin == 3'd7 && tap == LAST_TAP) begin
                transmitter <= transmitter + 2'd1;
            end
            if (last_word) begin
                issued <= 1'b1;
            end
        end else if (drain_done) begin
            issued <= 1'b0;
        end
    end

endmodule
