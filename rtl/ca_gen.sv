// ============================================================================
// ca_gen.sv    C/A code generator with jump to any chip
// ============================================================================

module ca_gen (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [4:0] prn,
    input  logic       jump,
    input  logic [9:0] jump_index,
    input  logic       step,
    output logic       chip,
    output logic       busy
);

    // G1 and G2 are held as x^i in GF(2)[x] modulo their output recurrences
    // (x^10 + x^7 + 1 and x^10 + x^8 + x^7 + x^4 + x^2 + x + 1, the
    // reciprocals of the G1 and G2 polynomials). A step is then a Galois
    // shift, the Fibonacci all-ones start is the element 1, and the register
    // output is the parity of all ten bits. The G2 phase selector pair
    // (s1, s2) becomes the start element x^(10-s1) + x^(10-s2).
    localparam logic [9:0] G1_POLY = 10'b00_1000_0001;
    localparam logic [9:0] G2_POLY = 10'b01_1001_0111;

    // ------------------------------------------------------------------------
    // GF(2^10) helpers
    // ------------------------------------------------------------------------

    function automatic logic [9:0] times_x(input logic [9:0] value, input logic [9:0] poly);
        times_x = {value[8:0], 1'b0} ^ (value[9] ? poly : 10'd0);
    endfunction

    // Column i holds x^(4i), so the product with a vector is its fourth power
    function automatic logic [9:0][9:0] fourth_power_matrix(input logic [9:0] poly);
        logic [9:0] power;
        power = 10'd1;
        for (int i = 0; i < 10; i++) begin
            fourth_power_matrix[i] = power;
            for (int k = 0; k < 4; k++) begin
                power = times_x(power, poly);
            end
        end
    endfunction

    function automatic logic [9:0] fourth_power(input logic [9:0] value, input logic [9:0][9:0] matrix);
        fourth_power = '0;
        for (int i = 0; i < 10; i++) begin
            if (value[i]) begin
                fourth_power = fourth_power ^ matrix[i];
            end
        end
    endfunction

    // Multiplies by x^(2 twice + once)
    function automatic logic [9:0] advance(input logic [9:0] value, input logic twice,
                                           input logic once, input logic [9:0] poly);
        logic [9:0] power;
        power = value;
        if (twice) begin
            power = times_x(times_x(power, poly), poly);
        end
        if (once) begin
            power = times_x(power, poly);
        end
        advance = power;
    endfunction

    // Flat vectors, because Icarus Verilog rejects packed array parameters
    localparam logic [99:0] G1_FOURTH = fourth_power_matrix(G1_POLY);
    localparam logic [99:0] G2_FOURTH = fourth_power_matrix(G2_POLY);

    // ------------------------------------------------------------------------
    // G2 start element per PRN
    // ------------------------------------------------------------------------

    function automatic logic [9:0] selector(input int s1, input int s2);
        selector = (10'd1 << (10 - s1)) ^ (10'd1 << (10 - s2));
    endfunction

    localparam logic [9:0] G2_START_PRN1 = selector(2, 6);

    logic [9:0] g2_start;

    always_comb begin
        case (prn)
            5'd0:    g2_start = selector(2, 6);
            5'd1:    g2_start = selector(3, 7);
            5'd2:    g2_start = selector(4, 8);
            5'd3:    g2_start = selector(5, 9);
            5'd4:    g2_start = selector(1, 9);
            5'd5:    g2_start = selector(2, 10);
            5'd6:    g2_start = selector(1, 8);
            5'd7:    g2_start = selector(2, 9);
            5'd8:    g2_start = selector(3, 10);
            5'd9:    g2_start = selector(2, 3);
            5'd10:   g2_start = selector(3, 4);
            5'd11:   g2_start = selector(5, 6);
            5'd12:   g2_start = selector(6, 7);
            5'd13:   g2_start = selector(7, 8);
            5'd14:   g2_start = selector(8, 9);
            5'd15:   g2_start = selector(9, 10);
            5'd16:   g2_start = selector(1, 4);
            5'd17:   g2_start = selector(2, 5);
            5'd18:   g2_start = selector(3, 6);
            5'd19:   g2_start = selector(4, 7);
            5'd20:   g2_start = selector(5, 8);
            5'd21:   g2_start = selector(6, 9);
            5'd22:   g2_start = selector(1, 3);
            5'd23:   g2_start = selector(4, 6);
            5'd24:   g2_start = selector(5, 7);
            5'd25:   g2_start = selector(6, 8);
            5'd26:   g2_start = selector(7, 9);
            5'd27:   g2_start = selector(8, 10);
            5'd28:   g2_start = selector(1, 6);
            5'd29:   g2_start = selector(2, 7);
            5'd30:   g2_start = selector(3, 8);
            default: g2_start = selector(4, 9);
        endcase
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // A jump takes two index bits a cycle, most significant first, as
    // r <- r^4 * x^(2h+l); a step is r <- r * x. A start element comes back
    // after ten squarings (a^1024 = a in GF(2^10)), so loading it before the
    // jump multiplies it into x^index.
    logic [9:0] g1;
    logic [9:0] g2;
    logic [9:0] index;
    logic [2:0] steps_left;
    logic [9:0] g1_base;
    logic [9:0] g2_base;
    logic       twice;
    logic       once;

    assign g1_base = busy ? fourth_power(g1, G1_FOURTH) : g1;
    assign g2_base = busy ? fourth_power(g2, G2_FOURTH) : g2;
    assign twice   = busy && index[9];
    assign once    = busy ? index[8] : step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1         <= 10'd1;
            g2         <= G2_START_PRN1;
            steps_left <= '0;
        end else if (jump) begin
            g1         <= 10'd1;
            g2         <= g2_start;
            steps_left <= 3'd5;
        end else begin
            g1         <= advance(g1_base, twice, once, G1_POLY);
            g2         <= advance(g2_base, twice, once, G2_POLY);
            if (busy) begin
                steps_left <= steps_left - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        index <= jump ? jump_index : {index[7:0], 2'b00};
    end

    assign busy = (steps_left != 3'd0);
    assign chip = ^{g1, g2};

endmodule
