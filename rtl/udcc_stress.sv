// ============================================================================
// udcc_stress.sv : per-tile stress accumulation from the stress tap
// ============================================================================

module udcc_stress (
    input  logic                  pix_clk,
    input  logic                  pix_reset,

    // stress tap at R7
    input  logic                  tap_valid,
    input  logic                  tap_in_window,
    input  logic                  tap_second_pair,
    input  logic                  tap_tile_end,
    input  logic [4:0]            tap_tile_row,
    input  logic [4:0]            tap_tile_column,
    input  logic [6*16-1:0]       tap_value,

    // settings
    input  logic                  stress_frame,
    input  logic [23:0]           aging_weight,
    input  logic [4:0]            accumulate_shift,

    // stress macros, port 1 read
    output logic                  read_enable,
    output logic                  read_parity,
    output logic [8:0]            read_address,
    input  logic [2:0][1:0][31:0] stress_read_data,

    // stress macros, port 0 write
    output logic                  write_enable,
    output logic                  write_parity,
    output logic [8:0]            write_address,
    output logic [2:0][31:0]      write_data,

    // schedule seen by the register access
    output logic                  port0_soon,
    output logic                  idle
);

    // ------------------------------------------------------------------------
    // Tile sums
    // ------------------------------------------------------------------------

    logic [16:0] first_sum [3];
    logic [17:0] tile_sum  [3];
    logic [23:0] tile_weight;
    logic [4:0]  tile_shift;
    logic [26:0] tile_rounding;
    logic        tile_done;

    assign tile_done = tap_tile_end && stress_frame;

    // The rounding half enters the multiplier as an addend. Shifts above 27
    // drop it, which is exact because the product is below 2^26.
    logic [26:0] rounding;

    assign rounding = (accumulate_shift == 5'd0) ? 27'd0 : (27'd1 << (accumulate_shift - 5'd1));

    always_ff @(posedge pix_clk) begin
        for (int color = 0; color < 3; color++) begin
            if (tap_valid && tap_in_window && !tap_second_pair && stress_frame) begin
                first_sum[color] <= 17'(tap_value[color*16 +: 16]) + 17'(tap_value[(color+3)*16 +: 16]);
            end
            if (tile_done) begin
                tile_sum[color] <= 18'(first_sum[color]) + 18'(tap_value[color*16 +: 16])
                                   + 18'(tap_value[(color+3)*16 +: 16]);
            end
        end
    end

    // The weight and shift are taken with the tile's last pair, because a
    // frame start right behind it loads the next frame's settings at the
    // following edge.
    always_ff @(posedge pix_clk) begin
        if (tile_done) begin
            tile_weight   <= aging_weight;
            tile_shift    <= accumulate_shift;
            tile_rounding <= rounding;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    // The read is at the edge after the tile's last pair, the capture two
    // edges later, and the write four edges after the read.
    logic       stage2;
    logic       stage3;
    logic       stage4;
    logic       stage2_parity;
    logic       stage3_parity;
    logic       stage4_parity;
    logic [8:0] stage2_address;
    logic [8:0] stage3_address;
    logic [8:0] stage4_address;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            read_enable  <= 1'b0;
            stage2       <= 1'b0;
            stage3       <= 1'b0;
            stage4       <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            read_enable  <= tile_done;
            stage2       <= read_enable;
            stage3       <= stage2;
            stage4       <= stage3;
            write_enable <= stage4;
        end
    end

    always_ff @(posedge pix_clk) begin
        if (tile_done) begin
            read_parity  <= tap_tile_row[0];
            read_address <= {tap_tile_row[4:1], tap_tile_column};
        end
        stage2_parity  <= read_parity;
        stage2_address <= read_address;
        stage3_parity  <= stage2_parity;
        stage3_address <= stage2_address;
        stage4_parity  <= stage3_parity;
        stage4_address <= stage3_address;
        if (stage4) begin
            write_parity  <= stage4_parity;
            write_address <= stage4_address;
        end
    end

    assign port0_soon = stage3 || stage4;
    assign idle       = !(tile_done || read_enable || stage2 || stage3 || stage4 || write_enable);

    // ------------------------------------------------------------------------
    // Weighting and rounding shift
    // ------------------------------------------------------------------------

    logic [26:0] weighted_sum   [3];
    logic [26:0] weighted_carry [3];
    logic [26:0] increment      [3];

    for (genvar color = 0; color < 3; color++) begin : weight_color
        logic [26:0] product_sum;
        logic [26:0] product_carry;
        logic [26:0] product;

        udcc_booth_multiplier #(
            .MULTIPLICAND_WIDTH  (18),
            .MULTIPLICAND_SIGNED (1'b0),
            .MULTIPLIER_WIDTH    (8),
            .ADDENDS             (1),
            .WIDTH               (27)
        ) u_multiplier (
            .multiplicand (tile_sum[color]),
            .multiplier   (tile_weight[color*8 +: 8]),
            .addends      (tile_rounding),
            .sum          (product_sum),
            .carry        (product_carry)
        );

        assign product = weighted_sum[color] + weighted_carry[color];

        always_ff @(posedge pix_clk) begin
            if (read_enable) begin
                weighted_sum[color]   <= product_sum;
                weighted_carry[color] <= product_carry;
            end
            if (stage2) begin
                increment[color] <= product >> tile_shift;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture and saturating add
    // ------------------------------------------------------------------------

    logic [31:0] stress_old [3];

    for (genvar color = 0; color < 3; color++) begin : add_color
        logic [32:0] total;

        assign total = {1'b0, stress_old[color]} + {6'd0, increment[color]};

        always_ff @(posedge pix_clk) begin
            if (stage3) begin
                stress_old[color] <= stress_read_data[color][stage3_parity];
            end
            if (stage4) begin
                write_data[color] <= total[32] ? 32'hFFFF_FFFF : total[31:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A start from random state can look like an access in the previous
    // cycle, so the checks wait for the reset to set this mark. Two bits
    // matched one random start in four, so the mark is a 32-bit pattern.
    logic [31:0] reset_mark;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            reset_mark <= 32'h5a3c_c3a5;
        end
    end

    // stage2 is the read of the previous cycle
    always_ff @(posedge pix_clk) begin
        if (!pix_reset && reset_mark == 32'h5a3c_c3a5) begin
            assert (!(read_enable && stage2));
        end
    end

endmodule
