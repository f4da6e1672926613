// ============================================================================
// udcc_sync.sv : two-flop level synchronizer
// ============================================================================

module udcc_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clock,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
