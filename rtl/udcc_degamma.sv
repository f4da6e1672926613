// ============================================================================
// udcc_degamma.sv : piecewise-linear degamma of one lane
// ============================================================================

module udcc_degamma #(
    parameter int KNOTS = 33
) (
    input  logic                   clock_r2,
    input  logic                   clock_r3,
    input  logic                   clock_r4,
    input  logic [9:0]             code,
    input  logic [KNOTS*16-1:0]    knots,
    output logic [15:0]            linear
);

    localparam int SEGMENT_BITS  = $clog2(KNOTS - 1);
    localparam int FRACTION_BITS = 10 - SEGMENT_BITS;
    localparam int PAIRS         = (KNOTS - 1) / 2;
    localparam int WIDTH         = 16 + FRACTION_BITS;
    localparam logic [FRACTION_BITS-1:0] ROUNDING = 1 << (FRACTION_BITS - 1);

    logic [15:0] knot [KNOTS];

    for (genvar index = 0; index < KNOTS; index++) begin : g_knot
        assign knot[index] = knots[16*index +: 16];
    end

    // ------------------------------------------------------------------------
    // R2: segment, fraction and the segment's two knots
    // ------------------------------------------------------------------------

    logic [SEGMENT_BITS-1:0]  segment;
    logic [SEGMENT_BITS-2:0]  segment_pair;
    logic [15:0]              even_knot;
    logic [15:0]              odd_knot;
    logic [15:0]              next_knot;
    logic [15:0]              lower_knot;
    logic [15:0]              upper_knot;
    logic [15:0]              lower_r2;
    logic [15:0]              upper_r2;
    logic [FRACTION_BITS-1:0] fraction_r2;

    // Knots 2p, 2p + 1 and 2p + 2 around the segment pair p are selected
    // first, then the segment's low bit picks two of them. Both knot
    // multiplexers share the pair selection.
    logic [15:0] even_knots [PAIRS];
    logic [15:0] odd_knots  [PAIRS];
    logic [15:0] next_knots [PAIRS];

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        assign even_knots[pair] = knot[2*pair];
        assign odd_knots[pair]  = knot[2*pair+1];
        assign next_knots[pair] = knot[2*pair+2];
    end

    assign segment      = code[9:FRACTION_BITS];
    assign segment_pair = segment[SEGMENT_BITS-1:1];
    assign even_knot    = even_knots[segment_pair];
    assign odd_knot     = odd_knots[segment_pair];
    assign next_knot    = next_knots[segment_pair];
    assign lower_knot   = segment[0] ? odd_knot : even_knot;
    assign upper_knot   = segment[0] ? next_knot : odd_knot;

    always_ff @(posedge clock_r2) begin
        lower_r2    <= lower_knot;
        upper_r2    <= upper_knot;
        fraction_r2 <= code[FRACTION_BITS-1:0];
    end

    // ------------------------------------------------------------------------
    // R3: difference x fraction + knot, in carry-save form
    // ------------------------------------------------------------------------

    // The difference is formed here, behind the knot multiplexers of R2
    logic [16:0]      difference;
    logic [WIDTH-1:0] product_sum;
    logic [WIDTH-1:0] product_carry;
    logic [WIDTH-1:0] sum_r3;
    logic [WIDTH-1:0] carry_r3;

    assign difference = {1'b0, upper_r2} - {1'b0, lower_r2};

    // The knot is added above the fraction bits, so the shift after the sum
    // drops only the interpolation remainder. The rounding half fills the
    // free fraction bits of the knot row.
    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (17),
        .MULTIPLICAND_SIGNED (1'b1),
        .MULTIPLIER_WIDTH    (FRACTION_BITS),
        .ADDENDS             (1),
        .WIDTH               (WIDTH)
    ) u_product (
        .multiplicand (difference),
        .multiplier   (fraction_r2),
        .addends      ({lower_r2, ROUNDING}),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always_ff @(posedge clock_r3) begin
        sum_r3   <= product_sum;
        carry_r3 <= product_carry;
    end

    // ------------------------------------------------------------------------
    // R4: linear value
    // ------------------------------------------------------------------------

    // The result lies between the two knots, so the clamp to 0..65535 is
    // never active and the sum is taken modulo 2^WIDTH.
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDTH-1:0] total;
    // verilator lint_on UNUSEDSIGNAL

    assign total = sum_r3 + carry_r3;

    always_ff @(posedge clock_r4) begin
        linear <= total[WIDTH-1:FRACTION_BITS];
    end

endmodule
