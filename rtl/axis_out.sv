// ============================================================================
// axis_out.sv    AXI4-Stream master with cut-word fill
// ============================================================================

module axis_out #(
    parameter int NUM_TAPS = 24
) (
    input  logic        clk,
    input  logic        rst_n,

    output logic        fifo_rd_en,
    output logic        fifo_rd_held,
    output logic        fifo_rd_page_end,
    input  logic [31:0] fifo_rd_data,
    input  logic        fifo_rd_valid,
    input  logic        fifo_rd_flush,

    output logic [31:0] m_axis_tdata,
    output logic [2:0]  m_axis_tuser,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready
);

    localparam logic [7:0] LAST_WORD = 8'(NUM_TAPS * 8 - 1);

    // ------------------------------------------------------------------------
    // Word position
    // ------------------------------------------------------------------------

    // Position of the next word to load. A page always enters the FIFO from
    // word 0, so the position follows the stream without a FIFO tag.

    logic [7:0] word;
    logic [1:0] transmitter;
    logic       word_last;

    assign word_last = word == LAST_WORD;

    // ------------------------------------------------------------------------
    // Cut-word fill
    // ------------------------------------------------------------------------

    // After a core reset the word held at the pins is completed, and an open
    // DDM is filled with cut words. The mode lasts until the DDM is closed,
    // even when the core comes back first.

    logic cutting;
    logic stopped;
    logic free;
    logic load_fifo;
    logic load_cut;
    logic from_fifo;

    assign stopped   = cutting || fifo_rd_flush;
    assign free      = !m_axis_tvalid || m_axis_tready;
    assign load_fifo = free && !stopped && fifo_rd_valid;
    assign load_cut  = free && stopped && word != 8'd0;

    // The pins hold the FIFO head, whose pointer moves when it is taken
    assign from_fifo        = m_axis_tvalid && !m_axis_tuser[0] && !cutting;
    assign fifo_rd_held     = from_fifo;
    assign fifo_rd_en       = from_fifo && m_axis_tready;
    assign fifo_rd_page_end = m_axis_tlast && m_axis_tuser[2:1] == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cutting <= 1'b0;
        end else begin
            cutting <= fifo_rd_flush || (cutting && !(free && word == 8'd0));
        end
    end

    // ------------------------------------------------------------------------
    // Stream registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= '0;
            m_axis_tuser  <= '0;
            m_axis_tlast  <= 1'b0;
            word          <= '0;
            transmitter   <= '0;
        end else begin
            if (free) begin
                m_axis_tvalid <= load_fifo || load_cut;
            end
            if (load_fifo || load_cut) begin
                m_axis_tdata <= load_cut ? 32'd0 : fifo_rd_data;
                m_axis_tuser <= {transmitter, load_cut};
                m_axis_tlast <= word_last;
                word         <= word_last ? 8'd0 : word + 8'd1;
                if (word_last) begin
                    transmitter <= transmitter + 2'd1;
                end
            end
            // The next page starts at transmitter 0
            if (free && stopped && word == 8'd0) begin
                transmitter <= '0;
            end
        end
    end

endmodule
