// ============================================================================
// fe_port.sv    West port registers, cadence check and AGC
// ============================================================================

module fe_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        fe_valid,
    input  logic [1:0]  fe_zen_i,
    input  logic [1:0]  fe_zen_q,
    input  logic [1:0]  fe_nad_i,
    input  logic [1:0]  fe_nad_q,
    output logic [5:0]  fe_zen_gain,
    output logic [5:0]  fe_nad_gain,

    input  logic        nxt_ms_first,
    input  logic        nxt_zero,
    output logic        sample_strobe,
    output logic        sample_accept,
    output logic [1:0]  zen_i,
    output logic [1:0]  zen_q,
    output logic [1:0]  nad_i,
    output logic [1:0]  nad_q,
    output logic [15:0] cadence_errors
);

    localparam logic [14:0] AGC_HIGH = 15'd12000;
    localparam logic [14:0] AGC_LOW  = 15'd9000;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic       pin_valid;
    logic [7:0] pin_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= fe_valid;
        end
    end

    // Sample bits are used only beside a valid, so they need no reset
    always_ff @(posedge clk) begin
        pin_sample <= {fe_zen_i, fe_zen_q, fe_nad_i, fe_nad_q};
    end

    // ------------------------------------------------------------------------
    // Cadence check
    // ------------------------------------------------------------------------

    // Cycles to wait before the next valid may be accepted
    logic [2:0] holdoff;
    logic       accept;
    logic       too_early;

    assign accept    = pin_valid && run && (holdoff == 3'd0);
    assign too_early = pin_valid && run && (holdoff != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= '0;
        end else if (accept) begin
            holdoff <= 3'd4;
        end else if (holdoff != 3'd0) begin
            holdoff <= holdoff - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cadence_errors <= '0;
        end else if (too_early && (cadence_errors != 16'hffff)) begin
            cadence_errors <= cadence_errors + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Strobe and held samples
    // ------------------------------------------------------------------------

    // The accepted sample waits one cycle beside the strobe, so that the held
    // samples change at the sample edge that ends the strobe cycle.
    logic [7:0] strobe_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_strobe <= 1'b0;
        end else begin
            sample_strobe <= accept;
        end
    end

    always_ff @(posedge clk) begin
        strobe_sample <= pin_sample;
    end

    // The strobe's next value, for units that keep a copy of the strobe
    // register of their own beside their clock gates
    assign sample_accept = accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {zen_i, zen_q, nad_i, nad_q} <= '0;
        end else if (sample_strobe) begin
            {zen_i, zen_q, nad_i, nad_q} <= strobe_sample;
        end
    end

    // ------------------------------------------------------------------------
    // AGC
    // ------------------------------------------------------------------------

    logic [1:0]  zen_magnitudes;
    logic [1:0]  nad_magnitudes;
    logic [14:0] zen_count;
    logic [14:0] nad_count;
    logic        ms_closed;

    assign zen_magnitudes = {1'b0, strobe_sample[6]} + {1'b0, strobe_sample[4]};
    assign nad_magnitudes = {1'b0, strobe_sample[2]} + {1'b0, strobe_sample[0]};

    // Sample 0 opens the first count without closing one
    assign ms_closed = nxt_ms_first && !nxt_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zen_count <= '0;
            nad_count <= '0;
        end else if (sample_strobe) begin
            if (nxt_ms_first) begin
                zen_count <= {13'd0, zen_magnitudes};
                nad_count <= {13'd0, nad_magnitudes};
            end else begin
                zen_count <= zen_count + {13'd0, zen_magnitudes};
                nad_count <= nad_count + {13'd0, nad_magnitudes};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_zen_gain <= 6'd32;
        end else if (sample_strobe && ms_closed) begin
            if ((zen_count > AGC_HIGH) && (fe_zen_gain != 6'd0)) begin
                fe_zen_gain <= fe_zen_gain - 6'd1;
            end else if ((zen_count < AGC_LOW) && (fe_zen_gain != 6'd63)) begin
                fe_zen_gain <= fe_zen_gain + 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_nad_gain <= 6'd32;
        end else if (sample_strobe && ms_closed) begin
            if ((nad_count > AGC_HIGH) && (fe_nad_gain != 6'd0)) begin
                fe_nad_gain <= fe_nad_gain - 6'd1;
            end else if ((nad_count < AGC_LOW) && (fe_nad_gain != 6'd63)) begin
                fe_nad_gain <= fe_nad_gain + 6'd1;
            end
        end
    end

endmodule
