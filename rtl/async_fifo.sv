// ============================================================================
// async_fifo.sv    Gray-pointer FIFO with per-side reset flags
// ============================================================================

module async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 16
) (
    input  logic                     wr_clk,
    input  logic                     wr_rst_n,
    input  logic                     wr_en,
    input  logic [WIDTH-1:0]         wr_data,
    output logic [$clog2(DEPTH):0]   wr_count,
    output logic                     wr_flush,
    output logic                     wr_page_taken,

    input  logic                     rd_clk,
    input  logic                     rd_rst_n,
    input  logic                     rd_en,
    input  logic                     rd_held,
    input  logic                     rd_page_end,
    output logic [WIDTH-1:0]         rd_data,
    output logic                     rd_valid,
    output logic                     rd_flush
);

    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int PTR_BITS  = ADDR_BITS + 1;

    function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
        for (int i = 0; i < PTR_BITS; i++) begin
            to_binary[i] = ^(gray >> i);
        end
    endfunction

    logic [WIDTH-1:0]     storage [DEPTH];

    logic                 wr_alive;
    logic [PTR_BITS-1:0]  wr_gray;
    logic [PTR_BITS-1:0]  wr_binary;
    logic [PTR_BITS-1:0]  rd_gray_wr;
    logic                 rd_alive_wr;
    logic                 page_toggle_wr;
    logic                 page_seen;

    logic                 rd_alive;
    logic [PTR_BITS-1:0]  rd_gray;
    logic [PTR_BITS-1:0]  rd_binary;
    logic [PTR_BITS-1:0]  rd_count;
    logic [PTR_BITS-1:0]  wr_gray_rd;
    logic                 wr_alive_rd;
    logic [ADDR_BITS-1:0] rd_addr;
    logic [1:0]           core_alive_rd;
    logic                 page_toggle;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    sync_bits #(
        .WIDTH  (PTR_BITS),
        .STAGES (2)
    ) u_rd_gray_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .in_async (rd_gray),
        .out_sync (rd_gray_wr)
    );

    // The stream-alive flag crosses two stages behind the page-end toggle,
    // so the write side learns that a page's last word was taken before it
    // sees a stream reset that came after.
    sync_bits #(
        .WIDTH  (1),
        .STAGES (4)
    ) u_rd_alive_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .in_async (rd_alive),
        .out_sync (rd_alive_wr)
    );

    sync_bits #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_page_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .in_async (page_toggle),
        .out_sync (page_toggle_wr)
    );

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            page_seen <= 1'b0;
        end else begin
            page_seen <= page_toggle_wr;
        end
    end

    assign wr_flush      = !rd_alive_wr;
    assign wr_page_taken = page_toggle_wr != page_seen;
    assign wr_binary     = to_binary(wr_gray);
    assign wr_count      = wr_binary - to_binary(rd_gray_wr);

    // The writer keeps its own count of free words, so no full check here
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_alive <= 1'b0;
            wr_gray  <= '0;
        end else begin
            wr_alive <= 1'b1;
            if (wr_flush) begin
                wr_gray <= '0;
            end else if (wr_en) begin
                wr_gray <= to_gray(wr_binary + PTR_BITS'(1));
            end
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_flush) begin
            storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The write pointer crosses two stages behind the core-alive flag, so a
    // core reset stops the reader before the cleared pointer arrives.
    sync_bits #(
        .WIDTH  (PTR_BITS),
        .STAGES (4)
    ) u_wr_gray_sync (
        .clk      (rd_clk),
        .rst_n    (rd_rst_n),
        .in_async (wr_gray),
        .out_sync (wr_gray_rd)
    );

    sync_bits #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_wr_alive_sync (
        .clk      (rd_clk),
        .rst_n    (rd_rst_n),
        .in_async (wr_alive),
        .out_sync (wr_alive_rd)
    );

    assign rd_flush  = !wr_alive_rd;
    assign rd_binary = to_binary(rd_gray);
    assign rd_count  = to_binary(wr_gray_rd) - rd_binary;

    // A reader that holds the head word looks one word further
    assign rd_addr  = rd_binary[ADDR_BITS-1:0] + ADDR_BITS'(rd_held);
    assign rd_data  = storage[rd_addr];
    assign rd_valid = rd_count > PTR_BITS'(rd_held);

    // Page-end toggle. A stream reset must not clear it, since it carries
    // the one fact that the reset would destroy, so it has no reset and is
    // cleared by the core-in-reset flag on a synchronizer of its own.
    always_ff @(posedge rd_clk) begin
        core_alive_rd <= {core_alive_rd[0], wr_alive};
        if (!core_alive_rd[1]) begin
            page_toggle <= 1'b0;
        end else if (rd_en && rd_page_end && !rd_flush) begin
            page_toggle <= !page_toggle;
        end
    end

    // The pointer moves only when the stream takes a word
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_alive <= 1'b0;
            rd_gray  <= '0;
        end else begin
            rd_alive <= 1'b1;
            if (rd_flush) begin
                rd_gray <= '0;
            end else if (rd_en) begin
                rd_gray <= to_gray(rd_binary + PTR_BITS'(1));
            end
        end
    end

endmodule
