// ============================================================================
// wrong_pin_side.sv : port list of the floorplan check's failing case
// ============================================================================

module udcc (
    input  logic       in_valid,
    input  logic [1:0] in_red0,
    output logic       out_valid,
    output logic [1:0] out_red0,
    input  logic       pix_clk,
    input  logic       pix_rst_n
);
endmodule
