// ============================================================================
// udcc_gain_fetch.sv : gain map reads, corner registers, bilinear weights
// ============================================================================

module udcc_gain_fetch (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  scan_enable,
    input  logic                  clock_r4,
    input  logic                  clock_r5,

    // pair now in R1
    input  logic                  window_pair,
    input  logic                  frame_start_taken,
    input  logic [4:0]            tile_row,
    input  logic [4:0]            tile_column,
    input  logic [1:0]            tile_line,
    input  logic                  second_pair,
    input  logic                  window_last_line,

    // pair now in R3
    input  logic                  second_pair_r3,
    input  logic                  edge_tile_r3,

    // gain map port 1, bank 0 = even tile rows
    output logic [1:0]            gain_read_enable,
    output logic [17:0]           gain_read_address,
    input  logic [127:0]          gain_read_data,
    input  logic                  gain_write,
    input  logic [9:0]            gain_write_tile,
    output logic                  fetch_parity_error,

    // R5: per lane, pixel 0 red, green, blue, then pixel 1
    output logic [5:0][13:0]      gain,
    output logic [5:0][12:0]      offset
);

    // ------------------------------------------------------------------------
    // Weight selects
    // ------------------------------------------------------------------------

    // Weight w in eighths as {minus, plus, eight, four, two, one}
    function automatic logic [5:0] weight_select(int weight);
        case (weight)
            1:       return 6'b000001;
            3:       return 6'b010010;
            5:       return 6'b010100;
            7:       return 6'b101000;
            8:       return 6'b001000;
            default: return 6'b000000;
        endcase
    endfunction

    // Rows used by a line: each bank reads the even or the odd one of the
    // two rows, and a row beyond the map edge gets weight 0 (its neighbour 8)
    typedef struct packed {
        logic [1:0]      enable;
        logic [1:0][3:0] row;
    } row_plan_t;

    function automatic row_plan_t row_plan(logic [4:0] row, logic lower_half);
        row_plan_t  plan;
        // verilator lint_off UNUSEDSIGNAL
        logic [4:0] other;
        // verilator lint_on UNUSEDSIGNAL
        logic       other_exists;
        other        = lower_half ? row + 5'd1 : row - 5'd1;
        other_exists = lower_half ? (row != 5'd31) : (row != 5'd0);
        if (row[0]) begin
            plan.enable = {1'b1, other_exists};
            plan.row    = {row[4:1], other[4:1]};
        end else begin
            plan.enable = {other_exists, 1'b1};
            plan.row    = {other[4:1], row[4:1]};
        end
        return plan;
    endfunction

    function automatic logic [1:0][5:0] vertical_select(logic [4:0] row, logic [1:0] line);
        logic       other_exists;
        int         own;
        logic [5:0] own_select;
        logic [5:0] other_select;
        other_exists = line[1] ? (row != 5'd31) : (row != 5'd0);
        own          = (line == 2'd0 || line == 2'd3) ? 5 : 7;
        if (!other_exists) begin
            own = 8;
        end
        own_select   = weight_select(own);
        other_select = weight_select(8 - own);
        return row[0] ? {own_select, other_select} : {other_select, own_select};
    endfunction

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    // The first pair of tile t asks for column t + 1, which the second pair
    // of tile t is the first to use. The second pair of tile 31 asks for
    // column 0 of the next line. After the last window line that is tile
    // (0, 0), held for the next frame.
    logic            demand;
    logic            prefetch;
    logic [4:0]      next_row;
    logic [1:0]      next_line;
    logic            holding;
    logic            reset_toggle;
    row_plan_t       demand_plan;
    row_plan_t       prefetch_plan;

    logic [1:0]      request;
    logic            request_home;
    logic [1:0]      read_sampled;
    logic [4:0]      request_column;
    logic [1:0][3:0] request_row;
    logic [4:0]      request_tile_row;
    logic [1:0]      request_tile_line;

    logic [1:0]      wanted;
    logic [4:0]      wanted_column;
    logic [1:0][3:0] wanted_row;
    logic [4:0]      wanted_tile_row;
    logic [1:0]      wanted_tile_line;

    assign demand   = window_pair & ~second_pair & (tile_column != 5'd31);
    assign prefetch = window_pair & second_pair & (tile_column == 5'd31);

    assign next_line = tile_line + 2'd1;
    assign next_row  = tile_row + {4'd0, tile_line == 2'd3};

    assign demand_plan   = row_plan(tile_row, tile_line[1]);
    assign prefetch_plan = row_plan(next_row, next_line[1]);

    // The fetch holds tile (0, 0) from the end of a window, and from a frame
    // start, until the next window pair. A write to that tile is read again
    // in the next free cycle, into the corner registers while the fetch
    // holds it and into the home copy alone otherwise.
    logic closing_prefetch;

    assign closing_prefetch = prefetch & window_last_line;

    always_comb begin
        wanted           = 2'b00;
        wanted_column    = 5'd0;
        wanted_row       = '0;
        wanted_tile_row  = 5'd0;
        wanted_tile_line = 2'd0;

        if (reset) begin
            wanted[0] = ~reset_toggle;
        end else if (demand) begin
            wanted           = demand_plan.enable;
            wanted_column    = tile_column + 5'd1;
            wanted_row       = demand_plan.row;
            wanted_tile_row  = tile_row;
            wanted_tile_line = tile_line;
        end else if (prefetch) begin
            wanted           = prefetch_plan.enable;
            wanted_row       = prefetch_plan.row;
            wanted_tile_row  = next_row;
            wanted_tile_line = next_line;
        end
    end

    // A bank is never read in two consecutive cycles. Under the stream rules
    // only a refresh can be held back, and it stays pending. A bank 0 read
    // at column 0 of tile row 0, line 0 is a read of tile (0, 0).
    always_ff @(posedge clock) begin
        request           <= wanted & ~gain_read_enable;
        request_home      <= (wanted_column == 5'd0) && (wanted_tile_row == 5'd0) && (wanted_tile_line == 2'd0);
        request_column    <= wanted_column;
        request_row       <= wanted_row;
        request_tile_row  <= wanted_tile_row;
        request_tile_line <= wanted_tile_line;
    end

    // Reads every second cycle while in reset, so that tile (0, 0) is in
    // place for a frame start in the first cycle after reset
    always_ff @(posedge clock) begin
        if (reset) begin
            if (reset_toggle) begin
                reset_toggle <= 1'b0;
            end else begin
                reset_toggle <= 1'b1;
            end
        end else begin
            reset_toggle <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            holding <= 1'b1;
        end else if (closing_prefetch) begin
            holding <= 1'b1;
        end else if (window_pair) begin
            holding <= 1'b0;
        end else if (frame_start_taken) begin
            holding <= 1'b1;
        end
    end

    // Refresh of tile (0, 0). The write comes from the far side of the block,
    // so it is registered first, and the refresh decision is made one cycle
    // later from registered copies of the fetch state of the write's cycle.
    // The read therefore still reaches the macro at the edge after the write.
    // It goes into the corner registers only while the fetch holds tile
    // (0, 0); inside a window it refreshes the home copy alone.
    logic write_hit;
    logic refresh_free;
    logic refresh_slot;
    logic refresh_keep;
    logic refresh_pending;
    logic refresh_wanted;
    logic refresh_blocked;
    logic refresh_read;
    logic refresh_pending_next;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_hit       <= 1'b0;
            refresh_free    <= 1'b0;
            refresh_slot    <= 1'b0;
            refresh_keep    <= 1'b0;
            refresh_pending <= 1'b0;
        end else begin
            write_hit       <= gain_write & (gain_write_tile == 10'd0);
            refresh_free    <= ~window_pair;
            refresh_slot    <= (holding | frame_start_taken) & ~window_pair;
            refresh_keep    <= ~closing_prefetch;
            refresh_pending <= refresh_pending_next;
        end
    end

    // A refresh never meets a window pair, whose read of the next column
    // follows in the next cycle, so it waits for a free cycle. One that meets
    // the frame's first window pair serves a write made after the frame start
    // edge, which the frame may or may not see.
    assign refresh_wanted       = refresh_free & (write_hit | refresh_pending);
    assign refresh_blocked      = read_sampled[0];
    assign refresh_read         = refresh_wanted & ~refresh_blocked & ~window_pair;
    assign refresh_pending_next = refresh_keep & ~refresh_read & (write_hit | refresh_pending);

    assign gain_read_enable[0]     = request[0] | refresh_read;
    assign gain_read_enable[1]     = request[1];
    assign gain_read_address[8:0]  = {request_row[0], request_column};
    assign gain_read_address[17:9] = {request_row[1], request_column};

    // ------------------------------------------------------------------------
    // Capture, two edges after the macro samples the address
    // ------------------------------------------------------------------------

    logic [1:0]      read_waiting;
    logic            home_sampled;
    logic            home_waiting;
    logic            home_only_sampled;
    logic            home_only_waiting;
    logic [4:0]      sampled_tile_row;
    logic [1:0]      sampled_tile_line;
    logic [1:0][5:0] read_vertical;

    // The vertical weights of a column are formed a cycle ahead of its
    // capture, so that only the weighting lies on the path into the corner
    // registers.
    always_ff @(posedge clock) begin
        read_sampled      <= gain_read_enable;
        read_waiting      <= read_sampled;
        home_sampled      <= gain_read_enable[0] & request_home;
        home_waiting      <= home_sampled;
        home_only_sampled <= refresh_read & ~refresh_slot;
        home_only_waiting <= home_only_sampled;
        sampled_tile_row  <= request_tile_row;
        sampled_tile_line <= request_tile_line;
        read_vertical     <= vertical_select(sampled_tile_row, sampled_tile_line);
    end

    // Read data holds until its capture only because the port is never
    // clocked in the cycle after a read. A start from random state can look
    // like a read in the previous cycle, so the check waits for the reset to
    // set this mark. Two bits matched one random start in
    // four, so the mark is a 32-bit pattern.
    logic [31:0] reset_mark;

    always_ff @(posedge clock) begin
        if (reset) begin
            reset_mark <= 32'h5a3c_c3a5;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset && reset_mark == 32'h5a3c_c3a5) begin
            assert (!(gain_read_enable[0] && read_sampled[0]));
            assert (!(gain_read_enable[1] && read_sampled[1]));
        end
    end

    // The read data reaches the corner registers on a two-cycle path from the
    // macro, so the parity check and the vertical weighting of the new column
    // sit on that path, and only the horizontal step is left for R5.
    logic [1:0]      read_valid;
    logic            capture_clock;
    logic            home_clock;

    assign read_valid[0] = ~^gain_read_data[63:0];
    assign read_valid[1] = ~^gain_read_data[127:64];

    // Home copy of tile (0, 0). Every frame start loads it into the corner
    // registers at the edge before its pair enters R4, because a frame that
    // breaks the stream rules can end without the window's last line, and
    // the next frame's first window pair can be its frame-start pair. A read
    // of the tile captured at that edge is newer and takes precedence.
    logic frame_start_r2;
    logic home_load;
    logic home_select;

    always_ff @(posedge clock) begin
        if (reset) begin
            frame_start_r2 <= 1'b0;
            home_load      <= 1'b0;
        end else begin
            frame_start_r2 <= frame_start_taken;
            home_load      <= frame_start_r2;
        end
    end

    assign home_select = home_load & ~home_waiting;

    udcc_clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (read_waiting[1] | (read_waiting[0] & ~home_only_waiting) | home_load),
        .test_enable (scan_enable),
        .gated_clock (capture_clock)
    );

    udcc_clock_gate u_home_gate (
        .clock       (clock),
        .enable      (home_waiting),
        .test_enable (scan_enable),
        .gated_clock (home_clock)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            fetch_parity_error <= 1'b0;
        end else begin
            fetch_parity_error <= |(read_waiting & ~read_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal weights of the pair in R4
    // ------------------------------------------------------------------------

    // First pair of a tile (u = 0, 1): previous column 3 and 1, current 5
    // and 7. Second pair (u = 2, 3): previous 7 and 5, current 1 and 3. At
    // the window edges the current column takes all 8.
    logic [1:0][5:0] previous_weight;
    logic [1:0][5:0] current_weight;

    always_comb begin
        if (edge_tile_r3) begin
            previous_weight = {weight_select(0), weight_select(0)};
            current_weight  = {weight_select(8), weight_select(8)};
        end else if (second_pair_r3) begin
            previous_weight = {weight_select(5), weight_select(7)};
            current_weight  = {weight_select(3), weight_select(1)};
        end else begin
            previous_weight = {weight_select(1), weight_select(3)};
            current_weight  = {weight_select(7), weight_select(5)};
        end
    end

    // ------------------------------------------------------------------------
    // Bilinear weighting, R5
    // ------------------------------------------------------------------------

    for (genvar color = 0; color < 3; color++) begin : g_color
        logic [1:0][13:0] color_gain;
        logic [1:0][12:0] color_offset;

        udcc_bilinear #(
            .COLOR (color)
        ) u_bilinear (
            .capture_clock        (capture_clock),
            .home_clock           (home_clock),
            .home_select          (home_select),
            .clock_r4             (clock_r4),
            .read_word            (gain_read_data),
            .vertical_weight      (read_vertical),
            .next_previous_weight (previous_weight),
            .next_current_weight  (current_weight),
            .gain                 (color_gain),
            .offset               (color_offset)
        );

        always_ff @(posedge clock_r5) begin
            gain[color]     <= color_gain[0];
            gain[3+color]   <= color_gain[1];
            offset[color]   <= color_offset[0];
            offset[3+color] <= color_offset[1];
        end
    end

endmodule
