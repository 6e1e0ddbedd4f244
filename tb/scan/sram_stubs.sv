// ============================================================================
// sram_stubs.sv    SRAM macro stubs for the scan shift simulation
// ============================================================================

// No macro output reaches a scan data pin, so the stubs drive their read
// data low.

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  logic       clk0,
    input  logic       csb0,
    input  logic       web0,
    input  logic [0:0] wmask0,
    input  logic [9:0] addr0,
    input  logic [7:0] din0,
    output logic [7:0] dout0,
    input  logic       clk1,
    input  logic       csb1,
    input  logic [9:0] addr1,
    output logic [7:0] dout1
);
    assign dout0 = '0;
    assign dout1 = '0;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);
    assign dout0 = '0;
    assign dout1 = '0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);
    assign dout0 = '0;
    assign dout1 = '0;
endmodule
