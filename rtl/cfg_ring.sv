// ============================================================================
// cfg_ring.sv    Configuration ring node and ring-side handshake
// ============================================================================

module cfg_ring (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_sof,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_sof,

    output logic        hs_req,
    output logic        hs_write,
    output logic [7:0]  hs_addr,
    output logic [31:0] hs_wdata,
    input  logic        hs_ack,
    input  logic [31:0] hs_rdata,
    input  logic        core_active
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    // ------------------------------------------------------------------------
    // Forwarding pipeline
    // ------------------------------------------------------------------------

    // Stage 0 is the pin register and stage 11 drives the pins, so every byte
    // leaves exactly 12 cycles after it arrives. Byte j of a frame that
    // started at edge 0 sits in stage n - j after edge n.
    logic [11:0]      stage_valid;
    logic [11:0]      stage_sof;
    logic [11:0][7:0] stage_data;

    // Frame check, byte 6 in stage 0 and byte 0 in stage 6
    logic       complete;
    logic [1:0] operation;
    logic       act;

    assign complete  = (stage_valid[6:0] == 7'h7f) && (stage_sof[6:0] == 7'h40);
    assign operation = stage_data[6][7:6];
    assign act       = complete
                    && (stage_data[6][5:0] == 6'h3f)
                    && ((operation == OP_WRITE) || (operation == OP_READ));

    // Results go into bytes 2 to 6 at one edge, six cycles after the check
    logic [2:0] countdown;
    logic       apply;
    logic       reading;
    logic       acked;

    assign apply = (countdown == 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_sof   <= '0;
        end else begin
            stage_valid <= {stage_valid[10:0], ring_in_valid};
            stage_sof   <= {stage_sof[10:0], ring_in_sof};
        end
    end

    always_ff @(posedge clk) begin
        stage_data[0] <= ring_in_data;

        // Hop count
        if (stage_valid[0] && stage_sof[0]) begin
            stage_data[1] <= {stage_data[0][7:6], stage_data[0][5:0] - 6'd1};
        end else begin
            stage_data[1] <= stage_data[0];
        end

        for (int n = 2; n < 7; n++) begin
            stage_data[n] <= stage_data[n-1];
        end

        // Status byte
        if (apply) begin
            stage_data[7] <= {stage_data[6][7:2], !acked, acked};
        end else begin
            stage_data[7] <= stage_data[6];
        end

        // Read word into bytes 2 to 5
        if (apply && reading && acked) begin
            stage_data[8]  <= hs_rdata[7:0];
            stage_data[9]  <= hs_rdata[15:8];
            stage_data[10] <= hs_rdata[23:16];
            stage_data[11] <= hs_rdata[31:24];
        end else begin
            stage_data[8]  <= stage_data[7];
            stage_data[9]  <= stage_data[8];
            stage_data[10] <= stage_data[9];
            stage_data[11] <= stage_data[10];
        end
    end

    assign ring_out_data  = stage_data[11];
    assign ring_out_valid = stage_valid[11];
    assign ring_out_sof   = stage_sof[11];

    // ------------------------------------------------------------------------
    // Handshake, ring side
    // ------------------------------------------------------------------------

    logic ack_seen;
    logic core_seen;

    sync_bits #(
        .WIDTH (2)
    ) u_core_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_async ({hs_ack, core_active}),
        .out_sync ({ack_seen, core_seen})
    );

    // While the core is seen in reset no request is made or kept, and the
    // frame goes on refused.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hs_req    <= 1'b0;
            acked     <= 1'b0;
            reading   <= 1'b0;
            countdown <= '0;
        end else if (act) begin
            hs_req    <= core_seen;
            acked     <= 1'b0;
            reading   <= (operation == OP_READ);
            countdown <= 3'd6;
        end else begin
            if (ack_seen || !core_seen) begin
                hs_req <= 1'b0;
            end
            if (hs_req && ack_seen) begin
                acked <= 1'b1;
            end
            if (countdown != 3'd0) begin
                countdown <= countdown - 3'd1;
            end
        end
    end

    // Held request word, no reset
    always_ff @(posedge clk) begin
        if (act) begin
            hs_write <= (operation == OP_WRITE);
            hs_addr  <= stage_data[5];
            hs_wdata <= {stage_data[4], stage_data[3], stage_data[2], stage_data[1]};
        end
    end

endmodule
