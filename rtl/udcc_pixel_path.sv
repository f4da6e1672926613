// ============================================================================
// udcc_pixel_path.sv : ten-rank pixel pipeline with gain fetch
// ============================================================================

module udcc_pixel_path #(
    parameter int KNOTS = 33
) (
    input  logic                    pix_clk,
    input  logic                    pix_reset,
    input  logic                    scan_enable,

    // pixel stream in
    input  logic                    in_valid,
    input  logic                    in_line_start,
    input  logic                    in_frame_start,
    input  logic [9:0]              in_red0,
    input  logic [9:0]              in_green0,
    input  logic [9:0]              in_blue0,
    input  logic [9:0]              in_red1,
    input  logic [9:0]              in_green1,
    input  logic [9:0]              in_blue1,

    // pixel stream out
    output logic                    out_valid,
    output logic                    out_line_start,
    output logic                    out_frame_start,
    output logic [9:0]              out_red0,
    output logic [9:0]              out_green0,
    output logic [9:0]              out_blue0,
    output logic [9:0]              out_red1,
    output logic [9:0]              out_green1,
    output logic [9:0]              out_blue1,

    // active configuration
    input  logic                    correct_enable,
    input  logic [10:2]             window_x,
    input  logic [10:2]             window_x_pending,
    input  logic [11:0]             window_y,
    input  logic [3*KNOTS*16-1:0]   degamma_knots,
    input  logic [3*KNOTS*12-1:0]   regamma_knots,
    input  logic                    commit_pending,
    output logic                    load_r1,
    output logic                    load_r7,
    output logic                    frame_start_r1,
    output logic                    frame_ahead,
    output logic                    position_known,

    // stress tap, R7
    output logic                    tap_valid,
    output logic                    tap_frame,
    output logic                    tap_tile_end,
    output logic                    tap_line_start,
    output logic                    tap_in_window,
    output logic                    tap_corrected,
    output logic [12:0]             tap_line,
    output logic                    tap_window_last_line,
    output logic [4:0]              tap_tile_row,
    output logic [4:0]              tap_tile_column,
    output logic                    tap_second_pair,
    output logic [6*16-1:0]         tap_value,

    // gain map port 1
    output logic [1:0]              gain_read_enable,
    output logic [17:0]             gain_read_address,
    input  logic [127:0]            gain_read_data,
    input  logic                    gain_write,
    input  logic [9:0]              gain_write_tile,
    output logic                    fetch_parity_error
);

    // ------------------------------------------------------------------------
    // R1 and position
    // ------------------------------------------------------------------------

    logic            valid_r1;
    logic            line_start_r1;
    logic            marker_frame_start_r1;
    logic            commit_r1;
    logic [5:0][9:0] code_r1;
    logic            frame_start_taken;
    logic            window_pair;
    logic            corrected;
    logic [12:0]     line;
    logic [4:0]      tile_row;
    logic [4:0]      tile_column;
    logic [1:0]      tile_line;
    logic            second_pair;
    logic            window_last_line;

    udcc_stream_input u_input (
        .clock             (pix_clk),
        .reset             (pix_reset),
        .in_valid          (in_valid),
        .in_line_start     (in_line_start),
        .in_frame_start    (in_frame_start),
        .in_code           ({in_blue1, in_green1, in_red1, in_blue0, in_green0, in_red0}),
        .correct_enable    (correct_enable),
        .window_x          (window_x),
        .window_x_pending  (window_x_pending),
        .window_y          (window_y),
        .commit_pending    (commit_pending),
        .load_r1           (load_r1),
        .valid_r1          (valid_r1),
        .line_start_r1     (line_start_r1),
        .frame_start_r1    (marker_frame_start_r1),
        .commit_r1         (commit_r1),
        .code_r1           (code_r1),
        .frame_start_taken (frame_start_taken),
        .window_pair       (window_pair),
        .corrected         (corrected),
        .line              (line),
        .tile_row          (tile_row),
        .tile_column       (tile_column),
        .tile_line         (tile_line),
        .second_pair       (second_pair),
        .window_last_line  (window_last_line),
        .position_known    (position_known)
    );

    assign frame_start_r1 = frame_start_taken;

    // ------------------------------------------------------------------------
    // Pair control, R2 to R9
    // ------------------------------------------------------------------------

    // Valid, markers, window occupancy and commit travel with every cycle
    logic [9:2]            valid_pipe;
    logic [9:2]            line_start_pipe;
    logic [9:2]            frame_start_pipe;
    logic [8:2]            occupied_pipe;
    logic [9:2]            corrected_pipe;
    logic [6:2]            commit_pipe;
    logic [5:0][9:0]       code_pipe [9:2];
    logic [12:0]           line_pipe [7:2];

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            valid_pipe       <= '0;
            line_start_pipe  <= '0;
            frame_start_pipe <= '0;
            occupied_pipe    <= '0;
            corrected_pipe   <= '0;
            commit_pipe      <= '0;
        end else begin
            valid_pipe       <= {valid_pipe[8:2], valid_r1};
            line_start_pipe  <= {line_start_pipe[8:2], line_start_r1};
            frame_start_pipe <= {frame_start_pipe[8:2], marker_frame_start_r1};
            occupied_pipe    <= {occupied_pipe[7:2], window_pair};
            corrected_pipe   <= {corrected_pipe[8:2], corrected};
            commit_pipe      <= {commit_pipe[5:2], commit_r1};
        end
    end

    // Bypass line
    always_ff @(posedge pix_clk) begin
        code_pipe[2] <= code_r1;
        line_pipe[2] <= line;
        for (int rank = 3; rank <= 9; rank++) begin
            code_pipe[rank] <= code_pipe[rank-1];
        end
        for (int rank = 3; rank <= 7; rank++) begin
            line_pipe[rank] <= line_pipe[rank-1];
        end
    end

    assign load_r7 = commit_pipe[6];

    // ------------------------------------------------------------------------
    // Clock gates of the correction path
    // ------------------------------------------------------------------------

    // Rank k is clocked only when the pair entering it lies in the window
    logic [9:2] rank_enable;
    logic [9:2] rank_clock;

    assign rank_enable = {occupied_pipe[8:2], window_pair};

    for (genvar rank = 2; rank <= 9; rank++) begin : g_rank_gate
        udcc_clock_gate u_gate (
            .clock       (pix_clk),
            .enable      (rank_enable[rank]),
            .test_enable (scan_enable),
            .gated_clock (rank_clock[rank])
        );
    end

    // Tile of the pair, for the weights at R4 and the stress tap at R7, as
    // {last window line, second pair, tile column, tile row}
    logic [11:0] tile_pipe [7:1];
    logic        edge_tile_r2;
    logic        edge_tile_r3;

    assign tile_pipe[1] = {window_last_line, second_pair, tile_column, tile_row};

    for (genvar rank = 2; rank <= 7; rank++) begin : g_tile_pipe
        logic [11:0] tile;

        always_ff @(posedge rank_clock[rank]) begin
            tile <= tile_pipe[rank-1];
        end

        assign tile_pipe[rank] = tile;
    end

    // A pair at the window edge gives the current column all the weight
    always_ff @(posedge rank_clock[2]) begin
        edge_tile_r2 <= second_pair ? (tile_column == 5'd31) : (tile_column == 5'd0);
    end

    always_ff @(posedge rank_clock[3]) begin
        edge_tile_r3 <= edge_tile_r2;
    end

    // ------------------------------------------------------------------------
    // Gain fetch, R1 to R5
    // ------------------------------------------------------------------------

    logic [5:0][13:0] gain_r5;
    logic [5:0][12:0] offset_r5;

    udcc_gain_fetch u_gain_fetch (
        .clock              (pix_clk),
        .reset              (pix_reset),
        .scan_enable        (scan_enable),
        .clock_r4           (rank_clock[4]),
        .clock_r5           (rank_clock[5]),
        .window_pair        (window_pair),
        .frame_start_taken  (frame_start_taken),
        .tile_row           (tile_row),
        .tile_column        (tile_column),
        .tile_line          (tile_line),
        .second_pair        (second_pair),
        .window_last_line   (window_last_line),
        .second_pair_r3     (tile_pipe[3][10]),
        .edge_tile_r3       (edge_tile_r3),
        .gain_read_enable   (gain_read_enable),
        .gain_read_address  (gain_read_address),
        .gain_read_data     (gain_read_data),
        .gain_write         (gain_write),
        .gain_write_tile    (gain_write_tile),
        .fetch_parity_error (fetch_parity_error),
        .gain               (gain_r5),
        .offset             (offset_r5)
    );

    // ------------------------------------------------------------------------
    // Lanes: degamma R2 to R4, correction R6 and R7, regamma R8 and R9
    // ------------------------------------------------------------------------

    logic [5:0][15:0] value_r7;
    logic [5:0][27:0] difference_sum_r9;
    logic [5:0][27:0] difference_carry_r9;
    logic [5:0][27:0] original_carry_r9;

    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
        localparam int COLOR = lane % 3;

        logic [15:0] linear_r4;
        logic [15:0] linear_r5;
        logic [15:0] linear_r7;

        udcc_degamma #(
            .KNOTS (KNOTS)
        ) u_degamma (
            .clock_r2 (rank_clock[2]),
            .clock_r3 (rank_clock[3]),
            .clock_r4 (rank_clock[4]),
            .code     (code_r1[lane]),
            .knots    (degamma_knots[COLOR*KNOTS*16 +: KNOTS*16]),
            .linear   (linear_r4)
        );

        always_ff @(posedge rank_clock[5]) begin
            linear_r5 <= linear_r4;
        end

        udcc_correction u_correction (
            .clock_r6     (rank_clock[6]),
            .clock_r7     (rank_clock[7]),
            .linear_r5    (linear_r5),
            .gain_r5      (gain_r5[lane]),
            .offset_r5    (offset_r5[lane]),
            .corrected_r6 (corrected_pipe[6]),
            .linear_r7    (linear_r7),
            .value_r7     (value_r7[lane])
        );

        // code * 2^16 + 2^15, and the +2 that completes the two complements
        // of R(x) at R10, join the tree of R(y)
        logic [27:0] code_row;
        logic [27:0] corrected_sum;
        logic [27:0] corrected_carry;
        logic [27:0] original_sum;
        logic [27:0] original_carry;
        logic [27:0] difference_sum;
        logic [27:0] difference_carry;

        assign code_row = {2'b00, code_pipe[8][lane], 1'b1, 13'd0, 1'b1, 1'b0};

        udcc_regamma #(
            .KNOTS (KNOTS)
        ) u_regamma_corrected (
            .clock_r8 (rank_clock[8]),
            .value    (value_r7[lane]),
            .knots    (regamma_knots[COLOR*KNOTS*12 +: KNOTS*12]),
            .addend   (code_row),
            .sum      (corrected_sum),
            .carry    (corrected_carry)
        );

        udcc_regamma #(
            .KNOTS (KNOTS)
        ) u_regamma_original (
            .clock_r8 (rank_clock[8]),
            .value    (linear_r7),
            .knots    (regamma_knots[COLOR*KNOTS*12 +: KNOTS*12]),
            .addend   (28'd0),
            .sum      (original_sum),
            .carry    (original_carry)
        );

        // R(y) - R(x) starts in R9: one carry-save level takes R(y) and the
        // complement of one row of R(x), and R10 takes the other row.
        udcc_compressor_tree #(
            .ROWS  (3),
            .WIDTH (28)
        ) u_difference (
            .rows  ({~original_sum, corrected_carry, corrected_sum}),
            .sum   (difference_sum),
            .carry (difference_carry)
        );

        always_ff @(posedge rank_clock[9]) begin
            difference_sum_r9[lane]   <= difference_sum;
            difference_carry_r9[lane] <= difference_carry;
            original_carry_r9[lane]   <= original_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Stress tap, R7
    // ------------------------------------------------------------------------

    // A frame start and the last pair of a tile at the tap are registered on
    // their own, equal to the AND of their R7 bits, because the update start
    // depends on them within the cycle and the valid bit drives many loads.
    logic frame_r7;
    logic tile_end_r7;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            frame_r7    <= 1'b0;
            tile_end_r7 <= 1'b0;
        end else begin
            frame_r7    <= valid_pipe[6] && frame_start_pipe[6];
            tile_end_r7 <= valid_pipe[6] && occupied_pipe[6] && tile_pipe[6][10];
        end
    end

    // A frame start between R1 and R7: the stress tap still sees the frame
    // before it, so no sequencer at the tap may start on that frame's behalf
    logic frame_in_ranks;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            frame_in_ranks <= 1'b0;
        end else begin
            frame_in_ranks <= frame_start_taken || |(valid_pipe[6:2] & frame_start_pipe[6:2]);
        end
    end

    assign frame_ahead = frame_start_taken || frame_in_ranks;

    assign tap_valid            = valid_pipe[7];
    assign tap_frame            = frame_r7;
    assign tap_tile_end         = tile_end_r7;
    assign tap_line_start       = line_start_pipe[7];
    assign tap_in_window        = occupied_pipe[7];
    assign tap_corrected        = corrected_pipe[7];
    assign tap_line             = line_pipe[7];
    assign tap_window_last_line = tile_pipe[7][11];
    assign tap_second_pair      = tile_pipe[7][10];
    assign tap_tile_column      = tile_pipe[7][9:5];
    assign tap_tile_row         = tile_pipe[7][4:0];
    assign tap_value            = value_r7;

    // ------------------------------------------------------------------------
    // R10
    // ------------------------------------------------------------------------

    logic [5:0][9:0] out_code;

    udcc_stream_output u_output (
        .clock              (pix_clk),
        .reset              (pix_reset),
        .valid_r9           (valid_pipe[9]),
        .line_start_r9      (line_start_pipe[9]),
        .frame_start_r9     (frame_start_pipe[9]),
        .corrected_r9       (corrected_pipe[9]),
        .code_r9            (code_pipe[9]),
        .difference_sum_r9   (difference_sum_r9),
        .difference_carry_r9 (difference_carry_r9),
        .original_carry_r9   (original_carry_r9),
        .out_valid          (out_valid),
        .out_line_start     (out_line_start),
        .out_frame_start    (out_frame_start),
        .out_code           (out_code)
    );

    assign {out_blue1, out_green1, out_red1, out_blue0, out_green0, out_red0} = out_code;

endmodule
