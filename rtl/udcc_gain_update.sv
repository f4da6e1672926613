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
    logic                  write_request;
    logic                  write_skip;
    logic [9:0]            launch_tile;
    logic [9:0]            write_tile;
    logic                  abort;

    // A pending write implies running, so the abort term of the write is the
    // frame start alone, which keeps the running flag off the write path.
    assign launch        = launching && (phase == 3'd0);
    assign abort         = frame_start && (running || start);
    assign write_request = (launched[WRITE_STEP] || write_retry) && !write_skip && !frame_start;

    always_ff @(posedge pix_clk) begin
        if (pix_reset || abort) begin
            launching   <= 1'b0;
            phase       <= '0;
            next_tile   <= '0;
            launched    <= '0;
            write_retry <= 1'b0;
        end else begin
            if (start && !running) begin
                launching <= 1'b1;
                phase     <= 3'(PERIOD - 2);
                next_tile <= '0;
            end else begin
                phase <= phase + 3'd1;
                if (launch) begin
                    next_tile <= next_tile + 10'd1;
                    if (next_tile == 10'd1023) begin
                        launching <= 1'b0;
                    end
                end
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
    assign gain_enable     = launch || write_request;
    assign gain_write      = write_request;
    assign gain_bank       = launch ? next_tile[5] : write_tile[5];
    assign gain_address    = launch ? {next_tile[9:6], next_tile[4:0]} : {write_tile[9:6], write_tile[4:0]};
    assign stress_read     = launch;
    assign stress_parity   = next_tile[5];
    assign stress_address  = {next_tile[9:6], next_tile[4:0]};

    // ------------------------------------------------------------------------
    // Stage selects
    // ------------------------------------------------------------------------

    // Each shared stage takes the colors in turn. Its selects are flops set
    // a cycle ahead, because each drives several hundred multiplexer inputs.
    logic [1:0] shift_color;
    logic [1:0] knot_color;
    logic       gain_product;
    logic [1:0] gain_color;
    logic       step_enable;
    logic [1:0] step_color;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            shift_color  <= '0;
            knot_color   <= '0;
            gain_product <= 1'b0;
            gain_color   <= '0;
            step_enable  <= 1'b0;
            step_color   <= '0;
        end else begin
            shift_color  <= launched[3] ? 2'd1 : (launched[4] ? 2'd2 : 2'd0);
            knot_color   <= launched[4] ? 2'd1 : (launched[5] ? 2'd2 : 2'd0);
            gain_product <= launched[7] || launched[8] || launched[9];
            gain_color   <= launched[8] ? 2'd1 : (launched[9] ? 2'd2 : 2'd0);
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
    logic [FRACTION_BITS-1:0] fraction;
    logic [13:0]              base;
    logic [13:0]              top;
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

    always_ff @(posedge pix_clk) begin
        fraction <= knot_fraction;
        base     <= knot_low;
        top      <= knot_high;
    end

    // ------------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------------

    // Interpolation products for the three colors enter at launch + 5 to 7,
    // gain products at launch + 8 to 10.
    logic [15:0]         knot_difference;
    logic signed [15:0]  multiplicand;
    logic [13:0]         multiplier;
    logic [29:0]         product_sum;
    logic [29:0]         product_carry;
    logic [13:0]         efficiency;
    logic [13:0]         old_gain;

    // The knot difference is formed here and not with the lookup, which
    // already spends most of its cycle in the knot multiplexers.
    assign knot_difference = {2'b00, top} - {2'b00, base};

    always_comb begin
        case (gain_color)
            2'd1:    old_gain = gain_word[41:28];
            2'd2:    old_gain = gain_word[62:49];
            default: old_gain = gain_word[20:7];
        endcase
        if (gain_product) begin
            multiplicand = signed'({2'b00, old_gain});
            multiplier   = efficiency;
        end else begin
            multiplicand = knot_difference;
            multiplier   = 14'(fraction);
        end
    end

    // The rounding half of each product enters the multiplier as an addend.
    logic [29:0] rounding;

    assign rounding = gain_product ? 30'd4096 : (30'd1 << (FRACTION_BITS - 1));

    udcc_booth_multiplier #(
        .MULTIPLICAND_WIDTH  (16),
        .MULTIPLICAND_SIGNED (1'b1),
        .MULTIPLIER_WIDTH    (14),
        .ADDENDS             (1),
        .WIDTH               (30)
    ) u_multiplier (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .addends      (rounding),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    logic [29:0]             stage_sum;
    logic [29:0]             stage_carry;
    logic [13:0]             stage_base;
    logic [13:0]             stage_gain;
    logic [29:FRACTION_BITS] product;
    logic [13:0]             product_base;
    logic [13:0]             product_gain;

    // Only the product bits above the efficiency fraction are kept, since
    // neither the efficiency nor the gain step uses a lower bit.
    always_ff @(posedge pix_clk) begin
        stage_sum    <= product_sum;
        stage_carry  <= product_carry;
        stage_base   <= base;
        stage_gain   <= old_gain;
        product      <= (30-FRACTION_BITS)'((stage_sum + stage_carry) >> FRACTION_BITS);
        product_base <= stage_base;
        product_gain <= stage_gain;
    end

    // ------------------------------------------------------------------------
    // Efficiency
    // ------------------------------------------------------------------------

    localparam int SUM_WIDTH = 30 - FRACTION_BITS;

    logic [SUM_WIDTH-1:0] interpolated;

    assign interpolated = product[29:FRACTION_BITS] + {{(SUM_WIDTH-14){1'b0}}, product_base};

    always_ff @(posedge pix_clk) begin
        if (interpolated[SUM_WIDTH-1]) begin
            efficiency <= 14'd0;
        end else if (interpolated[SUM_WIDTH-2:14] != '0) begin
            efficiency <= 14'd16383;
        end else begin
            efficiency <= interpolated[13:0];
        end
    end

    // ------------------------------------------------------------------------
    // Gain step
    // ------------------------------------------------------------------------

    logic [13:0] new_gain;
    logic [62:0] new_word;

    // d = M - p, with p = (G x e + 4096) >> 13
    logic [13:0]        target;
    logic signed [19:0] twice_below;
    logic signed [19:0] step;
    logic               rise;
    logic               fall;
    logic [14:0]        raised;
    logic [14:0]        lowered;

    // The match of the color is registered with the color select. The
    // settings hold while the update runs, because a frame start stops the
    // update several cycles before the next configuration loads at R7.
    always_ff @(posedge pix_clk) begin
        if (launched[10]) begin
            target <= match[14 +: 14];
        end else if (launched[11]) begin
            target <= match[28 +: 14];
        end else begin
            target <= match[0 +: 14];
        end
    end

    assign twice_below = signed'({{5'd0, target} - {2'd0, product[29:13]}, 1'b0});
    assign step        = signed'({12'd0, gain_step});
    assign rise        = twice_below > step;
    assign fall        = (twice_below + step) < 20'sd0;
    assign raised      = {1'b0, product_gain} + {7'd0, gain_step};
    assign lowered     = {1'b0, product_gain} - {7'd0, gain_step};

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
