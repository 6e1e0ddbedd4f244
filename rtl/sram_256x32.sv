// ============================================================================
// sram_256x32.sv    Segment macro, read-write port 0 only
// ============================================================================

module sram_256x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] unused_rdata1;

    // Port 1 is tied inactive. Read data follows the falling edge after the
    // read edge and is held only until the next rising edge.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  ('0),
        .dout1  (unused_rdata1)
    );

endmodule
