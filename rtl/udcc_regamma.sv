// ============================================================================
// udcc_regamma.sv : octave-band regamma of one linear value
// ============================================================================

// With CODE_TERM set, the carry-save result also holds code * 2^16 + 2^15 + 2,
// which prepares the output sum code + R(y) - R(x) with its rounding and the
// +2 that completes the complement of the R(x) pair.

module udcc_regamma #(
    parameter int KNOTS     = 33,
    parameter bit CODE_TERM = 1'b0
) (
    input  logic                   clock_r8,
    input  logic                   clock_r9,
    input  logic [15:0]            value,
    input  logic [KNOTS*12-1:0]    knots,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [9:0]             code_r8,
    // verilator lint_on UNUSEDSIGNAL
    output logic [27:0]            sum_r9,
    output logic [27:0]            carry_r9
);

    localparam int SEGMENTS = KNOTS - 1;
    localparam int WIDTH    = 28;

    logic [11:0] knot [KNOTS];

    for (genvar index = 0; index < KNOTS; index++) begin : g_knot
        assign knot[index] = knots[12*index +: 12];
    end

    // ------------------------------------------------------------------------
    // R8: band, segment, fraction, knot and difference
    // ------------------------------------------------------------------------

    // Band k is the leading one of the value, 0 below 2. The band is kept
    // one-hot, so that the knot selection is a single AND-OR level.
    logic [15:0] band_select;
    logic [3:0]  band;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] normalized;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0] lower_knot;
    logic [12:0] difference;
    logic [13:0] fraction;

    assign band_select[0] = ~|value[15:1];

    for (genvar position = 1; position < 16; position++) begin : g_band
        if (position == 15) begin : g_top
            assign band_select[position] = value[position];
        end else begin : g_below_top
            assign band_select[position] = value[position] & ~|value[15:position+1];
        end
    end

    for (genvar index = 0; index < 4; index++) begin : g_band_bit
        logic [15:0] mask;

        for (genvar position = 0; position < 16; position++) begin : g_mask
            assign mask[position] = ((position >> index) & 1) == 1;
        end

        assign band[index] = |(band_select & mask);
    end

    // The leading one moves to bit 15, and the bits below it form the fraction
    assign normalized = value << (4'd15 - band);

    // One knot per band: bit b of the selected knot
    function automatic logic [11:0] band_knot(logic [15:0] select, int first, int step);
        logic [11:0] result;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            logic [15:0] column;
            for (int position = 0; position < 16; position++) begin
                column[position] = knot[first + step * position][bit_index];
            end
            result[bit_index] = |(select & column);
        end
        return result;
    endfunction

    if (SEGMENTS == 32) begin : g_two_per_band
        // Each band has two segments, split by the bit below the leading
        // one. Both differences are formed and that bit picks one at the end.
        logic [11:0] even_knot;
        logic [11:0] odd_knot;
        logic [11:0] next_knot;
        logic [12:0] even_difference;
        logic [12:0] odd_difference;
        logic        upper_half;

        assign even_knot  = band_knot(band_select, 0, 2);
        assign odd_knot   = band_knot(band_select, 1, 2);
        assign next_knot  = band_knot(band_select, 2, 2);
        assign upper_half = |(band_select & {value[14:0], value[0]});

        assign even_difference = {1'b0, odd_knot} - {1'b0, even_knot};
        assign odd_difference  = {1'b0, next_knot} - {1'b0, odd_knot};

        assign lower_knot = upper_half ? odd_knot : even_knot;
        assign difference = upper_half ? odd_difference : even_difference;
        assign fraction   = normalized[13:0];
    end else begin : g_one_per_band
        logic [11:0] upper_knot;

        assign lower_knot = band_knot(band_select, 0, 1);
        assign upper_knot = band_knot(band_select, 1, 1);

        assign difference = {1'b0, upper_knot} - {1'b0, lower_knot};

        // Band 0 spans 0 and 1, so its fraction is the value at bit 13
        assign fraction = band_select[0] ? {value[0], 13'd0} : normalized[14:1];
    end

    logic [11:0] lower_r8;
    logic [12:0] difference_r8;
    logic [13:0] fraction_r8;

    always_ff @(posedge clock_r8) begin
        lower_r8      <= lower_knot;
        difference_r8 <= difference;
        fraction_r8   <= fraction;
    end

    // ------------------------------------------------------------------------
    // R9: knot * 2^14 + difference x fraction, in carry-save form
    // ------------------------------------------------------------------------

    localparam int               ADDENDS  = CODE_TERM ? 2 : 1;
    localparam logic [WIDTH-1:0] CONSTANT = CODE_TERM ? WIDTH'(32'h8002) : '0;

    logic [ADDENDS-1:0][WIDTH-1:0] addends;
    logic [WIDTH-1:0]              product_sum;
    logic [WIDTH-1:0]              product_carry;

    assign addends[0] = {2'b00, lower_r8, 14'd0};

    if (CODE_TERM) begin : g_code
        assign addends[ADDENDS-1] = {2'b00, code_r8, 16'd0};
    end

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (13),
        .MULTIPLICAND_SIGNED (1'b1),
        .MULTIPLIER_WIDTH    (14),
        .ADDENDS             (ADDENDS),
        .WIDTH               (WIDTH),
        .CONSTANT            (CONSTANT)
    ) u_product (
        .multiplicand (difference_r8),
        .multiplier   (fraction_r8),
        .addends      (addends),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always_ff @(posedge clock_r9) begin
        sum_r9   <= product_sum;
        carry_r9 <= product_carry;
    end

endmodule
