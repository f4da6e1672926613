// ============================================================================
// udcc_stream_input.sv : input rank, pair position and window test
// ============================================================================

module udcc_stream_input (
    input  logic             clock,
    input  logic             reset,

    // pins
    input  logic             in_valid,
    input  logic             in_line_start,
    input  logic             in_frame_start,
    input  logic [5:0][9:0]  in_code,

    // active configuration
    input  logic             correct_enable,
    input  logic [10:2]      window_x,
    input  logic [10:2]      window_x_pending,
    input  logic [11:0]      window_y,
    input  logic             commit_pending,
    output logic             load_r1,

    // R1
    output logic             valid_r1,
    output logic             line_start_r1,
    output logic             frame_start_r1,
    output logic             commit_r1,
    output logic [5:0][9:0]  code_r1,

    // position of the pair in R1
    output logic             frame_start_taken,
    output logic             window_pair,
    output logic             corrected,
    output logic [12:0]      line,
    output logic [4:0]       tile_row,
    output logic [4:0]       tile_column,
    output logic [1:0]       tile_line,
    output logic             second_pair,
    output logic             window_last_line,
    output logic             position_known
);

    // ------------------------------------------------------------------------
    // R1: pins straight into flops
    // ------------------------------------------------------------------------

    logic raw_valid;
    logic raw_line_start;
    logic raw_frame_start;
    logic reset_r1;

    // The commit loads at the edge at which a frame start is taken while a
    // commit is pending. This is the only gate between the pins and R1.
    assign load_r1 = in_valid & in_frame_start & ~reset & commit_pending;

    always_ff @(posedge clock) begin
        raw_valid       <= in_valid;
        raw_line_start  <= in_line_start;
        raw_frame_start <= in_frame_start;
        code_r1         <= in_code;
        commit_r1       <= load_r1;
        reset_r1        <= reset;
    end

    // A pair sampled while in reset is ignored
    assign valid_r1       = raw_valid & ~reset_r1;
    assign line_start_r1  = raw_line_start & ~reset_r1;
    assign frame_start_r1 = raw_frame_start & ~reset_r1;

    // ------------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------------

    logic        line_start_taken;
    logic [10:0] next_column;
    logic [10:0] column;
    logic [12:0] current_line;
    logic        known;

    assign frame_start_taken = valid_r1 & frame_start_r1;
    assign line_start_taken  = valid_r1 & line_start_r1;

    assign column = line_start_taken ? 11'd0 : next_column;

    always_comb begin
        if (frame_start_taken) begin
            line = 13'd0;
        end else if (line_start_taken) begin
            line = current_line + 13'd1;
        end else begin
            line = current_line;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            next_column    <= 11'd0;
            current_line   <= 13'd0;
            position_known <= 1'b0;
        end else if (valid_r1) begin
            next_column  <= column + 11'd1;
            current_line <= line;
            if (frame_start_r1) begin
                position_known <= 1'b1;
            end
        end
    end

    assign known = position_known | frame_start_taken;

    // ------------------------------------------------------------------------
    // Window and tile
    // ------------------------------------------------------------------------

    // The place of a pair relative to the window origin is counted alongside
    // the position, and the window test of the next pair is registered with
    // it, because the window test feeds the gain fetch read and through it
    // the port arbitration of the gain macros on the far side of the block.
    // The active window changes only at reset and at a commit load, which is
    // a frame start. Its first pair reads the column count against the
    // pending window, which the commit has just loaded.
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] relative_column;
    // verilator lint_on UNUSEDSIGNAL
    logic [12:0] relative_line;
    logic        column_inside;
    logic        line_inside;
    logic        within_window;

    logic [10:0] following_column;
    logic [11:0] origin_column;
    logic [11:0] active_column;
    logic [11:0] loaded_column;
    logic [12:0] following_line;

    logic [11:0] next_active_column;
    logic        next_active_inside;
    logic [11:0] next_loaded_column;
    logic        next_loaded_inside;
    logic [12:0] current_relative_line;
    logic        current_line_inside;
    logic [12:0] next_relative_line;
    logic        next_line_inside;

    assign origin_column = 12'd0 - {2'b00, window_x, 1'b0};

    always_comb begin
        if (line_start_taken) begin
            relative_column = origin_column;
            column_inside   = (window_x == 9'd0);
        end else if (commit_r1) begin
            relative_column = next_loaded_column;
            column_inside   = next_loaded_inside;
        end else begin
            relative_column = next_active_column;
            column_inside   = next_active_inside;
        end
    end

    always_comb begin
        if (frame_start_taken) begin
            relative_line = 13'd0 - {1'b0, window_y};
            line_inside   = (window_y == 12'd0);
        end else if (line_start_taken) begin
            relative_line = next_relative_line;
            line_inside   = next_line_inside;
        end else begin
            relative_line = current_relative_line;
            line_inside   = current_line_inside;
        end
    end

    assign following_column = valid_r1 ? column + 11'd1 : next_column;

    assign active_column  = {1'b0, following_column} - {2'b00, window_x, 1'b0};
    assign loaded_column  = {1'b0, following_column} - {2'b00, window_x_pending, 1'b0};
    assign following_line = relative_line + 13'd1;

    always_ff @(posedge clock) begin
        if (reset) begin
            next_active_column <= 12'd0;
            next_active_inside <= 1'b1;
            next_loaded_column <= 12'd0;
            next_loaded_inside <= 1'b1;
        end else begin
            next_active_column <= active_column;
            next_active_inside <= (active_column[11:6] == 6'd0);
            next_loaded_column <= loaded_column;
            next_loaded_inside <= (loaded_column[11:6] == 6'd0);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            current_relative_line <= 13'd0;
            current_line_inside   <= 1'b1;
            next_relative_line    <= 13'd1;
            next_line_inside      <= 1'b1;
        end else if (valid_r1) begin
            current_relative_line <= relative_line;
            current_line_inside   <= line_inside;
            next_relative_line    <= following_line;
            next_line_inside      <= (following_line[12:7] == 6'd0);
        end
    end

    assign within_window = column_inside & line_inside;

    assign window_pair      = valid_r1 & known & within_window;
    assign corrected        = window_pair & correct_enable;
    assign tile_column      = relative_column[5:1];
    assign second_pair      = relative_column[0];
    assign tile_row         = relative_line[6:2];
    assign tile_line        = relative_line[1:0];
    assign window_last_line = relative_line[6:0] == 7'd127;

endmodule
