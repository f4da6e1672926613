// ============================================================================
// udcc_bilinear.sv : bilinear gain and offset of one color
// ============================================================================

// Weights arrive as six select bits {minus, plus, eight, four, two, one}: the
// weight times a value is a scaled row (one, two, four or eight times the
// value) plus a unit row (the value, its complement or zero). A weight of 7
// is 8 - 1, and the +1 of the complement goes into bit 0 of the scaled row,
// which is free because that row is eight times the value.

module udcc_bilinear #(
    parameter int COLOR = 0
) (
    input  logic                capture_clock,
    input  logic                home_clock,
    input  logic                home_select,
    input  logic                clock_r4,

    // new tile column from the macros, one word per bank
    input  logic [1:0][63:0]    read_word,
    input  logic [1:0][5:0]     vertical_weight,

    // per pixel: weights of the previous and of the current column, for the
    // pair entering R4
    input  logic [1:0][5:0]     next_previous_weight,
    input  logic [1:0][5:0]     next_current_weight,

    output logic [1:0][13:0]    gain,
    output logic [1:0][12:0]    offset
);

    localparam int GAIN_WIDTH   = 20;
    localparam int OFFSET_WIDTH = 13;

    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [GAIN_WIDTH-1:0] scaled_gain(logic [GAIN_WIDTH-1:0] value,
                                                          logic [5:0] weight);
        return ({GAIN_WIDTH{weight[0]}} & value)
             | ({GAIN_WIDTH{weight[1]}} & (value << 1))
             | ({GAIN_WIDTH{weight[2]}} & (value << 2))
             | ({GAIN_WIDTH{weight[3]}} & (value << 3))
             | GAIN_WIDTH'(weight[5]);
    endfunction

    // The rounding half of the final >> 6 is 32, which is 4 for each eighth
    // of horizontal weight, so every column sum carries +4. It goes into low
    // bits that the scaled row of each vertical weight leaves free: 3 for a
    // weight of 5, 1 for 3, and 4 for 7 or 8, which gives 4 for each pair of
    // weights (5 and 3, 7 and 1, 8 and 0).
    function automatic logic [GAIN_WIDTH-1:0] column_rounding(logic [5:0] weight);
        return GAIN_WIDTH'({weight[3], weight[2], weight[2] | weight[1]});
    endfunction

    function automatic logic [GAIN_WIDTH-1:0] unit_gain(logic [GAIN_WIDTH-1:0] value,
                                                        logic [5:0] weight);
        return ({GAIN_WIDTH{weight[4]}} & value)
             | ({GAIN_WIDTH{weight[5]}} & ~value);
    endfunction

    function automatic logic [OFFSET_WIDTH-1:0] scaled_offset(logic [OFFSET_WIDTH-1:0] value,
                                                              logic [5:0] weight);
        return ({OFFSET_WIDTH{weight[0]}} & value)
             | ({OFFSET_WIDTH{weight[1]}} & (value << 1))
             | ({OFFSET_WIDTH{weight[2]}} & (value << 2))
             | ({OFFSET_WIDTH{weight[3]}} & (value << 3))
             | OFFSET_WIDTH'(weight[5]);
    endfunction

    function automatic logic [OFFSET_WIDTH-1:0] unit_offset(logic [OFFSET_WIDTH-1:0] value,
                                                            logic [5:0] weight);
        return ({OFFSET_WIDTH{weight[4]}} & value)
             | ({OFFSET_WIDTH{weight[5]}} & ~value);
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // ------------------------------------------------------------------------
    // Step 1: vertical weighting of the new column, on the capture path
    // ------------------------------------------------------------------------

    // Parity fallback: gain 1.0, offset 0. Each color checks the parity of
    // both words itself, so that no single check drives all three colors.
    logic [1:0][13:0] read_gain;
    logic [1:0][6:0]  read_offset;
    logic [1:0]       read_valid;

    for (genvar bank = 0; bank < 2; bank++) begin : g_field
        assign read_offset[bank] = read_word[bank][21*COLOR +: 7];
        assign read_gain[bank]   = read_word[bank][21*COLOR+7 +: 14];
        assign read_valid[bank]  = ~^read_word[bank];
    end

    logic [1:0][GAIN_WIDTH-1:0]   bank_gain;
    logic [1:0][OFFSET_WIDTH-1:0] bank_offset;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_gain[bank]   = read_valid[bank] ? GAIN_WIDTH'(read_gain[bank])
                                                    : GAIN_WIDTH'(4096);
        assign bank_offset[bank] = read_valid[bank] ? OFFSET_WIDTH'($signed(read_offset[bank]))
                                                    : '0;
    end

    logic [3:0][GAIN_WIDTH-1:0]   vertical_gain_rows;
    logic [3:0][OFFSET_WIDTH-1:0] vertical_offset_rows;
    logic [GAIN_WIDTH-1:0]        vertical_gain_sum;
    logic [GAIN_WIDTH-1:0]        vertical_gain_carry;
    logic [OFFSET_WIDTH-1:0]      vertical_offset_sum;
    logic [OFFSET_WIDTH-1:0]      vertical_offset_carry;

    for (genvar bank = 0; bank < 2; bank++) begin : g_vertical_rows
        assign vertical_gain_rows[2*bank]     = scaled_gain(bank_gain[bank], vertical_weight[bank])
                                              | column_rounding(vertical_weight[bank]);
        assign vertical_gain_rows[2*bank+1]   = unit_gain(bank_gain[bank], vertical_weight[bank]);
        assign vertical_offset_rows[2*bank]   = scaled_offset(bank_offset[bank], vertical_weight[bank]);
        assign vertical_offset_rows[2*bank+1] = unit_offset(bank_offset[bank], vertical_weight[bank]);
    end

    udcc_compressor_tree #(
        .ROWS  (4),
        .WIDTH (GAIN_WIDTH)
    ) u_vertical_gain (
        .rows  (vertical_gain_rows),
        .sum   (vertical_gain_sum),
        .carry (vertical_gain_carry)
    );

    udcc_compressor_tree #(
        .ROWS  (4),
        .WIDTH (OFFSET_WIDTH)
    ) u_vertical_offset (
        .rows  (vertical_offset_rows),
        .sum   (vertical_offset_sum),
        .carry (vertical_offset_carry)
    );

    // Column sums fit 17 and 10 bits
    // verilator lint_off UNUSEDSIGNAL
    logic [GAIN_WIDTH-1:0]   column_gain;
    logic [OFFSET_WIDTH-1:0] column_offset;
    // verilator lint_on UNUSEDSIGNAL

    assign column_gain   = vertical_gain_sum + vertical_gain_carry;
    assign column_offset = vertical_offset_sum + vertical_offset_carry;

    // Corner registers: current and previous column, as vertical sums, and
    // the home copy of tile (0, 0)
    logic [16:0] current_gain;
    logic [9:0]  current_offset;
    logic [16:0] previous_gain;
    logic [9:0]  previous_offset;
    logic [16:0] home_gain;
    logic [9:0]  home_offset;

    always_ff @(posedge home_clock) begin
        home_gain   <= column_gain[16:0];
        home_offset <= column_offset[9:0];
    end

    always_ff @(posedge capture_clock) begin
        current_gain    <= home_select ? home_gain : column_gain[16:0];
        current_offset  <= home_select ? home_offset : column_offset[9:0];
        previous_gain   <= current_gain;
        previous_offset <= current_offset;
    end

    // ------------------------------------------------------------------------
    // Step 2: horizontal weighting per pixel, R5
    // ------------------------------------------------------------------------

    // Each color holds its own copy of the weights, because every weight bit
    // drives a whole row of the pixel's gain and offset
    logic [1:0][5:0] previous_weight;
    logic [1:0][5:0] current_weight;

    always_ff @(posedge clock_r4) begin
        previous_weight <= next_previous_weight;
        current_weight  <= next_current_weight;
    end

    logic [GAIN_WIDTH-1:0]   current_gain_wide;
    logic [GAIN_WIDTH-1:0]   previous_gain_wide;
    logic [OFFSET_WIDTH-1:0] current_offset_wide;
    logic [OFFSET_WIDTH-1:0] previous_offset_wide;

    assign current_gain_wide    = GAIN_WIDTH'(current_gain);
    assign previous_gain_wide   = GAIN_WIDTH'(previous_gain);
    assign current_offset_wide  = OFFSET_WIDTH'($signed(current_offset));
    assign previous_offset_wide = OFFSET_WIDTH'($signed(previous_offset));

    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
        logic [3:0][GAIN_WIDTH-1:0]   gain_rows;
        logic [3:0][OFFSET_WIDTH-1:0] offset_rows;
        logic [GAIN_WIDTH-1:0]        gain_sum;
        logic [GAIN_WIDTH-1:0]        gain_carry;
        logic [OFFSET_WIDTH-1:0]      offset_sum;
        logic [OFFSET_WIDTH-1:0]      offset_carry;
        // verilator lint_off UNUSEDSIGNAL
        logic [GAIN_WIDTH-1:0]        gain_total;
        // verilator lint_on UNUSEDSIGNAL

        assign gain_rows[0] = scaled_gain(current_gain_wide, current_weight[pixel]);
        assign gain_rows[1] = unit_gain(current_gain_wide, current_weight[pixel]);
        assign gain_rows[2] = scaled_gain(previous_gain_wide, previous_weight[pixel]);
        assign gain_rows[3] = unit_gain(previous_gain_wide, previous_weight[pixel]);

        assign offset_rows[0] = scaled_offset(current_offset_wide, current_weight[pixel]);
        assign offset_rows[1] = unit_offset(current_offset_wide, current_weight[pixel]);
        assign offset_rows[2] = scaled_offset(previous_offset_wide, previous_weight[pixel]);
        assign offset_rows[3] = unit_offset(previous_offset_wide, previous_weight[pixel]);

        udcc_compressor_tree #(
            .ROWS  (4),
            .WIDTH (GAIN_WIDTH)
        ) u_gain_tree (
            .rows  (gain_rows),
            .sum   (gain_sum),
            .carry (gain_carry)
        );

        assign gain_total = gain_sum + gain_carry;

        udcc_compressor_tree #(
            .ROWS  (4),
            .WIDTH (OFFSET_WIDTH)
        ) u_offset_tree (
            .rows  (offset_rows),
            .sum   (offset_sum),
            .carry (offset_carry)
        );

        assign offset[pixel] = offset_sum + offset_carry;

        assign gain[pixel] = gain_total[19:6];
    end

endmodule
