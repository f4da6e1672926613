// ============================================================================
// udcc_reset_sync.sv : reset synchronizer for assertion and release
// ============================================================================

module udcc_reset_sync (
    input  logic clock,
    input  logic reset_n_pin,
    input  logic test_mode,
    output logic reset
);

    logic stage1;
    logic stage2;

    // Both edges of the pin pass two flops, so that every other flop sees
    // the reset only at a clock edge and no write to a macro is torn.
    always_ff @(posedge clock) begin
        stage1 <= reset_n_pin;
        stage2 <= stage1;
    end

    // Test mode takes the pin directly, so that the tester controls reset.
    assign reset = test_mode ? ~reset_n_pin : ~stage2;

endmodule
