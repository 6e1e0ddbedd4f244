// ============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_async_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGES-2:0], 1'b1};
        end
    end

    // Scan controls every reset from the pin
    assign rst_sync_n = test_mode ? rst_async_n : stage[STAGES-1];

endmodule
