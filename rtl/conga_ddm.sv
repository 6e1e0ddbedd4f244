// ============================================================================
// conga_ddm.sv    Delay-Doppler map processor, top level
// ============================================================================

module conga_ddm #(
    parameter int NUM_TAPS = 16
) (
    // West: core clock, front end
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        fe_valid,
    input  logic [1:0]  fe_zen_i,
    input  logic [1:0]  fe_zen_q,
    input  logic [1:0]  fe_nad_i,
    input  logic [1:0]  fe_nad_q,
    output logic [5:0]  fe_zen_gain,
    output logic [5:0]  fe_nad_gain,

    // East: payload stream
    input  logic        clk_pl,
    input  logic        rst_pl_n,
    output logic [31:0] m_axis_tdata,
    output logic [2:0]  m_axis_tuser,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    // North: configuration ring
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_sof,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_sof,

    // South: test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    localparam int TAP_BITS = 5;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic pl_rst_n;
    logic ring_rst_n;

    reset_sync u_rst_core (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_sync_n  (core_rst_n)
    );

    reset_sync u_rst_pl (
        .clk         (clk_pl),
        .rst_async_n (rst_pl_n),
        .test_mode   (test_mode),
        .rst_sync_n  (pl_rst_n)
    );

    reset_sync u_rst_ring (
        .clk         (clk_ring),
        .rst_async_n (rst_ring_n),
        .test_mode   (test_mode),
        .rst_sync_n  (ring_rst_n)
    );

    // Chains are stitched in the layout
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic        hs_req;
    logic        hs_write;
    logic [7:0]  hs_addr;
    logic [31:0] hs_wdata;
    logic        hs_ack;
    logic [31:0] hs_rdata;
    logic        core_active;

    logic                 run;
    logic [9:0]           looks;
    logic [5:0]           doppler_step;
    logic [4:0]           kp_carr;
    logic [4:0]           ki_carr;
    logic [4:0]           kp_code;
    logic [4:0]           ki_code;

    logic [7:0]           ch_enable;
    logic [7:0]           ch_loop;
    logic [7:0][4:0]      ch_prn_reg;
    logic [7:0][31:0]     ch_carr_reg;
    logic [7:0][31:0]     ch_code_reg;
    logic [7:0][31:0]     ch_phase_reg;
    logic [7:0]           ch_pending;

    logic [3:0][2:0]      rep_sel;
    logic [3:0][31:0]     rep_delay;
    logic [3:0][31:0]     rep_doppler;

    logic [15:0]          cadence_errors;
    logic [15:0]          pages_done;
    logic [15:0]          pages_dropped;
    logic                 page_waiting;
    logic [15:0]          engine_cycles;
    logic [7:0][18:0]     prompt_i;
    logic [7:0][18:0]     prompt_q;

    cfg_ring u_cfg_ring (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .hs_req         (hs_req),
        .hs_write       (hs_write),
        .hs_addr        (hs_addr),
        .hs_wdata       (hs_wdata),
        .hs_ack         (hs_ack),
        .hs_rdata       (hs_rdata),
        .core_active    (core_active)
    );

    // Time base outputs, described in time_base.sv
    logic        sample_strobe;
    logic        sample_accept;
    logic [2:0]  frame_cycle;
    logic [9:0]  cur_seg_sample;
    logic [3:0]  cur_seg_index;
    logic        cur_seg_half;
    logic        cur_seg_last;
    logic [2:0]  cur_slot;
    logic [31:0] cur_ms;
    logic        nxt_zero;
    logic        nxt_ms_first;
    logic        next_ms_first;
    logic        nxt_page_first;
    logic        prev_ms_valid;
    logic        prev_ms_first_look;
    logic        prev_ms_last_look;

    cfg_regs #(
        .NUM_TAPS (NUM_TAPS)
    ) u_cfg_regs (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .hs_req         (hs_req),
        .hs_write       (hs_write),
        .hs_addr        (hs_addr),
        .hs_wdata       (hs_wdata),
        .hs_ack         (hs_ack),
        .hs_rdata       (hs_rdata),
        .core_active    (core_active),
        .sample_strobe  (sample_strobe),
        .nxt_zero       (nxt_zero),
        .nxt_ms_first   (nxt_ms_first),
        .nxt_page_first (nxt_page_first),
        .run            (run),
        .looks          (looks),
        .doppler_step   (doppler_step),
        .kp_carr        (kp_carr),
        .ki_carr        (ki_carr),
        .kp_code        (kp_code),
        .ki_code        (ki_code),
        .ch_enable      (ch_enable),
        .ch_loop        (ch_loop),
        .ch_prn         (ch_prn_reg),
        .ch_carr        (ch_carr_reg),
        .ch_code        (ch_code_reg),
        .ch_phase       (ch_phase_reg),
        .ch_pending     (ch_pending),
        .rep_sel        (rep_sel),
        .rep_delay      (rep_delay),
        .rep_doppler    (rep_doppler),
        .cur_ms         (cur_ms),
        .cadence_errors (cadence_errors),
        .pages_done     (pages_done),
        .pages_dropped  (pages_dropped),
        .page_waiting   (page_waiting),
        .engine_cycles  (engine_cycles),
        .prompt_i       (prompt_i),
        .prompt_q       (prompt_q)
    );

    // ------------------------------------------------------------------------
    // Front end and time base
    // ------------------------------------------------------------------------

    logic [1:0] zen_i;
    logic [1:0] zen_q;
    logic [1:0] nad_i;
    logic [1:0] nad_q;

    fe_port u_fe_port (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .run            (run),
        .fe_valid       (fe_valid),
        .fe_zen_i       (fe_zen_i),
        .fe_zen_q       (fe_zen_q),
        .fe_nad_i       (fe_nad_i),
        .fe_nad_q       (fe_nad_q),
        .fe_zen_gain    (fe_zen_gain),
        .fe_nad_gain    (fe_nad_gain),
        .nxt_ms_first   (nxt_ms_first),
        .nxt_zero       (nxt_zero),
        .sample_strobe  (sample_strobe),
        .sample_accept  (sample_accept),
        .zen_i          (zen_i),
        .zen_q          (zen_q),
        .nad_i          (nad_i),
        .nad_q          (nad_q),
        .cadence_errors (cadence_errors)
    );

    time_base u_time_base (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .looks              (looks),
        .sample_strobe      (sample_strobe),
        .frame_cycle        (frame_cycle),
        .cur_seg_sample     (cur_seg_sample),
        .cur_seg_index      (cur_seg_index),
        .cur_seg_half       (cur_seg_half),
        .cur_seg_last       (cur_seg_last),
        .cur_slot           (cur_slot),
        .cur_ms             (cur_ms),
        .nxt_zero           (nxt_zero),
        .nxt_ms_first       (nxt_ms_first),
        .next_ms_first      (next_ms_first),
        .nxt_page_first     (nxt_page_first),
        .prev_ms_valid      (prev_ms_valid),
        .prev_ms_first_look (prev_ms_first_look),
        .prev_ms_last_look  (prev_ms_last_look)
    );

    // ------------------------------------------------------------------------
    // Tracking channels and loop unit
    // ------------------------------------------------------------------------

    logic [7:0][9:0]   ch_m;
    logic [7:0][9:0]   ch_i;
    logic [7:0][31:0]  ch_f;
    logic [7:0][4:0]   ch_prn;
    logic [7:0]        ch_jump;
    logic [7:0]        ch_restart;

    logic [7:0]        dump_valid;
    logic [7:0][9:0]   dump_epoch;
    logic [7:0][5:0][18:0] dump_sums;
    logic [7:0]        dump_taken;

    logic [7:0]        upd_strobe;
    logic [31:0]       upd_carr_word;
    logic [31:0]       upd_code_word;

    logic [7:0][9:0]   newest_epoch;
    logic [7:0]        newest_bit;
    logic [7:0][9:0]   decided_count;

    logic              loop_bb_en;
    logic              loop_bb_write;
    logic [9:0]        loop_bb_addr;
    logic [7:0]        loop_bb_wdata;
    logic [7:0]        bb_p0_rdata;
    logic [7:0]        bb_p1_rdata;

    for (genvar c = 0; c < 8; c++) begin : g_chan
        track_channel u_channel (
            .clk           (clk_core),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .sample_accept (sample_accept),
            .next_ms_first (next_ms_first),
            .zen_i         (zen_i),
            .zen_q         (zen_q),
            .enable        (ch_enable[c]),
            .pending       (ch_pending[c]),
            .prn_reg       (ch_prn_reg[c]),
            .carr_reg      (ch_carr_reg[c]),
            .code_reg      (ch_code_reg[c]),
            .phase_reg     (ch_phase_reg[c]),
            .upd_strobe    (upd_strobe[c]),
            .upd_carr_word (upd_carr_word),
            .upd_code_word (upd_code_word),
            .phase_m       (ch_m[c]),
            .phase_i       (ch_i[c]),
            .phase_f       (ch_f[c]),
            .prn           (ch_prn[c]),
            .jump          (ch_jump[c]),
            .restart       (ch_restart[c]),
            .dump_valid    (dump_valid[c]),
            .dump_epoch    (dump_epoch[c]),
            .dump_sums     (dump_sums[c]),
            .dump_taken    (dump_taken[c])
        );
    end

    loop_unit u_loop (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .sample_strobe (sample_strobe),
        .frame_cycle   (frame_cycle),
        .cur_slot      (cur_slot),
        .ch_restart    (ch_restart),
        .ch_loop       (ch_loop),
        .ch_carr_reg   (ch_carr_reg),
        .ch_code_reg   (ch_code_reg),
        .kp_carr       (kp_carr),
        .ki_carr       (ki_carr),
        .kp_code       (kp_code),
        .ki_code       (ki_code),
        .dump_valid    (dump_valid),
        .dump_epoch    (dump_epoch),
        .dump_sums     (dump_sums),
        .dump_taken    (dump_taken),
        .upd_strobe    (upd_strobe),
        .upd_carr_word (upd_carr_word),
        .upd_code_word (upd_code_word),
        .newest_epoch  (newest_epoch),
        .newest_bit    (newest_bit),
        .decided_count (decided_count),
        .prompt_i      (prompt_i),
        .prompt_q      (prompt_q),
        .bb_en         (loop_bb_en),
        .bb_write      (loop_bb_write),
        .bb_addr       (loop_bb_addr),
        .bb_wdata      (loop_bb_wdata),
        .bb_rdata      (bb_p0_rdata)
    );

    // ------------------------------------------------------------------------
    // Bit buffer
    // ------------------------------------------------------------------------

    logic [3:0]       rep_bb_en;
    logic [3:0][9:0]  rep_bb_addr;
    logic             bb_p0_en;
    logic             bb_p0_write;
    logic [9:0]       bb_p0_addr;
    logic [7:0]       bb_p0_wdata;
    logic             bb_p1_en;
    logic [9:0]       bb_p1_addr;

    bitbuf_ports u_bitbuf_ports (
        .frame_cycle   (frame_cycle),
        .loop_en       (loop_bb_en),
        .loop_write    (loop_bb_write),
        .loop_addr     (loop_bb_addr),
        .loop_wdata    (loop_bb_wdata),
        .rep_en        (rep_bb_en),
        .rep_addr      (rep_bb_addr),
        .p0_en         (bb_p0_en),
        .p0_write      (bb_p0_write),
        .p0_addr       (bb_p0_addr),
        .p0_wdata      (bb_p0_wdata),
        .p1_en         (bb_p1_en),
        .p1_addr       (bb_p1_addr)
    );

    sram_1024x8 u_bitbuf (
        .clk      (clk_core),
        .p0_en    (bb_p0_en),
        .p0_write (bb_p0_write),
        .p0_addr  (bb_p0_addr),
        .p0_wdata (bb_p0_wdata),
        .p0_rdata (bb_p0_rdata),
        .p1_en    (bb_p1_en),
        .p1_addr  (bb_p1_addr),
        .p1_rdata (bb_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Replicas and correlator rows
    // ------------------------------------------------------------------------

    logic [3:0]        rep_chip;
    logic [3:0][2:0]   rep_carrier;

    logic [3:0]        hold_valid;
    logic [3:0][14:0]  hold_sum;
    logic [3:0]        hold_shift;

    for (genvar r = 0; r < 4; r++) begin : g_rep
        logic [7:0] bb_rdata;

        // Replicas 0 and 2 read on port 0, 1 and 3 on port 1
        assign bb_rdata = (r % 2 == 0) ? bb_p0_rdata : bb_p1_rdata;

        replica_gen #(
            .REPLICA (r)
        ) u_replica (
            .clk           (clk_core),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .sample_strobe (sample_strobe),
            .frame_cycle   (frame_cycle),
            .nxt_zero      (nxt_zero),
            .sel           (rep_sel[r]),
            .delay         (rep_delay[r]),
            .doppler       (rep_doppler[r]),
            .ch_m          (ch_m),
            .ch_i          (ch_i),
            .ch_f          (ch_f),
            .ch_prn        (ch_prn),
            .ch_jump       (ch_jump),
            .newest_epoch  (newest_epoch),
            .newest_bit    (newest_bit),
            .decided_count (decided_count),
            .bb_en         (rep_bb_en[r]),
            .bb_addr       (rep_bb_addr[r]),
            .bb_rdata      (bb_rdata),
            .rep_value     (rep_chip[r]),
            .rep_carrier   (rep_carrier[r])
        );

        corr_row #(
            .NUM_TAPS (NUM_TAPS)
        ) u_row (
            .clk           (clk_core),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .sample_strobe (sample_strobe),
            .frame_cycle   (frame_cycle),
            .nxt_zero      (nxt_zero),
            .cur_seg_last  (cur_seg_last),
            .nad_i         (nad_i),
            .nad_q         (nad_q),
            .rep_value     (rep_chip[r]),
            .rep_carrier   (rep_carrier[r]),
            .hold_valid    (hold_valid[r]),
            .hold_sum      (hold_sum[r]),
            .hold_shift    (hold_shift[r])
        );
    end

    // ------------------------------------------------------------------------
    // Segment buffer
    // ------------------------------------------------------------------------

    logic        seg_en;
    logic        seg_write;
    logic [7:0]  seg_addr;
    logic [31:0] seg_wdata;
    logic [31:0] seg_rdata;

    logic        seg_done;
    logic        seg_done_half;
    logic [3:0]  seg_done_index;
    logic        eng_seg_rd_en;
    logic [7:0]  eng_seg_rd_addr;
    logic        eng_seg_rd_grant;

    seg_writer #(
        .NUM_TAPS (NUM_TAPS)
    ) u_seg_writer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .cur_seg_last   (cur_seg_last),
        .cur_seg_half   (cur_seg_half),
        .cur_seg_index  (cur_seg_index),
        .sample_strobe  (sample_strobe),
        .hold_valid     (hold_valid),
        .hold_sum       (hold_sum),
        .hold_shift     (hold_shift),
        .rd_en          (eng_seg_rd_en),
        .rd_addr        (eng_seg_rd_addr),
        .rd_grant       (eng_seg_rd_grant),
        .seg_done       (seg_done),
        .seg_done_half  (seg_done_half),
        .seg_done_index (seg_done_index),
        .mem_en         (seg_en),
        .mem_write      (seg_write),
        .mem_addr       (seg_addr),
        .mem_wdata      (seg_wdata)
    );

    sram_256x32 u_segbuf (
        .clk   (clk_core),
        .en    (seg_en),
        .write (seg_write),
        .addr  (seg_addr),
        .wdata (seg_wdata),
        .rdata (seg_rdata)
    );

    // ------------------------------------------------------------------------
    // Doppler engine and coherent banks
    // ------------------------------------------------------------------------

    logic [1:0]        coh_en;
    logic [1:0]        coh_write;
    logic [1:0][8:0]   coh_addr;
    logic [1:0][31:0]  coh_wdata;
    logic [1:0][31:0]  coh_rdata;

    logic              hand_valid;
    logic [1:0]        hand_row;
    logic [TAP_BITS-1:0] hand_tap;
    logic [2:0]        hand_bin;
    logic [15:0]       hand_i;
    logic [15:0]       hand_q;
    logic              hand_first_look;
    logic              hand_last_look;

    doppler_engine #(
        .NUM_TAPS (NUM_TAPS)
    ) u_doppler (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .doppler_step       (doppler_step),
        .prev_ms_valid      (prev_ms_valid),
        .prev_ms_first_look (prev_ms_first_look),
        .prev_ms_last_look  (prev_ms_last_look),
        .seg_done           (seg_done),
        .seg_done_half      (seg_done_half),
        .seg_done_index     (seg_done_index),
        .seg_rd_en          (eng_seg_rd_en),
        .seg_rd_addr        (eng_seg_rd_addr),
        .seg_rd_grant       (eng_seg_rd_grant),
        .seg_rdata          (seg_rdata),
        .coh_en             (coh_en),
        .coh_write          (coh_write),
        .coh_addr           (coh_addr),
        .coh_wdata          (coh_wdata),
        .coh_rdata          (coh_rdata),
        .hand_valid         (hand_valid),
        .hand_row           (hand_row),
        .hand_tap           (hand_tap),
        .hand_bin           (hand_bin),
        .hand_i             (hand_i),
        .hand_q             (hand_q),
        .hand_first_look    (hand_first_look),
        .hand_last_look     (hand_last_look),
        .engine_cycles      (engine_cycles)
    );

    sram_512x32 u_coh0 (
        .clk   (clk_core),
        .en    (coh_en[0]),
        .write (coh_write[0]),
        .addr  (coh_addr[0]),
        .wdata (coh_wdata[0]),
        .rdata (coh_rdata[0])
    );

    sram_512x32 u_coh1 (
        .clk   (clk_core),
        .en    (coh_en[1]),
        .write (coh_write[1]),
        .addr  (coh_addr[1]),
        .wdata (coh_wdata[1]),
        .rdata (coh_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Power stage and DDM banks
    // ------------------------------------------------------------------------

    logic [3:0]        ddm_en;
    logic [3:0]        ddm_write;
    logic [3:0][8:0]   ddm_addr;
    logic [3:0][31:0]  ddm_wdata;
    logic [3:0][31:0]  ddm_rdata;

    logic              drain_page;
    logic              drain_done;
    logic              drain_rd_en;
    logic [1:0]        drain_rd_bank;
    logic [8:0]        drain_rd_addr;
    logic              drain_rd_grant;

    power_stage #(
        .NUM_TAPS (NUM_TAPS)
    ) u_power (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hand_valid      (hand_valid),
        .hand_row        (hand_row),
        .hand_tap        (hand_tap),
        .hand_bin        (hand_bin),
        .hand_i          (hand_i),
        .hand_q          (hand_q),
        .hand_first_look (hand_first_look),
        .hand_last_look  (hand_last_look),
        .ddm_en          (ddm_en),
        .ddm_write       (ddm_write),
        .ddm_addr        (ddm_addr),
        .ddm_wdata       (ddm_wdata),
        .ddm_rdata       (ddm_rdata),
        .drain_page      (drain_page),
        .drain_done      (drain_done),
        .drain_rd_en     (drain_rd_en),
        .drain_rd_bank   (drain_rd_bank),
        .drain_rd_addr   (drain_rd_addr),
        .drain_rd_grant  (drain_rd_grant),
        .page_waiting    (page_waiting),
        .pages_done      (pages_done),
        .pages_dropped   (pages_dropped)
    );

    sram_512x32 u_ddm0 (
        .clk   (clk_core),
        .en    (ddm_en[0]),
        .write (ddm_write[0]),
        .addr  (ddm_addr[0]),
        .wdata (ddm_wdata[0]),
        .rdata (ddm_rdata[0])
    );

    sram_512x32 u_ddm1 (
        .clk   (clk_core),
        .en    (ddm_en[1]),
        .write (ddm_write[1]),
        .addr  (ddm_addr[1]),
        .wdata (ddm_wdata[1]),
        .rdata (ddm_rdata[1])
    );

    sram_512x32 u_ddm2 (
        .clk   (clk_core),
        .en    (ddm_en[2]),
        .write (ddm_write[2]),
        .addr  (ddm_addr[2]),
        .wdata (ddm_wdata[2]),
        .rdata (ddm_rdata[2])
    );

    sram_512x32 u_ddm3 (
        .clk   (clk_core),
        .en    (ddm_en[3]),
        .write (ddm_write[3]),
        .addr  (ddm_addr[3]),
        .wdata (ddm_wdata[3]),
        .rdata (ddm_rdata[3])
    );

    // ------------------------------------------------------------------------
    // Drain, stream FIFO and AXI4-Stream master
    // ------------------------------------------------------------------------

    logic        fifo_wr_en;
    logic [31:0] fifo_wr_data;
    logic [4:0]  fifo_wr_count;
    logic        fifo_wr_flush;
    logic        fifo_page_taken;
    logic        fifo_rd_page_end;
    logic        fifo_rd_en;
    logic        fifo_rd_held;
    logic [31:0] fifo_rd_data;
    logic        fifo_rd_valid;
    logic        fifo_rd_flush;

    ddm_drain #(
        .NUM_TAPS (NUM_TAPS)
    ) u_drain (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .page_waiting   (page_waiting),
        .drain_page     (drain_page),
        .drain_done     (drain_done),
        .rd_en          (drain_rd_en),
        .rd_bank        (drain_rd_bank),
        .rd_addr        (drain_rd_addr),
        .rd_grant       (drain_rd_grant),
        .ddm_rdata      (ddm_rdata),
        .fifo_wr_en     (fifo_wr_en),
        .fifo_wr_data   (fifo_wr_data),
        .fifo_wr_count  (fifo_wr_count),
        .fifo_wr_flush  (fifo_wr_flush),
        .fifo_page_taken(fifo_page_taken)
    );

    async_fifo #(
        .WIDTH (32),
        .DEPTH (16)
    ) u_fifo (
        .wr_clk        (clk_core),
        .wr_rst_n      (core_rst_n),
        .wr_en         (fifo_wr_en),
        .wr_data       (fifo_wr_data),
        .wr_count      (fifo_wr_count),
        .wr_flush      (fifo_wr_flush),
        .wr_page_taken (fifo_page_taken),
        .rd_clk        (clk_pl),
        .rd_rst_n      (pl_rst_n),
        .rd_en         (fifo_rd_en),
        .rd_held       (fifo_rd_held),
        .rd_page_end   (fifo_rd_page_end),
        .rd_data       (fifo_rd_data),
        .rd_valid      (fifo_rd_valid),
        .rd_flush      (fifo_rd_flush)
    );

    axis_out #(
        .NUM_TAPS (NUM_TAPS)
    ) u_axis (
        .clk                (clk_pl),
        .rst_n              (pl_rst_n),
        .fifo_rd_en         (fifo_rd_en),
        .fifo_rd_held       (fifo_rd_held),
        .fifo_rd_page_end   (fifo_rd_page_end),
        .fifo_rd_data       (fifo_rd_data),
        .fifo_rd_valid      (fifo_rd_valid),
        .fifo_rd_flush      (fifo_rd_flush),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tuser       (m_axis_tuser),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tready      (m_axis_tready)
    );

endmodule
