// ============================================================================
// sram_1024x8.sv    Bit buffer macro, one read-write and one read port
// ============================================================================

module sram_1024x8 (
    input  logic       clk,

    input  logic       p0_en,
    input  logic       p0_write,
    input  logic [9:0] p0_addr,
    input  logic [7:0] p0_wdata,
    output logic [7:0] p0_rdata,

    input  logic       p1_en,
    input  logic [9:0] p1_addr,
    output logic [7:0] p1_rdata
);

    // Read data follows the falling edge after the read edge and is held
    // only until the next rising edge.
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_write),
        .wmask0 (1'b1),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
