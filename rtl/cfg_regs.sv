// ============================================================================
// cfg_regs.sv    Register file, settings in effect and status
// ============================================================================

module cfg_regs #(
    parameter int NUM_TAPS = 24
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             hs_req,
    input  logic             hs_write,
    input  logic [7:0]       hs_addr,
    input  logic [31:0]      hs_wdata,
    output logic             hs_ack,
    output logic [31:0]      hs_rdata,
    output logic             core_active,

    input  logic             sample_strobe,
    input  logic             nxt_zero,
    input  logic             nxt_ms_first,
    input  logic             nxt_page_first,

    output logic             run,
    output logic [9:0]       looks,
    output logic [5:0]       doppler_step,
    output logic [4:0]       kp_carr,
    output logic [4:0]       ki_carr,
    output logic [4:0]       kp_code,
    output logic [4:0]       ki_code,

    output logic [7:0]       ch_enable,
    output logic [7:0]       ch_loop,
    output logic [7:0][4:0]  ch_prn,
    output logic [7:0][31:0] ch_carr,
    output logic [7:0][31:0] ch_code,
    output logic [7:0][31:0] ch_phase,
    output logic [7:0]       ch_pending,

    output logic [3:0][2:0]  rep_sel,
    output logic [3:0][31:0] rep_delay,
    output logic [3:0][31:0] rep_doppler,

    input  logic [31:0]      cur_ms,
    input  logic [15:0]      cadence_errors,
    input  logic [15:0]      pages_done,
    input  logic [15:0]      pages_dropped,
    input  logic             page_waiting,
    input  logic [15:0]      engine_cycles,
    input  logic [7:0][18:0] prompt_i,
    input  logic [7:0][18:0] prompt_q
);

    localparam logic [7:0] ADDR_ID             = 8'h00;
    localparam logic [7:0] ADDR_CONTROL        = 8'h01;
    localparam logic [7:0] ADDR_LOOKS          = 8'h02;
    localparam logic [7:0] ADDR_DOPPLER_STEP   = 8'h03;
    localparam logic [7:0] ADDR_LOOP_GAIN      = 8'h04;
    localparam logic [7:0] ADDR_STATUS         = 8'h08;
    localparam logic [7:0] ADDR_CADENCE_ERRORS = 8'h09;
    localparam logic [7:0] ADDR_PAGES_DONE     = 8'h0a;
    localparam logic [7:0] ADDR_PAGES_DROPPED  = 8'h0b;
    localparam logic [7:0] ADDR_TIME_MS        = 8'h0c;
    localparam logic [7:0] ADDR_ENGINE_CYCLES  = 8'h0d;

    localparam logic [31:0] ID_VALUE = {16'hdd30, 8'h01, 8'(NUM_TAPS)};

    // ------------------------------------------------------------------------
    // Handshake, core side
    // ------------------------------------------------------------------------

    // The address and direction are copied once the request is seen, so the
    // decoders start from core flops. The write data stays on the held word.
    logic       req_seen;
    logic       access;
    logic       access_write;
    logic [7:0] access_addr;

    sync_bits u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_async (hs_req),
        .out_sync (req_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access      <= 1'b0;
            hs_ack      <= 1'b0;
            core_active <= 1'b0;
        end else begin
            access      <= req_seen && !hs_ack && !access;
            core_active <= 1'b1;
            if (access) begin
                hs_ack <= 1'b1;
            end else if (!req_seen) begin
                hs_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (req_seen && !hs_ack && !access) begin
            access_write <= hs_write;
            access_addr  <= hs_addr;
        end
    end

    // Channel registers at 0x10 to 0x2f, prompt pairs at 0x30, replicas at 0x40
    logic       write_strobe;
    logic       channel_access;
    logic       prompt_access;
    logic       replica_access;
    logic [2:0] channel;
    logic [1:0] replica;

    assign write_strobe   = access && access_write;
    assign channel_access = (access_addr[7:6] == 2'b00) && (access_addr[5] != access_addr[4]);
    assign prompt_access  = (access_addr[7:4] == 4'h3);
    assign replica_access = (access_addr[7:4] == 4'h4);
    assign channel        = {access_addr[5], access_addr[3:2]};
    assign replica        = access_addr[3:2];

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    logic [9:0] looks_written;

    assign looks_written = hs_wdata[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run          <= 1'b0;
            looks        <= 10'd1000;
            doppler_step <= 6'd2;
            kp_carr      <= 5'd8;
            ki_carr      <= 5'd14;
            kp_code      <= 5'd12;
            ki_code      <= 5'd18;
        end else if (write_strobe) begin
            case (access_addr)
                ADDR_CONTROL: begin
                    if (hs_wdata[0]) begin
                        run <= 1'b1;
                    end
                end
                ADDR_LOOKS: begin
                    if ((looks_written != 10'd0) && (looks_written <= 10'd1000)) begin
                        looks <= looks_written;
                    end
                end
                ADDR_DOPPLER_STEP: begin
                    doppler_step <= hs_wdata[5:0];
                end
                ADDR_LOOP_GAIN: begin
                    kp_carr <= hs_wdata[4:0];
                    ki_carr <= hs_wdata[12:8];
                    kp_code <= hs_wdata[20:16];
                    ki_code <= hs_wdata[28:24];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    logic [7:0] ch_loop_written;
    logic       ms_edge;

    assign ms_edge = sample_strobe && nxt_ms_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_enable       <= '0;
            ch_loop_written <= '0;
            ch_prn          <= '0;
            ch_carr         <= '0;
            ch_code         <= '0;
            ch_phase        <= '0;
        end else if (write_strobe && channel_access) begin
            case (access_addr[1:0])
                2'd0: begin
                    ch_enable[channel]       <= hs_wdata[0];
                    ch_loop_written[channel] <= hs_wdata[1];
                    ch_prn[channel]          <= hs_wdata[12:8];
                end
                2'd1: begin
                    ch_carr[channel] <= hs_wdata;
                end
                2'd2: begin
                    ch_code[channel] <= hs_wdata;
                end
                default: begin
                    ch_phase[channel] <= hs_wdata;
                end
            endcase
        end
    end

    // A control write while running restarts the channel at the next
    // millisecond boundary, where the loop bit takes effect with it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_pending <= '0;
            ch_loop    <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (sample_strobe && (nxt_zero || (nxt_ms_first && ch_pending[c]))) begin
                    ch_loop[c] <= ch_loop_written[c];
                end
                if (write_strobe && channel_access && (access_addr[1:0] == 2'd0) && (channel == 3'(c)) && run) begin
                    ch_pending[c] <= 1'b1;
                end else if (ms_edge) begin
                    ch_pending[c] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Replica registers
    // ------------------------------------------------------------------------

    logic [3:0][2:0]  rep_sel_written;
    logic [3:0][31:0] rep_delay_written;
    logic [3:0][31:0] rep_doppler_written;
    logic [3:0]       rep_sel_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 4; r++) begin
                rep_sel_written[r] <= 3'(r);
            end
            rep_delay_written   <= '0;
            rep_doppler_written <= '0;
        end else if (write_strobe && replica_access) begin
            case (access_addr[1:0])
                2'd0: begin
                    rep_sel_written[replica] <= hs_wdata[2:0];
                end
                2'd1: begin
                    rep_delay_written[replica] <= hs_wdata;
                end
                2'd2: begin
                    rep_doppler_written[replica] <= hs_wdata;
                end
                default: begin
                end
            endcase
        end
    end

    // A channel change waits for the page start and holds back the offset and
    // Doppler word with it, so that every DDM holds one transmitter.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 4; r++) begin
                rep_sel[r] <= 3'(r);
            end
            rep_delay       <= '0;
            rep_doppler     <= '0;
            rep_sel_pending <= '0;
        end else begin
            for (int r = 0; r < 4; r++) begin
                if (sample_strobe && nxt_page_first) begin
                    rep_sel[r]     <= rep_sel_written[r];
                    rep_delay[r]   <= rep_delay_written[r];
                    rep_doppler[r] <= rep_doppler_written[r];
                end else if (ms_edge && !rep_sel_pending[r]) begin
                    rep_delay[r]   <= rep_delay_written[r];
                    rep_doppler[r] <= rep_doppler_written[r];
                end
                if (write_strobe && replica_access && (access_addr[1:0] == 2'd0) && (replica == 2'(r)) && run) begin
                    rep_sel_pending[r] <= 1'b1;
                end else if (sample_strobe && nxt_page_first) begin
                    rep_sel_pending[r] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (channel_access) begin
            case (access_addr[1:0])
                2'd0:    read_value = {19'd0, ch_prn[channel], 6'd0, ch_loop_written[channel], ch_enable[channel]};
                2'd1:    read_value = ch_carr[channel];
                2'd2:    read_value = ch_code[channel];
                default: read_value = ch_phase[channel];
            endcase
        end else if (prompt_access) begin
            if (access_addr[0]) begin
                read_value = 32'($signed(prompt_q[access_addr[3:1]]));
            end else begin
                read_value = 32'($signed(prompt_i[access_addr[3:1]]));
            end
        end else if (replica_access) begin
            case (access_addr[1:0])
                2'd0:    read_value = {29'd0, rep_sel_written[replica]};
                2'd1:    read_value = rep_delay_written[replica];
                2'd2:    read_value = rep_doppler_written[replica];
                default: read_value = '0;
            endcase
        end else begin
            case (access_addr)
                ADDR_ID:             read_value = ID_VALUE;
                ADDR_CONTROL:        read_value = {31'd0, run};
                ADDR_LOOKS:          read_value = {22'd0, looks};
                ADDR_DOPPLER_STEP:   read_value = {26'd0, doppler_step};
                ADDR_LOOP_GAIN:      read_value = {3'd0, ki_code, 3'd0, kp_code, 3'd0, ki_carr, 3'd0, kp_carr};
                ADDR_STATUS:         read_value = {30'd0, page_waiting, run};
                ADDR_CADENCE_ERRORS: read_value = {16'd0, cadence_errors};
                ADDR_PAGES_DONE:     read_value = {16'd0, pages_done};
                ADDR_PAGES_DROPPED:  read_value = {16'd0, pages_dropped};
                ADDR_TIME_MS:        read_value = cur_ms;
                ADDR_ENGINE_CYCLES:  read_value = {16'd0, engine_cycles};
                default:             read_value = '0;
            endcase
        end
    end

    // Held word of the handshake, no reset
    always_ff @(posedge clk) begin
        if (access) begin
            hs_rdata <= read_value;
        end
    end

endmodule
