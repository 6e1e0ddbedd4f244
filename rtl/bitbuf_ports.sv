// ============================================================================
// bitbuf_ports.sv    Bit buffer port slots by frame cycle
// ============================================================================

module bitbuf_ports (
    input  logic [2:0]      frame_cycle,
    input  logic            loop_en,
    input  logic            loop_write,
    input  logic [9:0]      loop_addr,
    input  logic [7:0]      loop_wdata,
    input  logic [3:0]      rep_en,
    input  logic [3:0][9:0] rep_addr,
    output logic            p0_en,
    output logic            p0_write,
    output logic [9:0]      p0_addr,
    output logic [7:0]      p0_wdata,
    output logic            p1_en,
    output logic [9:0]      p1_addr
);

    // Replicas 0 and 1 own frame cycle 1 and replicas 2 and 3 cycle 2. The
    // loop unit drives port 0 only in cycles 0 and 3, so its requests pass
    // unchanged.
    logic early_slot;
    logic late_slot;

    assign early_slot = (frame_cycle == 3'd1);
    assign late_slot  = (frame_cycle == 3'd2);

    assign p0_en    = loop_en || (early_slot && rep_en[0]) || (late_slot && rep_en[2]);
    assign p0_write = loop_write;
    assign p0_addr  = early_slot ? rep_addr[0] : (late_slot ? rep_addr[2] : loop_addr);
    assign p0_wdata = loop_wdata;
    assign p1_en    = (early_slot && rep_en[1]) || (late_slot && rep_en[3]);
    assign p1_addr  = late_slot ? rep_addr[3] : rep_addr[1];

endmodule
