// ============================================================================
// udcc_regamma.sv : octave-band regamma of one linear value
// ============================================================================

module udcc_regamma #(
    parameter int KNOTS = 33
) (
    input  logic                   clock_r8,
    input  logic                   clock_r9,
    input  logic [15:0]            value,
    input  logic [KNOTS*12-1:0]    knots,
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
    // R8: band, segment, fraction and the segment's two knots
    // ------------------------------------------------------------------------

    // Band k is the leading one of the value, 0 below 2. The band is kept
    // one-hot, so that the knot selection is a single AND-OR level.
    logic [15:0] band_select;
    logic [3:0]  band;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] normalized;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0] lower_knot;
    logic [11:0] upper_knot;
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

    // Segment select, one-hot. Bands below 8 (all bands at S = 16) hold one
    // segment, and the bits below the leading one split the bright bands.
    logic [SEGMENTS-1:0] segment_select;

    if (SEGMENTS == 32) begin : g_segment_32
        for (genvar index = 0; index < 8; index++) begin : g_one
            assign segment_select[index] = band_select[index];
        end

        for (genvar index = 8; index < 16; index++) begin : g_two
            localparam int BAND = (index + 8) / 2;

            assign segment_select[index] = band_select[BAND] & (value[BAND-1] == 1'(index % 2));
        end

        for (genvar index = 16; index < 32; index++) begin : g_four
            localparam int BAND = (index + 32) / 4;

            assign segment_select[index] = band_select[BAND] & (value[BAND-1:BAND-2] == 2'(index % 4));
        end
    end else begin : g_segment_16
        assign segment_select = band_select;
    end

    // Knot at the start and at the end of the selected segment
    function automatic logic [11:0] segment_knot(logic [SEGMENTS-1:0] select, int first);
        logic [11:0] result;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            logic [SEGMENTS-1:0] column;
            for (int segment = 0; segment < SEGMENTS; segment++) begin
                column[segment] = knot[first + segment][bit_index];
            end
            result[bit_index] = |(select & column);
        end
        return result;
    endfunction

    assign lower_knot = segment_knot(segment_select, 0);
    assign upper_knot = segment_knot(segment_select, 1);

    // Fraction: the bits below the leading one, less the segment bits. Band 0
    // spans 0 and 1, so its fraction is the value at bit 13.
    if (SEGMENTS == 32) begin : g_fraction_32
        always_comb begin
            if (band_select[0]) begin
                fraction = {value[0], 13'd0};
            end else if (!band[3]) begin
                fraction = normalized[14:1];
            end else if (!band[2]) begin
                fraction = normalized[13:0];
            end else begin
                fraction = {normalized[12:0], 1'b0};
            end
        end
    end else begin : g_fraction_16
        assign fraction = band_select[0] ? {value[0], 13'd0} : normalized[14:1];
    end

    logic [11:0] lower_r8;
    logic [11:0] upper_r8;
    logic [13:0] fraction_r8;

    always_ff @(posedge clock_r8) begin
        lower_r8    <= lower_knot;
        upper_r8    <= upper_knot;
        fraction_r8 <= fraction;
    end

    // ------------------------------------------------------------------------
    // R9: knot * 2^14 + difference x fraction, in carry-save form
    // ------------------------------------------------------------------------

    // The difference is formed here and not with the knot selection, which
    // fills R8. The Booth digits come from the fraction, so the difference
    // only feeds the partial product multiplexers.
    logic [12:0] difference;

    assign difference = {1'b0, upper_r8} - {1'b0, lower_r8};

    logic [WIDTH-1:0] product_sum;
    logic [WIDTH-1:0] product_carry;

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (13),
        .MULTIPLICAND_SIGNED (1'b1),
        .MULTIPLIER_WIDTH    (14),
        .ADDENDS             (1),
        .WIDTH               (WIDTH)
    ) u_product (
        .multiplicand (difference),
        .multiplier   (fraction_r8),
        .addends      ({2'b00, lower_r8, 14'd0}),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always_ff @(posedge clock_r9) begin
        sum_r9   <= product_sum;
        carry_r9 <= product_carry;
    end

endmodule
