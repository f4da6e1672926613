// ============================================================================
// udcc_correction.sv : gain multiply, offset add and clamp of one lane
// ============================================================================

module udcc_correction (
    input  logic               clock_r6,
    input  logic               clock_r7,
    input  logic [15:0]        linear_r5,
    input  logic [13:0]        gain_r5,
    input  logic [12:0]        offset_r5,
    input  logic               corrected_r6,
    output logic [15:0]        linear_r7,
    output logic [15:0]        value_r7
);

    localparam int WIDTH = 32;

    // ------------------------------------------------------------------------
    // R6: x * g + 2048, in carry-save form
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] product_sum;
    logic [WIDTH-1:0] product_carry;
    logic [WIDTH-1:0] sum_r6;
    logic [WIDTH-1:0] carry_r6;
    logic [12:0]      offset_r6;
    logic [15:0]      linear_r6;

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (16),
        .MULTIPLICAND_SIGNED (1'b0),
        .MULTIPLIER_WIDTH    (14),
        .ADDENDS             (0),
        .WIDTH               (WIDTH),
        .CONSTANT            (WIDTH'(2048))
    ) u_product (
        .multiplicand (linear_r5),
        .multiplier   (gain_r5),
        .addends      ({WIDTH{1'b0}}),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always_ff @(posedge clock_r6) begin
        sum_r6    <= product_sum;
        carry_r6  <= product_carry;
        offset_r6 <= offset_r5;
        linear_r6 <= linear_r5;
    end

    // ------------------------------------------------------------------------
    // R7: >> 12, + offset, clamp
    // ------------------------------------------------------------------------

    // The offset is added at bit 12, which gives the same result as adding
    // it after the shift.
    logic [2:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      row_sum;
    logic [WIDTH-1:0]      row_carry;
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDTH-1:0]      total;
    // verilator lint_on UNUSEDSIGNAL
    logic [19:0]           shifted;
    logic [15:0]           clamped;

    assign rows[0] = sum_r6;
    assign rows[1] = carry_r6;
    assign rows[2] = {{7{offset_r6[12]}}, offset_r6, 12'd0};

    udcc_compressor_tree #(
        .ROWS  (3),
        .WIDTH (WIDTH)
    ) u_offset (
        .rows  (rows),
        .sum   (row_sum),
        .carry (row_carry)
    );

    assign total   = row_sum + row_carry;
    assign shifted = total[31:12];

    assign clamped = shifted[19]                ? 16'd0
                   : (shifted[18:16] != 3'd0)   ? 16'hffff
                   :                              shifted[15:0];

    // The stress tap reads y for a corrected pair and x for any other
    always_ff @(posedge clock_r7) begin
        value_r7  <= corrected_r6 ? clamped : linear_r6;
        linear_r7 <= linear_r6;
    end

endmodule
