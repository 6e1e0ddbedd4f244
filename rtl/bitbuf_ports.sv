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

    // Replicas 0 and 1 own frame cycle 1, replicas 2 and 3 cycle 2, and the
    // loop unit has port 0 in every other cycle.
    logic early_slot;
    logic late_slot;

    assign early_slot = (frame_cycle == 3'd1);
    assign late_slot  = (frame_cycle == 3'd2);

    always_comb begin
        if (early_slot) begin
            p0_en    = rep_en[0];
            p0_write = 1'b0;
            p0_addr  = rep_addr[0];
        end else if (late_slot) begin
            p0_en    = rep_en[2];
            p0_write = 1'b0;
            p0_addr  = rep_addr[2];
        end else begin
            p0_en    = loop_en;
            p0_write = loop_write;
            p0_addr  = loop_addr;
        end
    end

    assign p0_wdata = loop_wdata;
    assign p1_en    = (early_slot && rep_en[1]) || (late_slot && rep_en[3]);
    assign p1_addr  = late_slot ? rep_addr[3] : rep_addr[1];

endmodule
