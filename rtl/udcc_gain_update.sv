// ============================================================================
// udcc_gain_update.sv : gain update from stress in vertical blanking
// ============================================================================

module udcc_gain_update #(
    parameter int KNOTS = 33
) (
    input  logic                    pix_clk,
    input  logic                    pix_reset,

    // control
    input  logic                    start,
    input  logic                    frame_start,
    output logic                    running,
    output logic                    cut,
    output logic [10:0]             parity_errors,

    // settings
    input  logic [4:0]              stress_shift,
    input  logic [7:0]              gain_step,
    input  logic [3*14-1:0]         match,
    input  logic [3*KNOTS*14-1:0]   efficiency_knots,

    // gain macros, port 0
    output logic                    gain_owner,
    output logic                    gain_write_pending,
    output logic                    gain_enable,
    output logic                    gain_write,
    output logic                    gain_bank,
    output logic [8:0]              gain_address,
    output logic [63:0]             gain_write_data,
    input  logic                    write_wait,
    input  logic [1:0][63:0]        gain_read_data,

    // stress macros, port 1
    output logic                    stress_read,
    output logic                    stress_parity,
    output logic [8:0]              stress_address,
    input  logic [2:0][1:0][31:0]   stress_read_data,

    // schedule seen by the register access
    output logic                    port0_soon
);

    // ------------------------------------------------------------------------
    // Tile sequence
    // ------------------------------------------------------------------------

    // A tile is launched every eight cycles. Its words are read in the launch
    // cycle, taken two edges later, and its gain word is written 13 cycles
    // after the launch, or 14 when the gain fetch reads the same word then.
    localparam int PERIOD     = 8;
    localparam int WRITE_STEP = 13;

    localparam int INDEX_BITS    = (KNOTS == 33) ? 5 : 4;
    localparam int FRACTION_BITS = 16 - INDEX_BITS;

    logic                  launching;
    logic [2:0]            phase;
    logic [9:0]            next_tile;
    logic [WRITE_STEP:1]   launched;
    logic                  launch;
    logic                  write_retry;
    logic                  write_pending;
    logic                  write_request;
    logic                  write_skip;
    logic [9:0]            launch_tile;
    logic [9:0]            write_tile;
    logic                  abort;

    // A pending write implies running, so the abort term of the write is the
    // frame start alone, which keeps the running flag off the write path.
    assign launch        = launching && (phase == 3'd0);
    assign abort         = frame_start && running;
    assign write_pending = (launched[WRITE_STEP] || write_retry) && !write_skip;
    assign write_request = write_pending && !frame_start;

    always_ff @(posedge pix_clk) begin
        if (pix_reset || abort) begin
            launching <= 1'b0;
            phase     <= '0;
        end else if (start && !running) begin
            launching <= 1'b1;
            phase     <= 3'(PERIOD - 2);
        end else begin
            phase <= phase + 3'd1;
            if (launch && next_tile == 10'd1023) begin
                launching <= 1'b0;
            end
        end
    end

    // Only the launch state above takes the start, which comes late from the
    // stress tap. The tile count, the launch history and the retry are 0
    // whenever the update is not running (the count wraps to 0 after tile
    // 1023), so the frame start alone stops them.
    always_ff @(posedge pix_clk) begin
        if (pix_reset || (frame_start && running)) begin
            next_tile   <= '0;
            launched    <= '0;
            write_retry <= 1'b0;
        end else begin
            if (launch) begin
                next_tile <= next_tile + 10'd1;
            end
            launched    <= {launched[WRITE_STEP-1:1], launch};
            write_retry <= write_request && write_wait;
        end
    end

    assign running    = launching || (|launched) || write_retry;
    assign cut        = abort;
    assign port0_soon = (launching && (phase >= 3'(PERIOD - 2)))
                        || launched[WRITE_STEP-2] || launched[WRITE_STEP-1] || launched[WRITE_STEP];

    always_ff @(posedge pix_clk) begin
        if (launch) begin
            launch_tile <= next_tile;
        end
        if (launched[PERIOD]) begin
            write_tile <= launch_tile;
        end
    end

    // ports
    assign gain_owner         = launch || launched[WRITE_STEP] || write_retry;
    assign gain_write_pending = write_pending;
    assign gain_enable        = launch || write_request;
    assign gain_write         = write_request;
    assign gain_bank          = launch ? next_tile[5] : write_tile[5];
    assign gain_address       = launch ? {next_tile[9:6], next_tile[4:0]} : {write_tile[9:6], write_tile[4:0]};
    assign stress_read        = launch;
    assign stress_parity      = next_tile[5];
    assign stress_address     = {next_tile[9:6], next_tile[4:0]};

    // ------------------------------------------------------------------------
    // Stage selects
    // ------------------------------------------------------------------------

    // Each shared stage takes the colors in turn. Its selects are flops set
    // a cycle ahead, because each drives several hundred multiplexer inputs.
    logic [1:0] shift_color;
    logic [1:0] knot_color;
    logic       product_next;
    logic [1:0] product_color_next;
    logic       gain_product;
    logic       step_enable;
    logic [1:0] step_color;

    assign product_next       = launched[7] || launched[8] || launched[9];
    assign product_color_next = launched[8] ? 2'd1 : (launched[9] ? 2'd2 : 2'd0);

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            shift_color  <= '0;
            knot_color   <= '0;
            gain_product <= 1'b0;
            step_enable  <= 1'b0;
            step_color   <= '0;
        end else begin
            shift_color  <= launched[3] ? 2'd1 : (launched[4] ? 2'd2 : 2'd0);
            knot_color   <= launched[4] ? 2'd1 : (launched[5] ? 2'd2 : 2'd0);
            gain_product <= product_next;
            step_enable  <= launched[9] || launched[10] || launched[11];
            step_color   <= launched[10] ? 2'd1 : (launched[11] ? 2'd2 : 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic [63:0] gain_word;
    logic [31:0] stress_word [3];

    always_ff @(posedge pix_clk) begin
        if (launched[2]) begin
            gain_word <= gain_read_data[launch_tile[5]];
            for (int color = 0; color < 3; color++) begin
                stress_word[color] <= stress_read_data[color][launch_tile[5]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Efficiency knot lookup, one color a cycle
    // ------------------------------------------------------------------------

    logic [15:0] scaled_stress;


    always_ff @(posedge pix_clk) begin
        logic [31:0] shifted;

        shifted       = stress_word[shift_color] >> stress_shift;
        scaled_stress <= (shifted[31:16] != 16'd0) ? 16'hFFFF : shifted[15:0];
    end

    logic [INDEX_BITS-1:0]    knot_index;
    logic [FRACTION_BITS-1:0] knot_fraction;
    logic [13:0]              knot_low;
    logic [13:0]              knot_high;
    logic [13:0]              color_knots [KNOTS];
    logic [13:0]              upper_knots [KNOTS-1];

    // color first, then the two neighbouring knots
    always_comb begin
        for (int index = 0; index < KNOTS; index++) begin
            case (knot_color)
                2'd1:    color_knots[index] = efficiency_knots[(KNOTS+index)*14 +: 14];
                2'd2:    color_knots[index] = efficiency_knots[(2*KNOTS+index)*14 +: 14];
                default: color_knots[index] = efficiency_knots[index*14 +: 14];
            endcase
        end
    end

    assign knot_index    = scaled_stress[15:FRACTION_BITS];
    assign knot_fraction = scaled_stress[FRACTION_BITS-1:0];

    // The upper knot has its own table, so that no increment of the index
    // sits ahead of its multiplexer
    for (genvar index = 0; index < KNOTS - 1; index++) begin : g_upper
        assign upper_knots[index] = color_knots[index+1];
    end

    assign knot_low      = color_knots[{1'b0, knot_index}];
    assign knot_high     = upper_knots[knot_index];

    // ------------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------------

    // Interpolation products for the three colors enter at launch + 5 to 7,
    // gain products at launch + 8 to 10. An interpolation is formed as
    // top x f + base x (2^FRACTION_BITS - f), which equals
    // base x 2^FRACTION_BITS + (top - base) x f, with no subtraction ahead of
    // the multipliers. The operands are chosen a cycle ahead and registered:
    // the upper knot and f after a lookup, the old gain and the efficiency
    // ahead of a gain product, whose base product is 0.
    logic [13:0]             old_gain;
    logic [13:0]             multiplicand;
    logic [13:0]             multiplier;
    logic [13:0]             base;
    logic [FRACTION_BITS:0]  base_weight;
    logic [29:FRACTION_BITS] product;

    always_comb begin
        case (product_color_next)
            2'd1:    old_gain = gain_word[41:28];
            2'd2:    old_gain = gain_word[62:49];
            default: old_gain = gain_word[20:7];
        endcase
    end

    always_ff @(posedge pix_clk) begin
        base <= knot_low;
        if (product_next) begin
            multiplicand <= old_gain;
            multiplier   <= product[FRACTION_BITS+13:FRACTION_BITS];
            base_weight  <= '0;
        end else begin
            multiplicand <= knot_high;
            multiplier   <= 14'(knot_fraction);
            base_weight  <= (FRACTION_BITS+1)'(1 << FRACTION_BITS) - {1'b0, knot_fraction};
        end
    end

    // The rounding half of each product enters the multiplier as an addend.
    logic [29:0] rounding;
    logic [29:0] top_sum;
    logic [29:0] top_carry;
    logic [29:0] base_sum;
    logic [29:0] base_carry;
    logic [29:0] product_sum;
    logic [29:0] product_carry;

    assign rounding = gain_product ? 30'd4096 : (30'd1 << (FRACTION_BITS - 1));

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (14),
        .MULTIPLICAND_SIGNED (1'b0),
        .MULTIPLIER_WIDTH    (14),
        .ADDENDS             (1),
        .WIDTH               (30)
    ) u_multiplier (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .addends      (rounding),
        .sum          (top_sum),
        .carry        (top_carry)
    );

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (14),
        .MULTIPLICAND_SIGNED (1'b0),
        .MULTIPLIER_WIDTH    (FRACTION_BITS + 1),
        .ADDENDS             (0),
        .WIDTH               (30)
    ) u_base_multiplier (
        .multiplicand (base),
        .multiplier   (base_weight),
        .addends      ('0),
        .sum          (base_sum),
        .carry        (base_carry)
    );

    logic [29:0] stage_top_sum;
    logic [29:0] stage_top_carry;
    logic [29:0] stage_base_sum;
    logic [29:0] stage_base_carry;
    logic [13:0] stage_gain;
    logic [13:0] product_gain;

    // The two products are added in the following stage, together with the
    // final carry-propagate sum. Only the product bits above the efficiency
    // fraction are kept, since neither the efficiency nor the gain step uses
    // a lower bit. A weighted mean of two knots stays within the knot range,
    // so the efficiency needs no clamp.
    udcc_compressor_tree #(
        .ROWS  (4),
        .WIDTH (30)
    ) u_products (
        .rows  ({stage_base_carry, stage_base_sum, stage_top_carry, stage_top_sum}),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_ff @(posedge pix_clk) begin
        stage_top_sum    <= top_sum;
        stage_top_carry  <= top_carry;
        stage_base_sum   <= base_sum;
        stage_base_carry <= base_carry;
        stage_gain       <= multiplicand;
        product          <= (30-FRACTION_BITS)'((product_sum + product_carry) >> FRACTION_BITS);
        product_gain     <= stage_gain;
    end

    // ------------------------------------------------------------------------
    // Gain step
    // ------------------------------------------------------------------------

    logic [13:0] new_gain;
    logic [62:0] new_word;

    // With p = (G x e + 4096) >> 13, the tests 2 (M - p) > GAIN_STEP and
    // 2 (p - M) > GAIN_STEP are made as 2p < 2M - GAIN_STEP and
    // 2p > 2M + GAIN_STEP, so that only a comparison follows the product.
    logic [13:0]        target;
    logic signed [19:0] rise_bound;
    logic signed [19:0] fall_bound;
    logic signed [19:0] twice_product;
    logic               rise;
    logic               fall;
    logic [14:0]        raised;
    logic [14:0]        lowered;

    // The match of the color is registered with the color select. The
    // settings hold while the update runs, because a frame start stops the
    // update several cycles before the next configuration loads at R7.
    always_comb begin
        if (launched[10]) begin
            target = match[14 +: 14];
        end else if (launched[11]) begin
            target = match[28 +: 14];
        end else begin
            target = match[0 +: 14];
        end
    end

    always_ff @(posedge pix_clk) begin
        rise_bound <= signed'({5'd0, target, 1'b0}) - signed'({12'd0, gain_step});
        fall_bound <= signed'({5'd0, target, 1'b0}) + signed'({12'd0, gain_step});
    end

    assign twice_product = signed'({2'd0, product[29:13], 1'b0});
    assign rise          = twice_product < rise_bound;
    assign fall          = twice_product > fall_bound;
    assign raised        = {1'b0, product_gain} + {7'd0, gain_step};
    assign lowered       = {1'b0, product_gain} - {7'd0, gain_step};

    always_comb begin
        if (rise) begin
            new_gain = raised[14] ? 14'h3FFF : raised[13:0];
        end else if (fall) begin
            new_gain = lowered[14] ? 14'd0 : lowered[13:0];
        end else begin
            new_gain = product_gain;
        end
    end

    always_ff @(posedge pix_clk) begin
        if (launched[10]) begin
            new_word[6:0]   <= gain_word[6:0];
            new_word[27:21] <= gain_word[27:21];
            new_word[48:42] <= gain_word[48:42];
        end
        if (step_enable) begin
            case (step_color)
                2'd1:    new_word[41:28] <= new_gain;
                2'd2:    new_word[62:49] <= new_gain;
                default: new_word[20:7]  <= new_gain;
            endcase
        end
    end

    assign gain_write_data = {^new_word, new_word};

    // ------------------------------------------------------------------------
    // Parity skip and count
    // ------------------------------------------------------------------------

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            write_skip    <= 1'b0;
            parity_errors <= '0;
        end else if (start && !running && !frame_start) begin
            write_skip    <= 1'b0;
            parity_errors <= '0;
        end else if (launched[10]) begin
            write_skip <= ^gain_word;
            if (^gain_word) begin
                parity_errors <= parity_errors + 11'd1;
            end
        end
    end

endmodule
