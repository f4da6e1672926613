// ============================================================================
// udcc_tb.sv : self-checking top-level testbench of the UDCC block
// ============================================================================

`timescale 1ns/1ps

module udcc_tb;

    import udcc_tb_pkg::*;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        in_valid;
    logic        in_line_start;
    logic        in_frame_start;
    logic [59:0] in_codes;
    logic        out_valid;
    logic        out_line_start;
    logic        out_frame_start;
    logic [9:0]  out_red0;
    logic [9:0]  out_green0;
    logic [9:0]  out_blue0;
    logic [9:0]  out_red1;
    logic [9:0]  out_green1;
    logic [9:0]  out_blue1;
    logic        pix_clk;
    logic        pix_rst_n;
    logic        reg_clk;
    logic        reg_rst_n;
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_address;
    logic [31:0] reg_write_data;
    logic        reg_ack;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic        scan_enable;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    wire [59:0] out_codes = {out_blue1, out_green1, out_red1, out_blue0, out_green0, out_red0};

    udcc dut (
        .in_valid       (in_valid),
        .in_line_start  (in_line_start),
        .in_frame_start (in_frame_start),
        .in_red0        (in_codes[9:0]),
        .in_green0      (in_codes[19:10]),
        .in_blue0       (in_codes[29:20]),
        .in_red1        (in_codes[39:30]),
        .in_green1      (in_codes[49:40]),
        .in_blue1       (in_codes[59:50]),
        .out_valid      (out_valid),
        .out_line_start (out_line_start),
        .out_frame_start(out_frame_start),
        .out_red0       (out_red0),
        .out_green0     (out_green0),
        .out_blue0      (out_blue0),
        .out_red1       (out_red1),
        .out_green1     (out_green1),
        .out_blue1      (out_blue1),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error),
        .scan_enable    (scan_enable),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Settings and failure reporting
    // ========================================================================

    string        test_name;
    int           seed;
    real          pix_period = 0;
    real          reg_period = 0;
    real          reg_phase = 0;
    random_source rng;

    int    error_count = 0;
    string first_error = "";
    string context_text = "";

    task automatic fail(string text);
        string reason;
        reason = context_text == "" ? text : {context_text, ": ", text};
        error_count++;
        if (error_count == 1)
            first_error = reason;
        if (error_count <= 20)
            $display("ERROR %0t ns: %s", $realtime, reason);
        if (error_count >= 50)
            finish_bench();
    endtask

    task automatic note(string text);
        $display("NOTE %0t ns: %s", $realtime, text);
    endtask

    // ========================================================================
    // Clocks and edge bookkeeping
    // ========================================================================

    int pix_edges = 0;
    int reg_edges = 0;
    bit pix_pin_sample [64];
    bit reg_pin_sample [64];
    bit pix_test_sample [64];
    bit reg_test_sample [64];

    initial begin
        $timeformat(-9, 3, "", 0);
        pix_clk = 1'b0;
        reg_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", pix_period))
            pix_period = 12.5;
        reg_period = 50.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = new(seed);
        reg_phase = real'(rng.below(50000)) / 1000.0;
        fork
            forever #(pix_period / 2.0) pix_clk = ~pix_clk;
            begin
                #(reg_phase);
                forever #(reg_period / 2.0) reg_clk = ~reg_clk;
            end
        join_none
    end

    // Pins change only at falling edges, so the rising edge sees them settled.
    always @(posedge pix_clk) begin
        pix_edges = pix_edges + 1;
        pix_pin_sample[pix_edges & 63] = pix_rst_n;
        pix_test_sample[pix_edges & 63] = test_mode;
    end

    always @(posedge reg_clk) begin
        reg_edges = reg_edges + 1;
        reg_pin_sample[reg_edges & 63] = reg_rst_n;
        reg_test_sample[reg_edges & 63] = test_mode;
    end

    // The logic holds its reset state from edge e + 2 to r + 1, or with
    // test_mode from e to r - 1, where the synchronizer is bypassed.
    function automatic bit pix_logic_reset(int edge_index);
        if (edge_index - 2 < 1)
            return 1'b1;
        if (pix_test_sample[edge_index & 63])
            return !pix_pin_sample[edge_index & 63];
        return !pix_pin_sample[(edge_index - 2) & 63];
    endfunction

    function automatic bit reg_logic_reset(int edge_index);
        if (edge_index - 2 < 1)
            return 1'b1;
        if (reg_test_sample[edge_index & 63])
            return !reg_pin_sample[edge_index & 63];
        return !reg_pin_sample[(edge_index - 2) & 63];
    endfunction

    task automatic pix_cycles(int count);
        repeat (count) @(negedge pix_clk);
    endtask

    task automatic reg_cycles(int count);
        repeat (count) @(negedge reg_clk);
    endtask

    // at a falling edge, wait until the next one precedes edge target
    task automatic until_pix_edge(int target);
        while (pix_edges < target - 1)
            @(negedge pix_clk);
    endtask

    function automatic int reset_cycles();
        return int'($ceil(200.0 / pix_period));
    endfunction

    // ========================================================================
    // Bench model of the pixel-side state
    // ========================================================================

    localparam int MODE_MODEL = 0;
    localparam int MODE_GIVEN = 1;
    localparam int MODE_ANY   = 2;
    localparam int MODE_KEEP  = 3;

    // pending copies
    logic [31:0] pending_control [16'h0010:16'h0020];
    int          pending_knot [3][3][KNOTS];
    bit          pending_knot_known [3];

    // active copies
    bit          active_enable = 0;
    int          active_window_x = 0;
    int          active_window_y = 0;
    int          active_degamma [3][KNOTS];
    int          active_regamma [3][KNOTS];
    bit          active_curves_known = 0;
    bit          commit_pending = 0;

    // maps and their access state
    logic [63:0] gain_map [TILES];
    bit          gain_known [TILES];
    bit          gain_volatile [TILES];
    logic [31:0] stress_map [3][TILES];
    bit          stress_known [3][TILES];
    int          map_select = 0;
    int          map_tile = 0;
    bit          map_half = 0;
    logic [31:0] map_write_low;
    logic [63:0] map_read_word;
    bit          map_read_known = 0;

    // position
    bit          position_known = 0;
    int          position_column = 0;
    int          position_line = 0;

    task automatic reset_pixel_model();
        for (int address = 16'h0010; address <= 16'h0020; address++)
            pending_control[address] = control_reset(16'(address));
        active_enable   = 1'b0;
        active_window_x = 0;
        active_window_y = 0;
        commit_pending  = 1'b0;
        position_known  = 1'b0;
        map_select      = 0;
        map_tile        = 0;
        map_half        = 1'b0;
        map_read_known  = 1'b0;
    endtask

    task automatic load_commit();
        active_enable   = pending_control[CONTROL][0];
        active_window_x = int'(pending_control[WINDOW_X] & 32'h7FC);
        active_window_y = int'(pending_control[WINDOW_Y] & 32'hFFF);
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < KNOTS; i++) begin
                active_degamma[color][i] = pending_knot[0][color][i];
                active_regamma[color][i] = pending_knot[1][color][i];
            end
        active_curves_known = pending_knot_known[0] && pending_knot_known[1];
        commit_pending      = 1'b0;
    endtask

    function automatic bit in_window(int column, int line);
        return line >= active_window_y && line <= active_window_y + 127 &&
               2 * column >= active_window_x && 2 * column <= active_window_x + 126;
    endfunction

    // corrected linear values y of the last pair that model_pair judged
    int          model_linear [6];

    // expected output of a corrected pair, per the interface specification
    function automatic bit model_pair(logic [59:0] codes, int column, int line, output logic [59:0] result);
        int tile_column;
        int tile_row;
        int row_place;
        int rows [2];
        int row_weights [2];
        int columns [2];
        int column_weights [2];
        int gain_sum;
        int offset_sum;
        int gain;
        int offset;
        int gain_term;
        int offset_term;
        int code;
        int linear;
        int corrected;
        longint difference;
        tile_column = (2 * column - active_window_x) / 4;
        tile_row    = (line - active_window_y) / 4;
        row_place   = (line - active_window_y) % 4;
        tile_weights(tile_row, row_place, rows[0], rows[1], row_weights[0], row_weights[1]);
        if (!active_curves_known)
            return 1'b0;
        for (int pixel = 0; pixel < 2; pixel++) begin
            tile_weights(tile_column, (2 * column + pixel - active_window_x) % 4, columns[0], columns[1],
                         column_weights[0], column_weights[1]);
            for (int a = 0; a < 2; a++)
                for (int b = 0; b < 2; b++)
                    if (!gain_known[rows[b] * 32 + columns[a]] || gain_volatile[rows[b] * 32 + columns[a]])
                        return 1'b0;
            for (int color = 0; color < 3; color++) begin
                gain_sum   = 0;
                offset_sum = 0;
                for (int a = 0; a < 2; a++)
                    for (int b = 0; b < 2; b++) begin
                        tile_terms(gain_map[rows[b] * 32 + columns[a]], color, gain_term, offset_term);
                        gain_sum   += column_weights[a] * row_weights[b] * gain_term;
                        offset_sum += column_weights[a] * row_weights[b] * offset_term;
                    end
                gain       = (gain_sum + 32) >> 6;
                offset     = offset_sum;
                code       = lane_code(codes, pixel * 3 + color);
                linear     = degamma(code, active_degamma[color]);
                corrected  = clamp(((longint'(linear) * gain + 2048) >>> 12) + offset, 0, 65535);
                model_linear[pixel * 3 + color] = corrected;
                difference = (longint'(code) <<< 16) + regamma(corrected, active_regamma[color])
                             - regamma(linear, active_regamma[color]) + 32768;
                result[(pixel * 3 + color) * 10 +: 10] = 10'(clamp(difference >>> 16, 0, 1023));
            end
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Stress accumulation of corrected pairs
    // ------------------------------------------------------------------------

    bit          stress_model = 0;
    int          stress_weight [3];
    int          stress_accumulate_shift = 0;
    longint      stress_sum [3];
    bit          stress_sum_known = 0;
    int          stress_updates = 0;

    // Each window line adds the weighted sum of a tile's four values to its
    // stress word, once the tile's second pair has arrived.
    task automatic stress_pair(int column, int line, bit known);
        int     place;
        int     tile;
        longint increment;
        longint total;
        place = (2 * column - active_window_x) % 4;
        tile  = ((line - active_window_y) / 4) * 32 + (2 * column - active_window_x) / 4;
        if (place == 0) begin
            stress_sum       = '{0, 0, 0};
            stress_sum_known = 1'b1;
        end
        stress_sum_known = stress_sum_known && known;
        for (int color = 0; color < 3; color++)
            if (known)
                stress_sum[color] += longint'(model_linear[color] + model_linear[3 + color]);
        if (place != 2)
            return;
        for (int color = 0; color < 3; color++) begin
            if (!stress_sum_known || !stress_known[color][tile]) begin
                stress_known[color][tile] = 1'b0;
                continue;
            end
            increment = stress_sum[color] * longint'(stress_weight[color]);
            if (stress_accumulate_shift != 0)
                increment = (increment + (longint'(1) << (stress_accumulate_shift - 1))) >> stress_accumulate_shift;
            total = longint'(stress_map[color][tile]) + increment;
            stress_updates++;
            stress_map[color][tile] = total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(total);
        end
    endtask

    // ========================================================================
    // Pixel stream driver and output checker
    // ========================================================================

    typedef struct {
        bit          valid;
        bit          line_start;
        bit          frame_start;
        logic [59:0] codes;
        logic [59:0] given;
        int          mode;
        int          tag;
        int          not_before;
        int          broken_rules;
    } cycle_t;

    typedef struct {
        int          edge_index;
        bit          line_start;
        bit          frame_start;
        logic [59:0] codes;
        logic [59:0] expected;
        bit          check;
        bit          corrected;
        bit          keep;
        int          line;
        int          column;
    } pair_t;

    typedef struct {
        bit          valid;
        bit          line_start;
        bit          frame_start;
        logic [59:0] codes;
    } sample_t;

    cycle_t  stream_queue [$];
    pair_t   flight [$];
    sample_t history [64];
    logic [59:0] kept_input [int];
    logic [59:0] kept_output [int];

    int  tag_edge [int];
    bit  commit_hold = 0;
    bit  background = 0;
    int  background_column = 0;
    int  background_line = 0;
    int  background_line_pairs = 0;
    int  background_frame_lines = 0;
    bit  background_stop = 0;
    int  check_from_edge = 0;
    bit  idle_markers = 0;

    // statistics
    int  pairs_taken = 0;
    int  pairs_out = 0;
    int  pairs_corrected = 0;
    int  pairs_model_checked = 0;
    int  pairs_unchecked = 0;
    int  max_latency = 0;
    int  run_length = 0;
    int  run_start = 0;
    int  best_run_length = 0;
    int  best_run_start = 0;
    int  cross_check_differences = 0;
    bit  cross_check = 0;

    // broken_rules marks a frame start whose frame breaks stream rules on
    // purpose: bit r stands for rule Sr
    task automatic push_cycle(bit valid, bit line_start, bit frame_start, logic [59:0] codes,
                              int mode = MODE_MODEL, logic [59:0] given = '0, int tag = 0,
                              int not_before = 0, int broken_rules = 0);
        cycle_t entry;
        entry.valid       = valid;
        entry.line_start  = line_start;
        entry.frame_start = frame_start;
        entry.codes       = codes;
        entry.given       = given;
        entry.mode        = mode;
        entry.tag         = tag;
        entry.not_before  = not_before;
        entry.broken_rules = broken_rules;
        stream_queue.push_back(entry);
    endtask

    function automatic logic [59:0] random_codes();
        logic [31:0] high;
        logic [31:0] low;
        high = rng.next();
        low  = rng.next();
        return {high[27:0], low};
    endfunction

    task automatic push_idle(int count);
        for (int i = 0; i < count; i++)
            push_cycle(1'b0, 1'b0, 1'b0, random_codes());
    endtask

    // frame of random codes with fixed geometry
    task automatic push_frame(int line_pairs, int lines, int hblank, int mode = MODE_MODEL, int tag = 0,
                              int not_before = 0, int broken_rules = 0);
        for (int line = 0; line < lines; line++) begin
            for (int column = 0; column < line_pairs; column++)
                push_cycle(1'b1, column == 0, column == 0 && line == 0, random_codes(), mode, '0,
                           (column == 0 && line == 0) ? tag : 0, (column == 0 && line == 0) ? not_before : 0,
                           (column == 0 && line == 0) ? broken_rules : 0);
            push_idle(hblank);
        end
    endtask

    // frame with idle cycles at random inside its lines from gap_line on and
    // a random horizontal blanking that still keeps 4 cycles between window
    // lines
    task automatic push_gapped_frame(int line_pairs, int lines, int hblank_limit, int mode = MODE_MODEL,
                                     int gap_line = 0);
        int hblank;
        for (int line = 0; line < lines; line++) begin
            for (int column = 0; column < line_pairs; column++) begin
                if (column != 0 && line >= gap_line && rng.below(5) == 0)
                    push_idle(rng.range(1, 3));
                push_cycle(1'b1, column == 0, column == 0 && line == 0, random_codes(), mode);
            end
            hblank = rng.range(0, hblank_limit);
            if (line_pairs - 63 + hblank < 4)
                hblank = 4 - (line_pairs - 63);
            push_idle(hblank);
        end
    endtask

    // Lines a frame must hold so that the window ends inside it (rule S3),
    // for the active window and for one that a pending commit loads.
    function automatic int legal_lines();
        int window_y;
        window_y = active_window_y;
        if (commit_pending && int'(pending_control[WINDOW_Y] & 32'hFFF) > window_y)
            window_y = int'(pending_control[WINDOW_Y] & 32'hFFF);
        return window_y + 128;
    endfunction

    // the generated stream starts a new frame, so that every line keeps
    // the same number of pairs
    task automatic start_background();
        background_column = 0;
        background_line   = 0;
        background_stop   = 1'b0;
        background        = 1'b1;
    endtask

    // the generated stream ends with its current frame, so that no frame
    // is cut short
    task automatic stop_background();
        background_stop = 1'b1;
        while (background)
            @(negedge pix_clk);
    endtask

    task automatic wait_stream_empty();
        while (stream_queue.size() != 0)
            @(negedge pix_clk);
    endtask

    task automatic wait_flight_empty();
        wait_stream_empty();
        while (flight.size() != 0)
            @(negedge pix_clk);
        pix_cycles(2);
    endtask

    function automatic cycle_t background_cycle();
        cycle_t entry;
        entry.codes = random_codes();
        entry.mode  = MODE_MODEL;
        entry.tag   = 0;
        entry.not_before = 0;
        entry.broken_rules = 0;
        entry.given = '0;
        entry.valid = rng.below(4) != 0;
        entry.line_start  = idle_markers ? rng.below(8) == 0 : 1'b0;
        entry.frame_start = idle_markers ? rng.below(16) == 0 : 1'b0;
        if (entry.valid) begin
            entry.line_start  = background_column == 0;
            entry.frame_start = background_column == 0 && background_line == 0;
            background_column++;
            if (background_column == background_line_pairs) begin
                background_column = 0;
                background_line++;
                if (background_line == background_frame_lines) begin
                    background_line = 0;
                    if (background_stop)
                        background = 1'b0;
                end
            end
        end
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Stream rules S1 to S3, kept by every frame that the bench drives. A
    // frame that a pixel reset cuts while its pairs still arrive (the last
    // one at most 16 cycles before) is exempt, since the reset restarts the
    // position. A frame whose start carries broken_rules may break exactly
    // those rules, and must break each of them.
    // ------------------------------------------------------------------------

    bit  rule_frame_open = 0;
    int  rule_window_x = 0;
    int  rule_window_y = 0;
    int  rule_lines = 0;
    int  rule_line_pairs = 0;
    int  rule_pairs = 0;
    int  rule_window_edge = -100;
    int  rule_last_edge = 0;
    int  rule_frames = 0;
    int  rule_marked = 0;
    int  rule_seen = 0;
    bit  rule_dry = 0;
    int  rule_dry_count = 0;

    task automatic rule_break(int rule, string text);
        if (rule_marked[rule])
            rule_seen[rule] = 1'b1;
        else if (rule_dry)
            rule_dry_count++;
        else
            fail(text);
    endtask

    task automatic rule_line_end();
        if (rule_lines == 1)
            rule_line_pairs = rule_pairs;
        else if (rule_pairs != rule_line_pairs)
            rule_break(1, $sformatf("stimulus breaks rule S1: line %0d has %0d pairs, line 0 has %0d", rule_lines - 1,
                                    rule_pairs, rule_line_pairs));
        if (rule_pairs < (rule_window_x + 128) / 2)
            rule_break(1, $sformatf("stimulus breaks rule S1: line of %0d pairs with the window at x = %0d", rule_pairs,
                                    rule_window_x));
    endtask

    task automatic rule_frame_end();
        if (!rule_frame_open)
            return;
        rule_line_end();
        if (rule_lines < rule_window_y + 128)
            rule_break(3, $sformatf("stimulus breaks rule S3: frame of %0d lines with the window at y = %0d", rule_lines,
                                    rule_window_y));
        for (int rule = 1; rule <= 3; rule++)
            if (rule_marked[rule] && !rule_seen[rule])
                fail($sformatf("frame marked as breaking rule S%0d keeps it", rule));
        rule_frame_open = 1'b0;
        rule_frames++;
    endtask

    task automatic rule_pair(bit frame_start, bit line_start, int column, int line, int edge_index,
                             int broken_rules = 0);
        if (frame_start) begin
            rule_frame_end();
            rule_marked     = broken_rules;
            rule_seen       = 0;
            rule_frame_open = 1'b1;
            rule_window_x   = active_window_x;
            rule_window_y   = active_window_y;
            rule_lines      = 1;
            rule_pairs      = 1;
        end else if (!rule_frame_open) begin
            return;
        end else if (line_start) begin
            rule_line_end();
            rule_lines++;
            rule_pairs = 1;
        end else begin
            rule_pairs++;
        end
        rule_last_edge = edge_index;
        if (line >= rule_window_y && line <= rule_window_y + 127) begin
            if (2 * column == rule_window_x && edge_index - rule_window_edge < 4)
                rule_break(2, $sformatf("stimulus breaks rule S2: window line %0d starts %0d cycles after the last",
                                        line, edge_index - rule_window_edge));
            if (2 * column == rule_window_x + 126)
                rule_window_edge = edge_index;
        end
    endtask

    task automatic drive_next(int edge_index);
        cycle_t  entry;
        sample_t sample;
        pair_t   pair;
        bit      taken;
        bit      corrected;
        logic [59:0] modelled;

        if (stream_queue.size() != 0 && stream_queue[0].not_before <= edge_index &&
            !(commit_hold && stream_queue[0].valid && stream_queue[0].frame_start)) begin
            entry = stream_queue.pop_front();
        end else if (background && !commit_hold && stream_queue.size() == 0) begin
            entry = background_cycle();
        end else begin
            entry.valid       = 1'b0;
            entry.line_start  = idle_markers ? rng.below(6) == 0 : 1'b0;
            entry.frame_start = idle_markers ? rng.below(12) == 0 : 1'b0;
            entry.codes       = random_codes();
            entry.mode        = MODE_MODEL;
            entry.tag         = 0;
            entry.broken_rules = 0;
        end

        in_valid       <= entry.valid;
        in_line_start  <= entry.line_start;
        in_frame_start <= entry.frame_start;
        in_codes       <= entry.codes;

        sample.valid       = entry.valid;
        sample.line_start  = entry.line_start;
        sample.frame_start = entry.frame_start;
        sample.codes       = entry.codes;
        history[edge_index & 63] = sample;
        if (entry.tag != 0)
            tag_edge[entry.tag] = edge_index;

        // pairs still in the pipeline when the logic enters reset are lost
        if (test_mode ? !pix_rst_n : pix_logic_reset(edge_index)) begin
            while (flight.size() != 0 && flight[flight.size() - 1].edge_index >= edge_index - 9)
                void'(flight.pop_back());
            reset_pixel_model();
            if (rule_frame_open && edge_index - rule_last_edge > 16)
                rule_frame_end();
            rule_frame_open = 1'b0;
            return;
        end

        taken = entry.valid;
        if (!taken)
            return;
        pairs_taken++;
        if (entry.frame_start) begin
            if (commit_pending)
                load_commit();
            position_known  = 1'b1;
            position_line   = 0;
            position_column = 0;
        end else if (entry.line_start) begin
            position_line++;
            position_column = 0;
        end else begin
            position_column++;
        end
        rule_pair(entry.frame_start, entry.line_start, position_column, position_line, edge_index,
                  entry.broken_rules);

        corrected = position_known && active_enable && in_window(position_column, position_line);
        pair.edge_index  = edge_index;
        pair.line_start  = entry.line_start;
        pair.frame_start = entry.frame_start;
        pair.codes       = entry.codes;
        pair.corrected   = corrected;
        pair.line        = position_known ? position_line : -1;
        pair.column      = position_column;
        pair.check       = 1'b1;
        pair.keep        = 1'b0;
        pair.expected    = entry.codes;
        if (corrected)
            pairs_corrected++;
        if (entry.mode == MODE_GIVEN) begin
            pair.expected = entry.given;
            if (cross_check) begin
                if (corrected) begin
                    if (model_pair(entry.codes, position_column, position_line, modelled)) begin
                        pairs_model_checked++;
                        if (modelled != entry.given) begin
                            cross_check_differences++;
                            if (cross_check_differences <= 5)
                                note($sformatf("out.hex %s, bench model %s at line %0d pair %0d", show_codes(entry.given),
                                               show_codes(modelled), position_line, position_column));
                        end
                    end
                end else if (entry.given != entry.codes) begin
                    cross_check_differences++;
                    if (cross_check_differences <= 5)
                        note($sformatf("out.hex %s differs from input %s at line %0d pair %0d, outside the window",
                                       show_codes(entry.given), show_codes(entry.codes), position_line, position_column));
                end
            end
        end else if (corrected) begin
            if (entry.mode == MODE_ANY || !model_pair(entry.codes, position_column, position_line, modelled)) begin
                pair.check = 1'b0;
                pairs_unchecked++;
            end else begin
                pair.expected = modelled;
                pairs_model_checked++;
            end
            if (stress_model)
                stress_pair(position_column, position_line, pair.check);
        end
        // kept pairs are judged by the test once they have left
        if (entry.mode == MODE_KEEP) begin
            pair.check = 1'b0;
            pair.keep  = 1'b1;
        end
        flight.push_back(pair);
    endtask

    function automatic string show_codes(logic [59:0] codes);
        return $sformatf("%0d %0d %0d | %0d %0d %0d", codes[9:0], codes[19:10], codes[29:20],
                         codes[39:30], codes[49:40], codes[59:50]);
    endfunction

    task automatic check_output(int edge_index);
        sample_t source;
        pair_t   pair;
        bit      cut;
        bit      expect_valid;
        int      latency;

        if (edge_index < check_from_edge)
            return;
        source = history[(edge_index - 9) & 63];
        cut    = 1'b0;
        for (int m = edge_index - 9; m <= edge_index; m++)
            if (pix_logic_reset(m))
                cut = 1'b1;
        expect_valid = source.valid && !cut;

        if (out_valid !== expect_valid)
            fail($sformatf("out_valid %b after edge %0d, expected %b (input of edge %0d valid %b, reset in between %b)",
                           out_valid, edge_index, expect_valid, edge_index - 9, source.valid, cut));

        if (out_valid === 1'b1) begin
            pairs_out++;
            if (run_length == 0)
                run_start = edge_index;
            run_length++;
            if (run_length > best_run_length) begin
                best_run_length = run_length;
                best_run_start  = run_start;
            end
            if (flight.size() == 0) begin
                fail($sformatf("out_valid after edge %0d with no pair in flight", edge_index));
                return;
            end
            pair    = flight.pop_front();
            latency = edge_index + 1 - pair.edge_index;
            if (latency > max_latency)
                max_latency = latency;
            if (latency != LATENCY)
                fail($sformatf("pair taken at edge %0d left with latency %0d", pair.edge_index, latency));
            if (out_line_start !== pair.line_start || out_frame_start !== pair.frame_start)
                fail($sformatf("markers %b%b after edge %0d, expected %b%b", out_line_start, out_frame_start,
                               edge_index, pair.line_start, pair.frame_start));
            if (pair.keep) begin
                kept_input[pair.edge_index]  = pair.codes;
                kept_output[pair.edge_index] = out_codes;
            end
            if (pair.check && out_codes !== pair.expected)
                fail($sformatf("pair of edge %0d, line %0d pair %0d (%s): out %s, expected %s, input %s",
                               pair.edge_index, pair.line, pair.column, pair.corrected ? "corrected" : "passed",
                               show_codes(out_codes), show_codes(pair.expected), show_codes(pair.codes)));
        end else begin
            run_length = 0;
            if (!cut) begin
                if (out_line_start !== source.line_start || out_frame_start !== source.frame_start ||
                    out_codes !== source.codes)
                    fail($sformatf("invalid cycle of edge %0d not passed: out %b%b %s, input %b%b %s",
                                   edge_index - 9, out_line_start, out_frame_start, show_codes(out_codes),
                                   source.line_start, source.frame_start, show_codes(source.codes)));
            end else if (out_line_start !== 1'b0 || out_frame_start !== 1'b0) begin
                fail($sformatf("markers %b%b after edge %0d during reset", out_line_start, out_frame_start,
                               edge_index));
            end
        end
    endtask

    always @(negedge pix_clk) begin
        check_output(pix_edges);
        drive_next(pix_edges + 1);
    end

    // ========================================================================
    // Register host and port checker
    // ========================================================================

    bit          error_scratch;
    bit          acknowledged_scratch;
    bit          host_abort = 0;
    int          host_raise_edge = 0;
    int          host_raise_pixel = 0;
    int          host_done_pixel = 0;
    int          host_done_edge = 0;
    real         host_free_time = 0;
    int          host_ack_cycles = 0;
    int          host_timeout_cycles = 0;
    bit          previous_ack = 0;
    int          max_transfer_cycles = 0;
    int          transfers = 0;

    // An acknowledge is legal only for a request raised before its edge
    // that the host has not yet seen answered or given up.
    always @(negedge reg_clk) begin
        if (reg_edges >= 4) begin
            if (reg_logic_reset(reg_edges) && reg_ack !== 1'b0)
                fail("reg_ack during register reset");
            if (reg_ack !== 1'b1) begin
                if (reg_ack !== 1'b0)
                    fail("reg_ack unknown");
                if (reg_read_data !== 32'h0 || reg_error !== 1'b0)
                    fail($sformatf("reg_read_data %h reg_error %b outside an acknowledge", reg_read_data, reg_error));
            end else begin
                if (previous_ack)
                    fail("reg_ack high for two cycles");
                if (!(host_done_edge == reg_edges ||
                      (host_raise_edge < reg_edges && host_done_edge < host_raise_edge)))
                    fail($sformatf("reg_ack without a request (address %h)", reg_address));
            end
        end
        previous_ack = reg_ack === 1'b1;
    end

    // One transfer, raised at a falling edge of reg_clk. A call made in the
    // cycle that saw the previous acknowledge keeps reg_req high. The host
    // runs in a process of its own, so that each call of transfer stays a
    // short piece of code in the simulator's build.
    localparam int HOST_RAW    = 0;
    localparam int HOST_WRITE  = 1;
    localparam int HOST_READ   = 2;
    localparam int HOST_EXPECT = 3;

    int          host_operation = HOST_RAW;
    bit          host_expect_error = 0;
    logic [31:0] host_expected = '0;
    logic [31:0] host_mask = '0;
    int          host_requested = 0;
    int          host_completed = 0;
    bit          host_write = 0;
    logic [15:0] host_address = '0;
    logic [31:0] host_data = '0;
    bit          host_error = 0;
    logic [31:0] host_read_data = '0;
    bit          host_acknowledged = 0;

    initial forever begin
        wait (host_requested != host_completed);
        if (host_operation == HOST_WRITE && host_address == COMMIT && host_data[0])
            commit_hold = 1'b1;
        if ($realtime != host_free_time)
            @(negedge reg_clk);
        reg_req         <= 1'b1;
        reg_write       <= host_write;
        reg_address     <= host_address;
        reg_write_data  <= host_write ? host_data : rng.next();
        host_raise_edge  = reg_edges;
        host_raise_pixel = pix_edges;
        host_abort       = 1'b0;
        transfers++;
        host_acknowledged = 1'b0;
        while (1) begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1) begin
                host_acknowledged = 1'b1;
                break;
            end
            if (host_abort)
                break;
            if (reg_edges - host_raise_edge > host_timeout_cycles) begin
                fail($sformatf("no reg_ack within %0d cycles (address %h)", host_timeout_cycles, host_address));
                break;
            end
        end
        host_done_edge   = reg_edges;
        host_done_pixel  = pix_edges;
        host_ack_cycles  = reg_edges - host_raise_edge;
        if (host_acknowledged && host_ack_cycles > max_transfer_cycles)
            max_transfer_cycles = host_ack_cycles;
        host_error     = host_acknowledged ? reg_error : 1'b1;
        host_read_data = host_acknowledged ? reg_read_data : 32'h0;
        reg_req        <= 1'b0;
        reg_write      <= rng.next() > 32'h8000_0000;
        reg_address    <= 16'(rng.next());
        reg_write_data <= rng.next();
        host_free_time  = $realtime;
        commit_hold     = 1'b0;
        host_check();
        host_completed++;
    end

    task automatic transfer(bit write, logic [15:0] address, logic [31:0] data,
                            output bit error, output logic [31:0] read_data, output bit acknowledged,
                            input int operation = HOST_RAW);
        host_operation = operation;
        host_write   = write;
        host_address = address;
        host_data    = data;
        host_requested++;
        wait (host_completed == host_requested);
        error        = host_error;
        read_data    = host_read_data;
        acknowledged = host_acknowledged;
    endtask

    // ------------------------------------------------------------------------
    // Shadow of the register state
    // ------------------------------------------------------------------------

    function automatic bit knot_decode(logic [15:0] address, output int curve, output int color, output int index);
        curve = int'(address[15:8]) - 1;
        color = int'(address[7:6]);
        index = int'(address[5:0]);
        return curve >= 0 && curve <= 2 && color <= 2;
    endfunction

    task automatic shadow_write(logic [15:0] address, logic [31:0] data);
        int curve;
        int color;
        int index;
        logic [63:0] word;
        if (is_control_pending(address)) begin
            pending_control[address] = data & control_mask(address);
            if (address == STRESS_CONTROL && data[0])
                cross_check = 1'b0;
        end else if (knot_decode(address, curve, color, index) && index < KNOTS) begin
            pending_knot[curve][color][index] = int'(data & knot_mask(curve));
            if (index == KNOTS - 1 && color == 2)
                pending_knot_known[curve] = 1'b1;
        end else if (address == COMMIT) begin
            if (data[0])
                commit_pending = 1'b1;
        end else if (address == MAP_SELECT) begin
            map_select = int'(data & 32'h103);
            map_half   = 1'b0;
        end else if (address == MAP_TILE) begin
            map_tile = int'(data & 32'h3FF);
            map_half = 1'b0;
        end else if (address == MAP_DATA) begin
            if ((map_select & 3) == MAP_GAIN) begin
                if (!map_half) begin
                    map_write_low = data;
                    map_half      = 1'b1;
                end else begin
                    word = {data, map_write_low};
                    if (!map_select[RAW_PARITY])
                        word[63] = ^word[62:0];
                    gain_map[map_tile]   = word;
                    gain_known[map_tile] = 1'b1;
                    map_half             = 1'b0;
                    map_tile             = (map_tile + 1) % TILES;
                end
            end else begin
                stress_map[(map_select & 3) - 1][map_tile]   = data;
                stress_known[(map_select & 3) - 1][map_tile] = 1'b1;
                map_tile                                     = (map_tile + 1) % TILES;
            end
        end
    endtask

    // expected read data, where the shadow knows it
    task automatic shadow_read(logic [15:0] address, output bit known, output logic [31:0] value);
        int curve;
        int color;
        int index;
        known = 1'b1;
        value = 32'h0;
        if (address == ID) begin
            value = ID_VALUE;
        end else if (is_control_pending(address)) begin
            value = pending_control[address];
        end else if (knot_decode(address, curve, color, index) && index < KNOTS) begin
            known = pending_knot_known[curve];
            value = 32'(pending_knot[curve][color][index]);
        end else if (address == COMMIT) begin
            value = {31'h0, commit_pending};
        end else if (address == MAP_SELECT) begin
            value = 32'(map_select);
        end else if (address == MAP_TILE) begin
            value = 32'(map_tile);
        end else if (address == MAP_DATA) begin
            if ((map_select & 3) == MAP_GAIN) begin
                if (!map_half) begin
                    known          = gain_known[map_tile];
                    map_read_word  = gain_map[map_tile];
                    map_read_known = known;
                    value          = map_read_word[31:0];
                    map_half       = 1'b1;
                end else begin
                    known    = map_read_known;
                    value    = map_read_word[63:32];
                    map_half = 1'b0;
                    map_tile = (map_tile + 1) % TILES;
                end
            end else begin
                known    = stress_known[(map_select & 3) - 1][map_tile];
                value    = stress_map[(map_select & 3) - 1][map_tile];
                map_tile = (map_tile + 1) % TILES;
            end
        end else begin
            known = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Transfers with expected outcomes
    // ------------------------------------------------------------------------

    // outcome of a write, read or expected read, judged in the host process
    task automatic host_check();
        bit          known;
        logic [31:0] expected;
        case (host_operation)
            HOST_WRITE: begin
                if (host_error !== host_expect_error)
                    fail($sformatf("write %h to %h: reg_error %b, expected %b", host_data, host_address, host_error,
                                   host_expect_error));
                if (host_read_data !== 32'h0)
                    fail($sformatf("write to %h returned read data %h", host_address, host_read_data));
                if (!host_error)
                    shadow_write(host_address, host_data);
            end
            HOST_READ: begin
                if (host_error !== host_expect_error)
                    fail($sformatf("read of %h: reg_error %b, expected %b", host_address, host_error,
                                   host_expect_error));
                if (host_error && host_read_data !== 32'h0)
                    fail($sformatf("refused read of %h returned %h", host_address, host_read_data));
                if (!host_error) begin
                    shadow_read(host_address, known, expected);
                    if (known && host_read_data !== expected)
                        fail($sformatf("read of %h returned %h, expected %h", host_address, host_read_data, expected));
                end
            end
            HOST_EXPECT: begin
                if (host_error)
                    fail($sformatf("read of %h refused", host_address));
                else if ((host_read_data & host_mask) !== (host_expected & host_mask))
                    fail($sformatf("read of %h returned %h, expected %h (mask %h)", host_address, host_read_data,
                                   host_expected, host_mask));
            end
            default: ;
        endcase
    endtask

    task automatic write_register(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
        bit          error;
        bit          acknowledged;
        logic [31:0] read_data;
        host_expect_error = expect_error;
        transfer(1'b1, address, data, error, read_data, acknowledged, HOST_WRITE);
    endtask

    task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
        bit error;
        bit acknowledged;
        host_expect_error = expect_error;
        transfer(1'b0, address, 32'h0, error, value, acknowledged, HOST_READ);
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        bit          error;
        bit          acknowledged;
        host_expected = expected;
        host_mask     = mask;
        transfer(1'b0, address, 32'h0, error, value, acknowledged, HOST_EXPECT);
    endtask

    task automatic read_status(output logic [31:0] value);
        bit error;
        bit acknowledged;
        transfer(1'b0, STATUS, 32'h0, error, value, acknowledged);
        if (error)
            fail("STATUS read refused");
    endtask

    task automatic wait_status_clear(logic [31:0] mask, int limit = 1500);
        logic [31:0] value;
        for (int i = 0; i < limit; i++) begin
            read_status(value);
            if ((value & mask) == 0)
                return;
        end
        fail($sformatf("STATUS & %h stayed set", mask));
    endtask

    task automatic commit();
        write_register(COMMIT, 32'h1);
    endtask

    task automatic write_curves(int degamma_knot[KNOTS], int regamma_knot[KNOTS]);
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < KNOTS; i++) begin
                write_register(knot_address(0, color, i), 32'(degamma_knot[i]));
                write_register(knot_address(1, color, i), 32'(regamma_knot[i]));
            end
        pending_knot_known[0] = 1'b1;
        pending_knot_known[1] = 1'b1;
    endtask

    task automatic load_gain_tiles(int first, int count, logic [63:0] words[]);
        write_register(MAP_SELECT, MAP_GAIN);
        write_register(MAP_TILE, 32'(first));
        for (int i = 0; i < count; i++) begin
            write_register(MAP_DATA, words[i][31:0]);
            write_register(MAP_DATA, words[i][63:32]);
        end
    endtask

    // The macros power up with random contents, so a tile that the bench
    // has never written is read back through the port before it is used.
    task automatic current_gain_word(int tile, output logic [63:0] word);
        logic [31:0] low;
        logic [31:0] high;
        if (!gain_known[tile]) begin
            write_register(MAP_SELECT, MAP_GAIN);
            write_register(MAP_TILE, 32'(tile));
            read_register(MAP_DATA, low);
            read_register(MAP_DATA, high);
            gain_map[tile]   = {high, low};
            gain_known[tile] = 1'b1;
        end
        word = gain_map[tile];
    endtask

    function automatic logic [63:0] random_gain_word(int low_gain, int high_gain, int offset_limit);
        return gain_word(rng.range(low_gain, high_gain), rng.range(-offset_limit, offset_limit - 1),
                         rng.range(low_gain, high_gain), rng.range(-offset_limit, offset_limit - 1),
                         rng.range(low_gain, high_gain), rng.range(-offset_limit, offset_limit - 1));
    endfunction

    task automatic load_gain_rows(int rows, int kind);
        logic [63:0] words[];
        words = new[rows * 32];
        for (int i = 0; i < rows * 32; i++)
            words[i] = kind == 0 ? gain_word(4096, 0, 4096, 0, 4096, 0) : random_gain_word(2048, 8191, 64);
        load_gain_tiles(0, rows * 32, words);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Both pins low from time 0, released at falling edges.
    task automatic power_on_reset();
        pix_rst_n      = 1'b0;
        reg_rst_n      = 1'b0;
        in_valid       = 1'b0;
        in_line_start  = 1'b0;
        in_frame_start = 1'b0;
        in_codes       = '0;
        reg_req        = 1'b0;
        reg_write      = 1'b0;
        reg_address    = '0;
        reg_write_data = '0;
        scan_enable    = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
        host_timeout_cycles = 400;
        host_done_edge      = -1;
        host_raise_edge     = -2;
        check_from_edge     = 12;
        background_line_pairs  = 68;
        background_frame_lines = 128;
        reset_pixel_model();
        for (int i = 0; i < TILES; i++) begin
            gain_known[i]    = 1'b0;
            gain_volatile[i] = 1'b0;
            for (int color = 0; color < 3; color++)
                stress_known[color][i] = 1'b0;
        end
        for (int curve = 0; curve < 3; curve++)
            pending_knot_known[curve] = 1'b0;
        pix_cycles(2 * reset_cycles());
        pix_rst_n <= 1'b1;
        @(negedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_cycles(8);
    endtask

    // pixel reset of cycles pix_clk periods, starting at a falling edge
    task automatic pixel_reset(int cycles);
        pix_rst_n <= 1'b0;
        pix_cycles(cycles);
        pix_rst_n <= 1'b1;
    endtask

    task automatic register_reset(int cycles);
        reg_rst_n <= 1'b0;
        reg_cycles(cycles);
        reg_rst_n <= 1'b1;
    endtask

    // the register side sees the pixel logic out of reset
    task automatic settle_after_pixel_reset();
        pix_cycles(4);
        reg_cycles(6);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    // Sustained stream over full 1080-pixel lines at unit gain, so the
    // output equals the input and every pair is checked.
    task automatic test_workload();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        real start_ns;
        real rate;
        linear_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        load_gain_rows(4, 0);
        write_register(WINDOW_X, 32'd204);
        write_register(WINDOW_Y, 32'd2);
        write_register(CONTROL, 32'd1);
        commit();

        // One frame of 540-pixel lines without blanking. The tiles below
        // tile row 4 are not loaded, so the pairs that use them are not
        // checked.
        push_frame(270, legal_lines(), 0, MODE_MODEL, 1);
        push_idle(40);
        wait_flight_empty();
        if (pairs_corrected != 64 * 128 || pairs_model_checked < 14 * 64)
            fail($sformatf("%0d pairs were corrected, %0d of them checked", pairs_corrected, pairs_model_checked));
        start_ns = (real'(tag_edge[1]) - 0.5) * pix_period;
        rate     = 2.0 * real'(best_run_length) / (real'(best_run_length) * pix_period) * 1000.0;
        $display("INFO sustained output %0d pairs from edge %0d, %0d pairs out in all", best_run_length,
                 best_run_start, pairs_out);
        $display("FIGURE workload_start_ns %0.1f", start_ns);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        $display("FIGURE mpixels_per_second %0.1f", rate);
    endtask

    // ========================================================================
    // Test: passthrough
    // ========================================================================

    task automatic test_passthrough();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        int window_x;
        int line_pairs;
        logic [31:0] value;

        // correction disabled, idle cycles inside lines and random markers
        // on every invalid cycle
        idle_markers = 1'b1;
        push_gapped_frame(rng.range(64, 72), legal_lines() + rng.below(3), 6);
        push_idle(rng.range(1, 40));
        wait_flight_empty();
        if (pairs_corrected != 0)
            fail("pairs corrected with correction disabled");

        // Correction enabled over a random map, with the window below line
        // 511 and steep regamma curves that fall in places. Pairs outside the
        // window pass. The frame is a stress frame at large weights, and the
        // stress of tile row 0 is read back.
        gamma_curves(degamma_knot, regamma_knot);
        for (int i = 1; i < KNOTS - 1; i++)
            regamma_knot[i] = clamp(longint'(regamma_knot[i]) + rng.range(-700, 700), 0, 4095);
        write_curves(degamma_knot, regamma_knot);
        load_gain_rows(3, 1);
        for (int color = 0; color < 3; color++) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
            write_register(MAP_TILE, 32'h0);
            for (int i = 0; i < (color == 0 ? 32 : 8); i++)
                write_register(MAP_DATA, i == 5 ? 32'hFFFF_FF80 : rng.next() >> 4);
        end
        window_x = 4 * rng.range(0, 6);
        write_register(WINDOW_X, 32'(window_x));
        write_register(WINDOW_Y, 32'(512 + rng.range(0, 6)));
        write_register(CONTROL, 32'd1);
        // Alternating weight bits give every Booth digit of the weight
        // multiply a nonzero partial product. A shift of 19 puts the rounding
        // half at product bit 18, where the other tests never have it.
        stress_weight = '{8'hAA, 8'hD5, rng.range(128, 255)};
        stress_accumulate_shift = 19;
        write_register(STRESS_CONTROL, 32'd1);
        write_register(AGING_WEIGHT, 32'(stress_weight[0] | stress_weight[1] << 8 | stress_weight[2] << 16));
        write_register(ACCUMULATE_SHIFT, 32'(stress_accumulate_shift));
        commit();
        stress_model = 1'b1;
        line_pairs = (window_x + 128) / 2 + rng.range(1, 4);
        push_gapped_frame(line_pairs, legal_lines() + rng.below(4), 3, MODE_MODEL,
                          int'(pending_control[WINDOW_Y]) - 2);

        // Only tile rows 0 to 2 hold known gains, so a pixel reset cuts the
        // frame once their lines and stress writes have passed. The rest of
        // the window would run unchecked.
        while (commit_pending || position_line < active_window_y + 13)
            @(negedge pix_clk);
        cut_frame();
        stress_model = 1'b0;
        $display("INFO %0d modelled stress updates", stress_updates);
        if (pairs_model_checked < 10 * 64)
            fail($sformatf("only %0d corrected pairs were checked", pairs_model_checked));
        for (int color = 0; color < 3; color++) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
            write_register(MAP_TILE, 32'h0);
            for (int i = 0; i < (color == 0 ? 32 : 8); i++) begin
                if (!stress_known[color][i])
                    fail($sformatf("stress word %0d of color %0d has no model", i, color));
                read_register(MAP_DATA, value);
            end
        end
        forget_stress();
    endtask

    // ========================================================================
    // Test: unit gain
    // ========================================================================

    // Gain 1.0 and offset 0 under gamma curves: every code of every lane
    // returns exactly.
    task automatic test_unit_gain();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        int window_x;
        int window_y;
        int line_pairs;
        int order [6][1024];
        int window_index;
        logic [59:0] codes;

        gamma_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        load_gain_rows(5, 0);
        window_x = 4 * rng.range(0, 16);
        window_y = rng.range(0, 6);
        write_register(WINDOW_X, 32'(window_x));
        write_register(WINDOW_Y, 32'(window_y));
        write_register(CONTROL, 32'd1);
        commit();

        // each lane takes a permutation of the 1,024 codes inside the window
        for (int lane = 0; lane < 6; lane++) begin
            for (int i = 0; i < 1024; i++)
                order[lane][i] = i;
            for (int i = 1023; i > 0; i--) begin
                int j;
                int swap;
                j = rng.below(i + 1);
                swap = order[lane][i];
                order[lane][i] = order[lane][j];
                order[lane][j] = swap;
            end
        end
        // Only the first 16 window lines lie on loaded tiles, so a pixel
        // reset cuts the frame once they have left. The lines after them
        // keep pairs arriving up to the cut, and are not checked.
        line_pairs   = window_x / 2 + 64 + 6;
        window_index = 0;
        for (int line = 0; line < window_y + 20; line++) begin
            for (int column = 0; column < line_pairs; column++) begin
                codes = random_codes();
                if (line >= window_y + 16) begin
                    push_cycle(1'b1, column == 0, 1'b0, codes, MODE_ANY);
                    continue;
                end
                if (line >= window_y && 2 * column >= window_x && 2 * column < window_x + 128) begin
                    for (int lane = 0; lane < 6; lane++)
                        codes[lane * 10 +: 10] = 10'(order[lane][window_index]);
                    window_index++;
                end
                push_cycle(1'b1, column == 0, column == 0 && line == 0, codes, MODE_GIVEN, codes,
                           column == 0 && line == 0 ? 1 : 0);
            end
            push_idle(2);
        end
        while (!tag_edge.exists(1))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[1] + (window_y + 16) * (line_pairs + 2) + 12);
        cut_frame();
        if (window_index != 1024 || pairs_corrected - pairs_unchecked != 16 * 64)
            fail($sformatf("%0d pairs corrected and %0d unchecked, 1024 checked expected", pairs_corrected,
                           pairs_unchecked));
    endtask

    // ========================================================================
    // Test: model cases
    // ========================================================================

    logic [31:0] case_geometry [16];
    logic [63:0] case_entries [65536];
    logic [63:0] case_in [262144];
    logic [63:0] case_out [262144];

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic apply_entries(int frame, int entry_count);
        logic [63:0] entry;
        logic [31:0] value;
        bit          error;
        bit          acknowledged;
        for (int i = 0; i < entry_count; i++) begin
            entry = case_entries[i];
            if (int'(entry[63:56]) != frame)
                continue;
            case (int'(entry[55:48]))
                0: write_register(entry[47:32], entry[31:0]);
                1: begin
                    transfer(1'b0, entry[47:32], 32'h0, error, value, acknowledged);
                    if (!error) begin
                        bit          known;
                        logic [31:0] shadow_value;
                        shadow_read(entry[47:32], known, shadow_value);
                    end
                    if (error || value !== entry[31:0])
                        fail($sformatf("entry %0d: read of %h returned %h (reg_error %b), expected %h",
                                       i, entry[47:32], value, error, entry[31:0]));
                end
                2: write_register(entry[47:32], entry[31:0], 1'b1);
                3: wait_status_clear(entry[31:0]);
                default: fail($sformatf("entry %0d has unknown kind %0d", i, entry[55:48]));
            endcase
        end
    endtask

    task automatic test_case(string name);
        string folder;
        int    line_pairs;
        int    lines;
        int    frames;
        int    hblank;
        int    vblank;
        int    entry_count;
        int    pair_count;
        int    index;
        int    blank_start;
        logic [31:0] status;

        folder = {"tests/cases/", name, "/"};
        foreach (case_geometry[i])
            case_geometry[i] = '0;
        if (!file_exists({folder, "geometry.hex"}) || !file_exists({folder, "regs.hex"}) ||
            !file_exists({folder, "in.hex"}) || !file_exists({folder, "out.hex"})) begin
            fail({"case files missing in ", folder});
            return;
        end
        $readmemh({folder, "geometry.hex"}, case_geometry);
        $readmemh({folder, "regs.hex"}, case_entries);
        $readmemh({folder, "in.hex"}, case_in);
        $readmemh({folder, "out.hex"}, case_out);
        line_pairs  = int'(case_geometry[0]);
        lines       = int'(case_geometry[1]);
        frames      = int'(case_geometry[2]);
        hblank      = int'(case_geometry[3]);
        vblank      = int'(case_geometry[4]);
        entry_count = int'(case_geometry[5]);
        pair_count  = int'(case_geometry[6]);
        if (pair_count != line_pairs * lines * frames || pair_count > 262144 || entry_count > 65536) begin
            fail($sformatf("case %s: inconsistent geometry", name));
            return;
        end
        $display("INFO case %s: %0d x %0d pairs, %0d frames, %0d entries", name, line_pairs, lines, frames,
                 entry_count);
        cross_check = 1'b1;

        index = 0;
        for (int frame = 0; frame < frames; frame++) begin
            apply_entries(frame, entry_count);
            wait_stream_empty();
            for (int line = 0; line < lines; line++) begin
                for (int column = 0; column < line_pairs; column++) begin
                    push_cycle(1'b1, column == 0, column == 0 && line == 0, case_in[index][59:0], MODE_GIVEN,
                               case_out[index][59:0]);
                    index++;
                end
                push_idle(hblank);
            end
            while (stream_queue.size() > hblank)
                @(negedge pix_clk);

            // A long blanking serves the gain update, so it ends with the
            // update, but never later than the case's own blanking. The
            // update has started, if it will, 32 cycles after the last pair.
            if (vblank <= 128) begin
                push_idle(vblank);
            end else begin
                push_idle(128);
                wait_stream_empty();
                blank_start = pix_edges - 128;
                status      = 32'h1 << UPDATE_RUNNING;
                while (status[UPDATE_RUNNING] && pix_edges - blank_start < vblank)
                    read_status(status);
            end
        end
        wait_flight_empty();
        apply_entries(255, entry_count);
        if (cross_check_differences != 0)
            note($sformatf("the bench's own model differs from out.hex on %0d pairs", cross_check_differences));
    endtask

    // ========================================================================
    // Test: commit against a frame-start edge
    // ========================================================================

    // The register and pixel clocks keep one phase through a run, so a COMMIT
    // raised at a fixed point of reg_clk reaches the pixel side at a fixed
    // edge. A frame start placed at a chosen offset from the request then
    // falls before or after that edge, and a search finds two neighbouring
    // offsets with the two outcomes. Each frame is cut by a pixel reset once
    // its first two lines have left, and the reset also leaves correction
    // off in the active copy, so a frame that misses the commit passes every
    // pair through.
    int          edge_degamma [2][3][KNOTS];
    int          edge_regamma [2][3][KNOTS];
    int          edge_degamma_index [3];
    int          edge_regamma_index [3];
    int          edge_active = 0;
    int          edge_points = 0;
    logic [59:0] edge_codes;

    function automatic int regamma_segment(int value);
        int segment;
        segment = 0;
        for (int i = 1; i < KNOTS - 1; i++)
            if (regamma_position(i) <= longint'(value))
                segment = i;
        return segment;
    endfunction

    // output of a pair of the frame with the window at (0, 0) and correction
    // on, under the degamma of one knot set and the regamma of another
    task automatic edge_model(logic [59:0] codes, int column, int line, int degamma_set, int regamma_set,
                              output logic [59:0] result, output bit known);
        int saved_degamma [3][KNOTS];
        int saved_regamma [3][KNOTS];
        bit saved_known;
        int saved_x;
        int saved_y;
        saved_degamma       = active_degamma;
        saved_regamma       = active_regamma;
        saved_known         = active_curves_known;
        saved_x             = active_window_x;
        saved_y             = active_window_y;
        active_degamma      = edge_degamma[degamma_set];
        active_regamma      = edge_regamma[regamma_set];
        active_curves_known = 1'b1;
        active_window_x     = 0;
        active_window_y     = 0;
        known = model_pair(codes, column, line, result);
        active_degamma      = saved_degamma;
        active_regamma      = saved_regamma;
        active_curves_known = saved_known;
        active_window_x     = saved_x;
        active_window_y     = saved_y;
    endtask

    // cut the frame under way: its pairs stop as the reset starts
    task automatic cut_frame();
        pix_rst_n <= 1'b0;
        stream_queue.delete();
        pix_cycles(reset_cycles());
        pix_rst_n <= 1'b1;
        wait_flight_empty();
        settle_after_pixel_reset();
    endtask

    task automatic commit_edge_setup();
        int          candidates [6] = '{528, 592, 656, 720, 400, 464};
        int          index;
        int          linear;
        int          corrected;
        bit          found;
        bit          known;
        logic [59:0] outcome [5];
        logic [63:0] words[];

        if (!pending_knot_known[0] || !pending_knot_known[1])
            fail("the case left no known curves for the commit search");
        cut_frame();

        // tiles (0, 0) to (0, 3): the first pair takes tile (0, 0) alone
        words = new[4];
        words[0] = gain_word(6144, 0, 6144, 0, 6144, 0);
        for (int i = 1; i < 4; i++)
            words[i] = random_gain_word(2048, 8191, 64);
        load_gain_tiles(0, 4, words);

        // set 0 is the pending curves of the case, set 1 moves one degamma
        // and one regamma knot per color
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < KNOTS; i++) begin
                edge_degamma[0][color][i] = pending_knot[0][color][i];
                edge_regamma[0][color][i] = pending_knot[1][color][i];
            end
        found = 1'b0;
        foreach (candidates[c]) begin
            edge_degamma[1] = edge_degamma[0];
            edge_regamma[1] = edge_regamma[0];
            for (int color = 0; color < 3; color++) begin
                index = candidates[c] >> 5;
                edge_degamma_index[color] = index;
                edge_degamma[1][color][index] = clamp(longint'(edge_degamma[0][color][index]) +
                                                      (edge_degamma[0][color][index] < 32768 ? 3000 : -3000), 0, 65535);
                linear    = degamma(candidates[c], edge_degamma[1][color]);
                corrected = clamp((longint'(linear) * 6144 + 2048) >>> 12, 0, 65535);
                index     = regamma_segment(corrected);
                edge_regamma_index[color] = index;
                edge_regamma[1][color][index] = clamp(longint'(edge_regamma[0][color][index]) +
                                                      (edge_regamma[0][color][index] < 2048 ? 400 : -400), 0, 4095);
            end
            for (int lane = 0; lane < 6; lane++)
                edge_codes[lane * 10 +: 10] = 10'(candidates[c]);
            outcome[0] = edge_codes;
            edge_model(edge_codes, 0, 0, 0, 0, outcome[1], known);
            edge_model(edge_codes, 0, 0, 1, 1, outcome[2], known);
            edge_model(edge_codes, 0, 0, 1, 0, outcome[3], known);
            edge_model(edge_codes, 0, 0, 0, 1, outcome[4], known);
            found = known;
            for (int a = 0; a < 5; a++)
                for (int b = a + 1; b < 5; b++)
                    if (outcome[a] === outcome[b])
                        found = 1'b0;
            if (found)
                break;
        end
        if (!found)
            fail("no first pair tells the knot sets apart");

        // set 0 into the active copies by a frame that a reset then cuts
        write_register(CONTROL, 32'd1);
        commit();
        push_frame(64, 4, 4, MODE_MODEL, 70);
        while (!tag_edge.exists(70))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[70] + 2 * 68 + 12);
        cut_frame();
        edge_active = 0;
    endtask

    // One frame start offset pix_clk edges after the falling reg_clk edge
    // that precedes the COMMIT request. Returns whether the frame loaded it.
    task automatic commit_edge_point(int offset, output bit loaded);
        int          base;
        int          frame_edge;
        int          pending_set;
        int          tag;
        int          column;
        int          line;
        int          raise_edge;
        int          done_edge;
        bit          error;
        bit          acknowledged;
        bit          known;
        logic [31:0] value;
        logic [31:0] status;
        logic [59:0] expected;
        logic [59:0] old_degamma;
        logic [59:0] old_regamma;
        string       outcome;

        pending_set = 1 - edge_active;
        tag         = 100 + edge_points;
        edge_points++;
        context_text = $sformatf("frame start %0d edges after the COMMIT point", offset);
        write_register(CONTROL, 32'd1);
        for (int color = 0; color < 3; color++) begin
            write_register(knot_address(0, color, edge_degamma_index[color]),
                           32'(edge_degamma[pending_set][color][edge_degamma_index[color]]));
            write_register(knot_address(1, color, edge_regamma_index[color]),
                           32'(edge_regamma[pending_set][color][edge_regamma_index[color]]));
        end

        // the request rises at the next falling edge of reg_clk
        @(negedge reg_clk);
        base = pix_edges;
        for (int i = 0; i < 4 * 64; i++) begin
            push_cycle(1'b1, i % 64 == 0, i == 0, i == 0 ? edge_codes : random_codes(), MODE_KEEP, '0,
                       i == 0 ? tag : 0, i == 0 ? base + offset : 0);
            if (i % 64 == 63)
                push_idle(4);
        end
        transfer(1'b1, COMMIT, 32'h1, error, value, acknowledged);
        raise_edge = host_raise_pixel;
        done_edge  = host_done_pixel;
        if (!acknowledged || error)
            fail($sformatf("COMMIT answered with acknowledge %b, reg_error %b", acknowledged, error));
        while (!tag_edge.exists(tag))
            @(negedge pix_clk);
        frame_edge = tag_edge[tag];
        until_pix_edge(frame_edge + 8);
        read_status(status);
        until_pix_edge(frame_edge + 2 * 68 + 12);
        cut_frame();

        // the frame runs wholly on one configuration
        loaded = kept_output.exists(frame_edge) && kept_output[frame_edge] !== edge_codes;
        if (!loaded && frame_edge > done_edge)
            fail($sformatf("frame start at edge %0d, after the acknowledge seen at edge %0d, missed the commit",
                           frame_edge, done_edge));
        if (loaded && frame_edge <= raise_edge)
            fail($sformatf("frame start at edge %0d, before the request at edge %0d, took the commit", frame_edge,
                           raise_edge));
        outcome = loaded ? "took" : "missed";
        $display("INFO %s: request at edge %0d, frame start %0d, acknowledge %0d, frame %s the commit",
                 context_text, raise_edge, frame_edge, done_edge, outcome);
        if (status[COMMIT_PENDING] !== !loaded || status[POSITION_KNOWN] !== 1'b1)
            fail($sformatf("STATUS %h after the first pair reached R7, frame %s the commit", status, outcome));
        if (loaded) begin
            edge_model(edge_codes, 0, 0, 1 - edge_active, edge_active, old_regamma, known);
            edge_model(edge_codes, 0, 0, edge_active, 1 - edge_active, old_degamma, known);
            if (kept_output[frame_edge] === old_regamma)
                fail("first pair took the new degamma and the old regamma");
            if (kept_output[frame_edge] === old_degamma)
                fail("first pair took the old degamma and the new regamma");
        end
        for (int j = 0; j < 2 * 64; j++) begin
            int pair_edge;
            column    = j % 64;
            line      = j / 64;
            pair_edge = frame_edge + line * 68 + column;
            if (!kept_output.exists(pair_edge)) begin
                fail($sformatf("pair %0d of line %0d never left", column, line));
                break;
            end
            known    = 1'b1;
            expected = kept_input[pair_edge];
            if (loaded)
                edge_model(kept_input[pair_edge], column, line, pending_set, pending_set, expected, known);
            if (known && kept_output[pair_edge] !== expected)
                fail($sformatf("line %0d pair %0d of a frame that %s the commit: out %s, expected %s", line, column,
                               outcome, show_codes(kept_output[pair_edge]), show_codes(expected)));
        end
        if (loaded)
            edge_active = pending_set;
        kept_input.delete();
        kept_output.delete();
        context_text = "";
    endtask

    // Search for the two neighbouring offsets that straddle the edge at
    // which the commit is set on the pixel side.
    task automatic test_commit_edge();
        int low;
        int high;
        int middle;
        bit loaded;

        commit_edge_setup();
        low  = 2;
        high = 40;
        commit_edge_point(low, loaded);
        if (loaded)
            fail("a frame start before the COMMIT request took it");
        commit_edge_point(high, loaded);
        while (!loaded && high < 200) begin
            high += 20;
            commit_edge_point(high, loaded);
        end
        while (high - low > 1) begin
            middle = (low + high) / 2;
            commit_edge_point(middle, loaded);
            if (loaded)
                high = middle;
            else
                low = middle;
        end
        $display("INFO commit search: a frame start %0d edges after the COMMIT point takes it, %0d edges after does not, %0d frames",
                 high, low, edge_points);
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    // the bench keeps no model of the accumulation
    task automatic forget_stress();
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < TILES; i++)
                stress_known[color][i] = 1'b0;
    endtask

    // Six frames at STRESS_INTERVAL = 3 with stress enabled, disabled in
    // the fifth: stress frames are the first, the fourth and the sixth.
    // ACTIVE_LINES ends on the window's last line, so no update starts, and
    // the maps stay busy until the next frame start. An update that started
    // would still run when STATUS is read after the frame.
    task automatic stress_frame_sequence(int line_pairs);
        bit          stress_expected [6] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] stress_before;
        logic [31:0] parity_count;
        logic [63:0] word;
        int          tile;
        int          frame_edge;

        tile = 2 * 32 + rng.below(32);
        write_register(MAP_SELECT, 32'(MAP_STRESS_RED));
        write_register(MAP_TILE, 32'(tile));
        write_register(MAP_DATA, 32'h0);
        transfer(1'b0, PARITY_ERRORS, 32'h0, error_scratch, parity_count, acknowledged_scratch);
        write_register(ACTIVE_LINES, 32'(int'(pending_control[WINDOW_Y]) + 127));
        write_register(STRESS_INTERVAL, 32'd3);
        write_register(STRESS_CONTROL, 32'd1);
        write_register(AGING_WEIGHT, 32'h0001_0101);
        write_register(ACCUMULATE_SHIFT, 32'd0);
        write_register(GAIN_STEP, 32'd200);
        write_register(MATCH_RED, 32'd16383);
        write_register(MATCH_GREEN, 32'd0);
        write_register(MATCH_BLUE, 32'd16383);
        commit();

        stress_before = 32'h0;
        for (int frame = 0; frame < 6; frame++) begin
            context_text = $sformatf("frame %0d at STRESS_INTERVAL 3", frame);
            if (frame == 4 || frame == 5) begin
                write_register(STRESS_CONTROL, frame == 5 ? 32'd1 : 32'd0);
                commit();
            end

            // A write of tile (0, 0) that completes just before a frame
            // start, after the last frame's window has passed: the frame
            // uses the new word.
            if (frame == 2) begin
                pix_cycles(rng.below(40));
                word = random_gain_word(1000, 9000, 64);
                write_register(MAP_SELECT, 32'h0);
                write_register(MAP_TILE, 32'h0);
                write_register(MAP_DATA, word[31:0]);
                write_register(MAP_DATA, word[63:32]);
            end
            push_frame(line_pairs, legal_lines(), 3, MODE_MODEL, 60 + frame);
            while (!tag_edge.exists(60 + frame))
                @(negedge pix_clk);
            frame_edge = tag_edge[60 + frame];
            until_pix_edge(frame_edge + (active_window_y + 64) * (line_pairs + 3));
            read_status(status);
            if (status[STRESS_FRAME] !== stress_expected[frame] || status[MAPS_BUSY] !== stress_expected[frame])
                fail($sformatf("STATUS %h inside the frame, stress frame expected %b", status, stress_expected[frame]));
            wait_stream_empty();
            pix_cycles(64);
            read_status(status);
            if (status[STRESS_FRAME] !== stress_expected[frame] || status[MAPS_BUSY] !== stress_expected[frame] ||
                status[UPDATE_RUNNING] !== 1'b0)
                fail($sformatf("STATUS %h after the frame with no update, stress frame expected %b", status,
                               stress_expected[frame]));
            if (stress_expected[frame]) begin
                write_register(MAP_SELECT, 32'(MAP_STRESS_RED + 2));
                write_register(MAP_TILE, 32'(tile));
                write_register(MAP_DATA, 32'h5, 1'b1);
                expect_register(MAP_TILE, 32'(tile));
            end
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED));
            write_register(MAP_TILE, 32'(tile));
            transfer(1'b0, MAP_DATA, 32'h0, error_scratch, value, acknowledged_scratch);
            if (error_scratch || (value != stress_before) != stress_expected[frame])
                fail($sformatf("red stress of tile %0d went from %h to %h, stress frame expected %b", tile,
                               stress_before, value, stress_expected[frame]));
            stress_before = value;
            expect_register(PARITY_ERRORS, parity_count);
        end
        context_text = "";
        forget_stress();
    endtask

    // FETCH_PARITY must be set once the tagged frame reaches a window line
    // whose fetches have touched only the tile rows that the test loaded.
    task automatic parity_at_line(int tag, int line_pairs, int line);
        logic [31:0] status;
        while (!tag_edge.exists(tag))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[tag] + (active_window_y + line) * line_pairs);
        read_status(status);
        if (!status[FETCH_PARITY])
            fail($sformatf("FETCH_PARITY clear at window line %0d, after the tile with failed parity", line));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] status;
        logic [15:0] address;
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        int line_pairs;
        int stress_lines;
        int parity_tile;
        logic [63:0] word;
        logic [63:0] words[];
        logic [31:0] pattern [16'h0010:16'h0020];
        bit error;
        bit acknowledged;

        // identifier, answered in the register domain within 2 cycles
        reg_cycles(10);
        expect_register(ID, ID_VALUE);
        if (host_ack_cycles > 2)
            fail($sformatf("ID answered after %0d cycles", host_ack_cycles));
        expect_register(BRIDGE_STATUS, 32'h0);

        // reset values
        for (int a = 16'h0010; a <= 16'h0020; a++)
            if (is_control_pending(16'(a)))
                expect_register(16'(a), control_reset(16'(a)));
        expect_register(COMMIT, 32'h0);
        expect_register(PARITY_ERRORS, 32'h0);
        expect_register(MAP_SELECT, 32'h0);
        expect_register(MAP_TILE, 32'h0);

        // The fetch reads tile (0, 0) during the reset, so FETCH_PARITY may
        // be set if that word powered up with failed parity. It is cleared
        // then, and every other bit must read 0.
        current_gain_word(0, word);
        if (^word)
            write_register(STATUS, 32'h1 << FETCH_PARITY);
        expect_register(STATUS, 32'h0);

        // With no frame running, a write of tile (0, 0) is read once more
        // and then the fetch reads nothing. A planted parity error must
        // therefore set FETCH_PARITY, and a clear must then hold.
        word = gain_word(5000, 12, 3000, -7, 4500, 3) ^ (64'h1 << 63);
        write_register(MAP_SELECT, 32'h1 << RAW_PARITY);
        write_register(MAP_TILE, 32'h0);
        write_register(MAP_DATA, word[31:0]);
        write_register(MAP_DATA, word[63:32]);
        expect_register(STATUS, 32'h1 << FETCH_PARITY);
        write_register(STATUS, 32'h1 << FETCH_PARITY);
        expect_register(STATUS, 32'h0);
        write_register(MAP_SELECT, 32'h0);

        // pending registers: written bits read back, others read 0. The
        // second round writes the complement, so that every bit is seen at
        // both values whatever the seed.
        for (int a = 16'h0010; a <= 16'h0020; a++)
            pattern[a] = rng.next();
        for (int round = 0; round < 2; round++)
            for (int a = 16'h0010; a <= 16'h0020; a++)
                if (is_control_pending(16'(a))) begin
                    write_register(16'(a), round == 0 ? pattern[a] : ~pattern[a]);
                    read_register(16'(a), value);
                end
        for (int curve = 0; curve < 3; curve++)
            for (int color = 0; color < 3; color++)
                for (int i = 0; i < KNOTS; i++)
                    write_register(knot_address(curve, color, i), rng.next());
        pending_knot_known[0] = 1'b1;
        pending_knot_known[1] = 1'b1;
        pending_knot_known[2] = 1'b1;
        for (int curve = 0; curve < 3; curve++)
            for (int color = 0; color < 3; color++)
                for (int i = color; i < KNOTS; i += 8)
                    read_register(knot_address(curve, color, i), value);

        // read-only, unmapped and knot indices at or above KNOTS
        write_register(ID, rng.next(), 1'b1);
        expect_register(ID, ID_VALUE);
        write_register(PARITY_ERRORS, rng.next(), 1'b1);
        expect_register(PARITY_ERRORS, 32'h0);
        for (int i = 0; i < 24; i++) begin
            case (rng.below(8))
                0: address = 16'(rng.range(16'h0002, 16'h000F));
                1: address = 16'(rng.range(16'h0014, 16'h0017));
                2: address = 16'(rng.range(16'h0021, 16'h002F));
                3: address = 16'(rng.range(16'h0033, 16'h00FF));
                4: address = knot_address(rng.below(3), rng.below(3), rng.range(KNOTS, 63));
                5: address = knot_address(rng.below(3), 3, rng.below(64));
                6: address = 16'(rng.range(16'h0403, 16'hFFFF));
                default: address = knot_address(rng.below(3), rng.below(3), KNOTS + rng.below(4));
            endcase
            if (address >= 16'h0400 && address <= 16'h0402)
                address = 16'h0403;
            write_register(address, rng.next(), 1'b1);
            read_register(address, value, 1'b1);
        end
        // the map region's unused word
        write_register(16'h0403, rng.next(), 1'b1);
        read_register(16'h0403, value, 1'b1);

        // color 3 of every curve, at a random index and at index 0
        for (int curve = 0; curve < 3; curve++) begin
            address = knot_address(curve, 3, rng.below(64));
            write_register(address, rng.next(), 1'b1);
            read_register(address, value, 1'b1);
            write_register(knot_address(curve, 3, 0), rng.next(), 1'b1);
            read_register(knot_address(curve, 3, 0), value, 1'b1);
        end

        // no alias of a refused knot address into a real knot
        for (int curve = 0; curve < 3; curve++)
            for (int color = 0; color < 3; color++) begin
                read_register(knot_address(curve, color, 0), value);
                read_register(knot_address(curve, color, 1), value);
                read_register(knot_address(curve, color, KNOTS - 1), value);
            end

        // commit pending refuses pending writes and COMMIT, and nothing
        // changes. The efficiency knots keep their values through the curve
        // writes at the same indices.
        gamma_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < KNOTS; i++)
                read_register(knot_address(2, color, i), value);
        for (int a = 16'h0010; a <= 16'h0020; a++)
            if (is_control_pending(16'(a)))
                write_register(16'(a), control_reset(16'(a)));
        write_register(WINDOW_X, 32'(4 * rng.range(0, 2)));
        write_register(WINDOW_Y, 32'(rng.range(0, 4)));
        write_register(CONTROL, 32'd1);

        // COMMIT with bit 0 clear is taken and starts nothing
        write_register(COMMIT, 32'hFFFF_FFFE);
        expect_register(STATUS, 32'h0, 32'h1);
        expect_register(COMMIT, 32'h0);
        write_register(WINDOW_Y, 32'(rng.range(0, 4)));
        commit();
        expect_register(STATUS, 32'h1, 32'h1);
        expect_register(COMMIT, 32'h1);
        write_register(WINDOW_Y, 32'd40, 1'b1);
        write_register(CONTROL, 32'd0, 1'b1);
        write_register(COMMIT, 32'd1, 1'b1);
        write_register(knot_address(0, 1, 7), 32'd5, 1'b1);
        write_register(knot_address(1, 2, 20), 32'd5, 1'b1);
        read_register(WINDOW_Y, value);
        read_register(knot_address(0, 1, 7), value);
        write_register(MAP_SELECT, 32'h0);
        write_register(MAP_TILE, 32'h0);

        // Load of tile rows 0 to 7 with random gains, and read-back. The
        // frames check the pairs on these rows only, and the cases load and
        // check the whole map.
        words = new[8 * 32];
        for (int i = 0; i < 8 * 32; i++)
            words[i] = random_gain_word(2048, 8191, 64);
        parity_tile = 32 + rng.range(2, 12);
        words[parity_tile] = gain_word(7000, 40, 2500, -30, 6000, 20) ^ (64'h1 << 63);
        load_gain_tiles(0, 8 * 32, words);
        expect_register(MAP_TILE, 32'(8 * 32));
        write_register(MAP_SELECT, 32'h0 | (1 << RAW_PARITY));
        write_register(MAP_TILE, 32'(parity_tile));
        write_register(MAP_DATA, words[parity_tile][31:0]);
        write_register(MAP_DATA, words[parity_tile][63:32]);
        expect_register(MAP_TILE, 32'(parity_tile + 1));
        write_register(MAP_SELECT, 32'h0);
        write_register(MAP_TILE, 32'h0);
        for (int i = 0; i < 2 * 32; i++) begin
            read_register(MAP_DATA, value);
            read_register(MAP_DATA, value);
        end
        read_register(MAP_TILE, value);

        // wrap from tile 1023 to 0, and low-half staging
        write_register(MAP_TILE, 32'd1023);
        word = random_gain_word(3000, 5000, 10);
        write_register(MAP_DATA, word[31:0]);
        write_register(MAP_DATA, word[63:32]);
        expect_register(MAP_TILE, 32'd0);
        write_register(MAP_TILE, 32'd1023);
        write_register(MAP_DATA, 32'h1234_5678);
        write_register(MAP_TILE, 32'd1023);
        word = random_gain_word(3000, 5000, 10);
        write_register(MAP_DATA, word[31:0]);
        write_register(MAP_DATA, word[63:32]);
        write_register(MAP_TILE, 32'd1023);
        read_register(MAP_DATA, value);
        read_register(MAP_DATA, value);

        // halves of opposite direction: a high-half write after a low-half
        // read takes the write staging register, and a high-half read
        // after a low-half write returns the read staging register
        for (int round = 0; round < 1; round++) begin
            int tile;
            tile = 600 + 2 * round + rng.below(100);
            word = random_gain_word(3000, 5000, 10);
            write_register(MAP_TILE, 32'(tile + 1));
            write_register(MAP_DATA, word[31:0]);
            write_register(MAP_TILE, 32'(tile));
            read_register(MAP_DATA, value);
            write_register(MAP_DATA, word[63:32]);
            expect_register(MAP_TILE, 32'(tile + 1));
            write_register(MAP_TILE, 32'(tile));
            read_register(MAP_DATA, value);
            if (value !== word[31:0])
                fail($sformatf("tile %0d low half %h after a high-half write over a low-half read, expected %h", tile,
                               value, word[31:0]));
            read_register(MAP_DATA, value);
            write_register(MAP_TILE, 32'(tile + 1));
            write_register(MAP_DATA, rng.next());
            read_register(MAP_DATA, value);
            expect_register(MAP_TILE, 32'(tile + 2));
            write_register(MAP_TILE, 32'(tile + 1));
            read_register(MAP_DATA, value);
            read_register(MAP_DATA, value);
        end

        // every stress transfer advances the tile, writes and reads alike
        write_register(MAP_SELECT, 32'(MAP_STRESS_RED + rng.below(3)));
        write_register(MAP_TILE, 32'd1010);
        for (int i = 0; i < 6; i++) begin
            if (rng.below(2) == 0)
                write_register(MAP_DATA, rng.next());
            else
                read_register(MAP_DATA, value);
            expect_register(MAP_TILE, 32'(1011 + i));
        end
        write_register(MAP_TILE, 32'd1010);
        for (int i = 0; i < 6; i++)
            read_register(MAP_DATA, value);

        // stress map checkpoint through the register port
        for (int color = 0; color < 3; color++) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
            write_register(MAP_TILE, 32'd1020);
            for (int i = 0; i < 8; i++)
                write_register(MAP_DATA, rng.next());
            write_register(MAP_TILE, 32'd1020);
            for (int i = 0; i < 8; i++)
                read_register(MAP_DATA, value);
            expect_register(MAP_TILE, 32'd4);
        end
        write_register(MAP_SELECT, 32'h0);

        // The committed frame ignores the refused writes, and the parity
        // tile is used as 1.0. Tile rows 8 to 31 keep their power-up
        // contents, which the fetch reaches from window line 29, so
        // FETCH_PARITY is also judged at window line 16.
        line_pairs = (int'(pending_control[WINDOW_X]) + 128) / 2 + 4;
        expect_register(STATUS, 32'h0, 32'h1 << FETCH_PARITY);
        push_frame(line_pairs, legal_lines(), 0, MODE_MODEL, 80);
        push_idle(40);
        parity_at_line(80, line_pairs, 16);
        wait_flight_empty();
        expect_register(STATUS, 32'h0, 32'h1);
        expect_register(COMMIT, 32'h0);
        read_status(status);
        if (!status[POSITION_KNOWN])
            fail("POSITION_KNOWN clear after a frame");
        if (!status[FETCH_PARITY])
            fail("FETCH_PARITY clear after a frame over a tile with failed parity");
        write_register(STATUS, 32'h1 << FETCH_PARITY);
        expect_register(STATUS, 32'h0, 32'h1 << FETCH_PARITY);

        // New curves and window, then COMMIT with bit 0 clear, which starts
        // nothing: the next frame runs on the old ones.
        for (int i = 0; i < KNOTS; i++)
            write_register(knot_address(0, 0, i), 32'(clamp(longint'(degamma_knot[i]) + rng.range(-300, 300), 0, 65535)));
        for (int i = 1; i < KNOTS - 1; i++)
            write_register(knot_address(1, 2, i), 32'(clamp(longint'(regamma_knot[i]) + rng.range(-20, 20), 0, 4095)));
        write_register(WINDOW_X, 32'(4 * rng.range(0, 2)));
        write_register(WINDOW_Y, 32'(rng.range(0, 4)));
        write_register(COMMIT, 32'h0);
        expect_register(STATUS, 32'h0, 32'h1);
        if (line_pairs < (int'(pending_control[WINDOW_X]) + 128) / 2 + 4)
            line_pairs = (int'(pending_control[WINDOW_X]) + 128) / 2 + 4;

        // random traffic during a frame: reads, pending writes, rewrites of
        // map words. The frame still runs on the old configuration.
        fork
            begin
                push_frame(line_pairs, legal_lines(), 0, MODE_MODEL, 81);
                push_idle(40);
            end
            begin
                parity_at_line(81, line_pairs, 16);
                for (int i = 0; i < 60; i++) begin
                    case (rng.below(6))
                        0: begin
                            address = 16'(rng.range(16'h0019, 16'h0020));
                            write_register(address, rng.next());
                        end
                        1: begin
                            address = 16'(rng.range(16'h0010, 16'h0020));
                            if (!is_control_pending(address))
                                address = CONTROL;
                            read_register(address, value);
                        end
                        2: write_register(knot_address(2, rng.below(3), rng.below(KNOTS)), rng.next());
                        3: read_register(knot_address(rng.below(3), rng.below(3), rng.below(KNOTS)), value);
                        4: begin
                            int tile;
                            tile = rng.below(8 * 32);
                            write_register(MAP_TILE, 32'(tile));
                            read_register(MAP_DATA, value);
                            read_register(MAP_DATA, value);
                            if (tile != parity_tile) begin
                                write_register(MAP_TILE, 32'(tile));
                                write_register(MAP_DATA, gain_map[tile][31:0]);
                                write_register(MAP_DATA, gain_map[tile][63:32]);
                            end
                        end
                        default: begin
                            read_status(status);
                            if (status[COMMIT_PENDING] || status[MAPS_BUSY] || status[UPDATE_RUNNING])
                                fail($sformatf("STATUS %h during plain frames", status));
                        end
                    endcase
                end
            end
        join
        wait_flight_empty();

        // Stress frame with its update, on the new curves and window: busy
        // maps refuse writes. The frame holds the whole window height, so
        // that its last window line is window line 127.
        stress_lines = int'(pending_control[WINDOW_Y]) + 128;
        write_register(ACTIVE_LINES, 32'(stress_lines));
        write_register(STRESS_INTERVAL, 32'd1);
        write_register(STRESS_CONTROL, 32'd1);
        write_register(AGING_WEIGHT, 32'h0030_2010);
        write_register(ACCUMULATE_SHIFT, 32'd17);
        write_register(GAIN_STEP, 32'd0);
        commit();

        // write-one-to-clear of STATUS is taken while the commit is pending
        expect_register(STATUS, 32'h1 << FETCH_PARITY | 32'h1, 32'h1 << FETCH_PARITY | 32'h1);
        write_register(STATUS, 32'h1 << FETCH_PARITY);
        expect_register(STATUS, 32'h1, 32'h1 << FETCH_PARITY | 32'h1);
        write_register(PARITY_ERRORS, 32'd0, 1'b1);
        push_frame(line_pairs, stress_lines, 0, MODE_MODEL);
        push_idle(400);
        while (position_line < 10)
            @(negedge pix_clk);
        read_status(status);
        if (!status[MAPS_BUSY] || !status[STRESS_FRAME])
            fail($sformatf("STATUS %h in a stress frame", status));
        write_register(MAP_SELECT, 32'(MAP_STRESS_RED));
        write_register(MAP_TILE, 32'd7);
        write_register(MAP_DATA, 32'h1, 1'b1);
        read_register(MAP_DATA, value);
        expect_register(MAP_TILE, 32'd8);
        write_register(MAP_SELECT, 32'h0);
        write_register(MAP_TILE, 32'd5);
        word = gain_map[5];
        write_register(MAP_DATA, word[31:0]);
        write_register(MAP_DATA, word[63:32] ^ 32'h0000_8000, 1'b1);
        wait_stream_empty();

        // the maps stay busy while the update runs
        read_status(status);
        for (int i = 0; i < 200 && !status[UPDATE_RUNNING]; i++)
            read_status(status);
        if (!status[UPDATE_RUNNING])
            fail($sformatf("no gain update seen after a stress frame (STATUS %h)", status));
        write_register(MAP_DATA, word[63:32] ^ 32'h0000_8000, 1'b1);
        read_status(status);
        if (!status[UPDATE_RUNNING] || !status[MAPS_BUSY])
            fail($sformatf("STATUS %h after a map write during the update", status));
        wait_status_clear(32'h1 << MAPS_BUSY | 32'h1 << UPDATE_RUNNING);

        // Rows 8 to 31 were never written, and any of their words may fail
        // its parity, so only the planted error is certain.
        transfer(1'b0, PARITY_ERRORS, 32'h0, error, value, acknowledged);
        if (error || value < 32'd1 || value > 32'(1 + TILES - 8 * 32))
            fail($sformatf("PARITY_ERRORS %0d after an update over one planted parity error", value));
        expect_register(STATUS, 32'h0, 32'h1 << UPDATE_CUT);

        // the refused high half left the half and the tile: the retry
        // writes the staged low half with it
        write_register(MAP_DATA, word[63:32] ^ 32'h0000_8000);
        expect_register(MAP_TILE, 32'd6);
        write_register(MAP_TILE, 32'd5);
        read_register(MAP_DATA, value);
        read_register(MAP_DATA, value);

        // the update kept every gain (step 0) and skipped the parity tile
        write_register(MAP_SELECT, 32'h0);
        write_register(MAP_TILE, 32'(parity_tile - 2));
        for (int i = 0; i < 5; i++) begin
            read_register(MAP_DATA, value);
            read_register(MAP_DATA, value);
        end

        // An update cut by the next frame start. Stress is disabled by a
        // commit during the stress frame, so that the cutting frame is not
        // a stress frame. The same commit turns correction off, since the
        // gain fetch reads nothing in the test mode that ends that frame.
        write_register(STRESS_CONTROL, 32'd1);
        commit();
        push_frame(line_pairs, stress_lines, 0, MODE_MODEL, 30);
        push_idle(400);
        while (!tag_edge.exists(30))
            @(negedge pix_clk);
        pix_cycles(20);
        write_register(STRESS_CONTROL, 32'd0);
        write_register(CONTROL, 32'd0);
        commit();
        push_frame(line_pairs, legal_lines(), 0, MODE_MODEL, 31);
        while (!tag_edge.exists(31))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[31] + 20);
        read_status(status);
        if (!status[UPDATE_CUT])
            fail($sformatf("UPDATE_CUT clear after a frame start during the update (STATUS %h)", status));
        write_register(STATUS, 32'h1 << UPDATE_CUT);
        expect_register(STATUS, 32'h0, 32'h1 << UPDATE_CUT);
        wait_status_clear(32'h1 << MAPS_BUSY | 32'h1 << UPDATE_RUNNING | 32'h1 << COMMIT_PENDING);
        if (pairs_model_checked < 1000)
            fail($sformatf("only %0d corrected pairs were checked", pairs_model_checked));
        forget_stress();

        // Test mode: maps never written, pixel reset taken without the
        // synchronizer. The reset cuts the frame under way. Tile 300 is read
        // back first, so that its read after test mode is judged.
        current_gain_word(300, word);
        word = random_gain_word(1000, 9000, 64);
        pix_cycles(60);

        // In test mode the pin acts at the next edge, so it changes just
        // after a rising edge, where the stream driver sees it in time.
        @(posedge pix_clk);
        #1;
        test_mode = 1'b1;
        pix_cycles(20);
        @(posedge pix_clk);
        #1;
        pix_rst_n = 1'b0;
        stream_queue.delete();
        repeat (reset_cycles())
            @(posedge pix_clk);
        #1;
        pix_rst_n = 1'b1;
        pix_cycles(30);
        settle_after_pixel_reset();
        transfer(1'b1, MAP_SELECT, 32'h0, error, value, acknowledged);
        transfer(1'b1, MAP_TILE, 32'd300, error, value, acknowledged);
        transfer(1'b1, MAP_DATA, word[31:0], error, value, acknowledged);
        transfer(1'b1, MAP_DATA, word[63:32], error, value, acknowledged);
        if (!acknowledged)
            fail("map write in test mode not acknowledged");
        pix_cycles(20);
        @(posedge pix_clk);
        #1;
        test_mode = 1'b0;
        pix_cycles(20);
        wait_flight_empty();
        write_register(MAP_SELECT, 32'h0);
        write_register(MAP_TILE, 32'd300);
        read_register(MAP_DATA, value);
        read_register(MAP_DATA, value);
    endtask

    // ========================================================================
    // Test: registers, shared map ports
    // ========================================================================

    // These checks draw from a generator of their own, so that the
    // registers run before them keeps its stimulus.
    random_source port_rng;

    localparam int PORT_COLUMN = 9;

    // Gain writes during a plain frame, each to tile column 9 of the even
    // tile row that the fetch reads in the current line, and each with a
    // new word that is read back at once. One round takes five transfers, a
    // whole number of reg_clk cycles, against lines of 67 pix_clk cycles, so
    // the writes move through the cycles of the line and some meet the
    // fetch read of that column.
    task automatic conflict_frame();
        logic [63:0] word;
        bit          written [16];
        int          row;
        int          tile;
        int          writes;
        logic [31:0] value;

        foreach (written[i])
            written[i] = 1'b0;
        write_register(MAP_SELECT, 32'(MAP_GAIN));
        push_frame(64, legal_lines(), 3, MODE_MODEL, 90);
        push_idle(20);
        while (!tag_edge.exists(90))
            @(negedge pix_clk);

        writes = 0;
        while (position_line < 122) begin
            row  = 2 * ((position_line + 2) / 8);
            tile = row * 32 + PORT_COLUMN;
            written[row / 2]    = 1'b1;
            gain_volatile[tile] = 1'b1;
            word = gain_word(port_rng.range(2048, 8191), port_rng.range(-64, 63), port_rng.range(2048, 8191),
                             port_rng.range(-64, 63), port_rng.range(2048, 8191), port_rng.range(-64, 63));
            write_register(MAP_TILE, 32'(tile));
            write_register(MAP_DATA, word[31:0]);
            write_register(MAP_DATA, word[63:32]);
            writes++;
            context_text = $sformatf("tile %0d read after gain write %0d in a frame that reads its column", tile,
                                     writes);
            write_register(MAP_TILE, 32'(tile));
            read_register(MAP_DATA, value);
            context_text = "";
        end
        wait_flight_empty();
        for (int i = 0; i < 16; i++)
            if (written[i])
                gain_volatile[2 * i * 32 + PORT_COLUMN] = 1'b0;
    endtask

    // Stress frame over the window at the origin, with an update that lowers
    // the red gain of tile 0 past zero. At window line 21 the accumulation
    // writes tile row 5 on the macros of odd rows, and a register read of a
    // tile of row 3 must wait for a free pair of cycles. Row 3 is final by
    // then, so the read returns the word after the frame's updates.
    task automatic stress_port_frame();
        logic [63:0] gain_before;
        logic [63:0] gain_after;
        logic [31:0] value;
        logic [31:0] status;
        int          offsets [3];
        int          tile;
        int          plain_cycles;
        int          transfer_count;
        int          raise_edge;
        bit          answered;

        // tile 0: red gain 100 below GAIN_STEP 255, green and blue at 0
        foreach (offsets[i])
            offsets[i] = port_rng.range(-64, 63);
        gain_before = gain_word(100, offsets[0], 0, offsets[1], 0, offsets[2]);
        gain_after  = gain_word(0, offsets[0], 0, offsets[1], 0, offsets[2]);
        write_register(MAP_SELECT, 32'(MAP_GAIN));
        write_register(MAP_TILE, 32'h0);
        write_register(MAP_DATA, gain_before[31:0]);
        write_register(MAP_DATA, gain_before[63:32]);

        // STRESS_SHIFT 31 leaves s at 0 or 1, so red takes e = 16383 from
        // knots 0 and 1 whatever the stress, and p = 200 against a match of 0
        write_register(knot_address(2, 0, 0), 32'd16383);
        write_register(knot_address(2, 0, 1), 32'd16383);
        stress_weight           = '{port_rng.range(1, 255), port_rng.range(1, 255), port_rng.range(1, 255)};
        stress_accumulate_shift = port_rng.range(0, 4);
        write_register(ACTIVE_LINES, 32'd128);
        write_register(STRESS_CONTROL, 32'd1);
        write_register(AGING_WEIGHT, 32'(stress_weight[0] | stress_weight[1] << 8 | stress_weight[2] << 16));
        write_register(ACCUMULATE_SHIFT, 32'(stress_accumulate_shift));
        write_register(STRESS_SHIFT, 32'd31);
        write_register(GAIN_STEP, 32'd255);
        write_register(MATCH_RED, 32'd0);
        write_register(MATCH_GREEN, 32'd0);
        write_register(MATCH_BLUE, 32'd0);
        commit();

        // red stress word of the tile, and the time of a read that waits
        // for nothing
        tile = 3 * 32 + port_rng.below(32);
        write_register(MAP_SELECT, 32'(MAP_STRESS_RED));
        write_register(MAP_TILE, 32'(tile));
        write_register(MAP_DATA, port_rng.next() >> 4);
        write_register(MAP_TILE, 32'(tile));
        read_register(MAP_DATA, value);
        plain_cycles = host_ack_cycles;
        write_register(MAP_TILE, 32'(tile));

        stress_model = 1'b1;
        push_frame(64, legal_lines(), 3, MODE_MODEL, 91);
        push_idle(20);
        while (!tag_edge.exists(91))
            @(negedge pix_clk);
        while (position_line < 21)
            @(negedge pix_clk);
        context_text = $sformatf("red stress of tile %0d read at window line 21 of a stress frame", tile);
        if (!stress_known[0][tile])
            fail("no model of the word");
        // The wait adds at most 80 pix_clk cycles, 20 reg_clk cycles and
        // one more for the acknowledge synchronizer.
        answered       = 1'b0;
        transfer_count = transfers;
        fork
            begin
                read_register(MAP_DATA, value);
                answered = 1'b1;
            end
            begin
                wait (transfers > transfer_count);
                raise_edge = host_raise_edge;
                while (!answered && reg_edges - raise_edge <= plain_cycles + 21)
                    @(negedge reg_clk);
                if (!answered)
                    fail($sformatf("no answer within %0d reg_clk cycles, %0d without a wait", plain_cycles + 21,
                                   plain_cycles));
            end
        join
        context_text = "";
        wait_stream_empty();
        stress_model = 1'b0;

        // A pixel reset stops the update once tile 0, at most 10 cycles
        // long, is done. The other tiles may have changed.
        read_status(status);
        for (int i = 0; i < 50 && !status[UPDATE_RUNNING]; i++)
            read_status(status);
        if (!status[UPDATE_RUNNING])
            fail($sformatf("no gain update seen after a stress frame (STATUS %h)", status));
        pix_cycles(10);
        cut_frame();
        for (int i = 1; i < TILES; i++)
            gain_known[i] = 1'b0;
        gain_map[0] = gain_after;
        context_text = "tile 0 after an update that lowers red gain 100 by GAIN_STEP 255";
        write_register(MAP_SELECT, 32'(MAP_GAIN));
        write_register(MAP_TILE, 32'h0);
        read_register(MAP_DATA, value);
        read_register(MAP_DATA, value);
        context_text = "";
        forget_stress();
    endtask

    task automatic test_map_ports();
        port_rng = new(seed + 1000);

        // The test-mode reset left the fetch without its read of tile
        // (0, 0), so a functional pixel reset comes first.
        pixel_reset(reset_cycles());
        settle_after_pixel_reset();
        write_register(WINDOW_X, 32'h0);
        write_register(WINDOW_Y, 32'h0);
        write_register(CONTROL, 32'd1);
        commit();
        conflict_frame();
        stress_port_frame();
    endtask

    // ========================================================================
    // Test: pixel reset
    // ========================================================================

    logic [31:0] last_read = '0;
    int          sweep_normal = 0;
    int          sweep_refused = 0;
    int          sweep_cut = 0;
    int          sweep_acknowledged = 0;
    int          sweep_dropped = 0;

    // BRIDGE_STATUS read: returns the TRANSFER_CUT bit and clears it
    task automatic take_transfer_cut(output bit cut);
        logic [31:0] value;
        bit error;
        bit acknowledged;
        transfer(1'b0, BRIDGE_STATUS, 32'h0, error, value, acknowledged);
        if (error)
            fail("BRIDGE_STATUS read refused");
        cut = value[TRANSFER_CUT];
        if (value[PIXEL_IN_RESET])
            fail("PIXEL_IN_RESET set after the pixel reset");
        if (cut)
            write_register(BRIDGE_STATUS, 32'h1 << TRANSFER_CUT);
    endtask

    // One transfer with a pixel reset starting offset pix_clk cycles after
    // the request is raised (negative: before it).
    task automatic swept_pixel_reset(int kind, int offset, int step);
        real         raise_time;
        bit          error;
        bit          acknowledged;
        bit          cut;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [15:0] address;
        int          tile;
        bit          write;

        write = kind < 3 || kind == 5;
        tile  = kind == 5 ? 0 : 64 + (step % 150);
        context_text = $sformatf("pixel reset %0d cycles after a %s", offset,
                                 kind == 0 ? "knot write" : kind == 1 ? "stress word write" :
                                 kind == 2 ? "gain high-half write" : kind == 3 ? "knot read" :
                                 kind == 4 ? "gain low-half read" : "tile (0, 0) high-half write");
        address = knot_address(1, step % 3, 3 + step % 29);
        old_value = 32'(pending_knot[1][step % 3][3 + step % 29]);
        new_value = old_value ^ 32'(rng.range(1, 4095));
        case (kind)
            1: begin
                write_register(MAP_SELECT, 32'(MAP_STRESS_RED + step % 3));
                write_register(MAP_TILE, 32'(tile));
                read_register(MAP_DATA, old_value);
                write_register(MAP_TILE, 32'(tile));
                new_value = rng.next();
                address   = MAP_DATA;
            end
            2, 5: begin
                current_gain_word(tile, old_word);
                write_register(MAP_SELECT, 32'h0);
                write_register(MAP_TILE, 32'(tile));
                new_word  = random_gain_word(1000, 9000, 64);
                write_register(MAP_DATA, new_word[31:0]);
                old_value = old_word[63:32];
                new_value = new_word[63:32];
                address   = MAP_DATA;
            end
            4: begin
                current_gain_word(tile, old_word);
                write_register(MAP_SELECT, 32'h0);
                write_register(MAP_TILE, 32'(tile));
                old_value = old_word[31:0];
                address   = MAP_DATA;
            end
            default: ;
        endcase

        @(negedge reg_clk);
        raise_time = $realtime + 4.0 * reg_period;
        fork
            begin
                while ($realtime < raise_time - 1.0)
                    @(negedge reg_clk);
                transfer(write, address, new_value, error, value, acknowledged);
            end
            begin
                while ($realtime < raise_time + real'(offset) * pix_period - pix_period / 2.0)
                    @(negedge pix_clk);
                pixel_reset(reset_cycles());
            end
        join
        settle_after_pixel_reset();
        take_transfer_cut(cut);
        if (!acknowledged)
            fail("transfer not acknowledged around a pixel reset");
        if (cut)
            sweep_cut++;
        else if (error)
            sweep_refused++;
        else
            sweep_normal++;
        if (cut && !error)
            fail("TRANSFER_CUT set for a transfer answered without reg_error");
        if (error && value !== 32'h0)
            fail("refused read returned data");

        // read back: old or new, new when acknowledged without error
        if (kind == 0 || kind == 3) begin
            expect_or(address, old_value, new_value, write, error, cut, "knot");
            if (write && !error)
                pending_knot[1][step % 3][3 + step % 29] = int'(new_value);
            else if (write)
                pending_knot[1][step % 3][3 + step % 29] = int'(last_read);
            if (!write && !error && value !== old_value)
                fail($sformatf("knot read around a pixel reset returned %h, expected %h", value, old_value));
            // a third value must stay: the cut transfer is never executed late
            new_value = old_value ^ 32'h0000_0A5A & knot_mask(1);
            write_register(address, new_value);
            pix_cycles(60);
            read_register(address, value);
        end else if (kind == 1) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + step % 3));
            write_register(MAP_TILE, 32'(tile));
            expect_or(MAP_DATA, old_value, new_value, 1'b1, error, cut, "stress word");
            stress_map[step % 3][tile] = last_read;
        end else if (kind == 2 || kind == 5) begin
            logic [31:0] low;
            bit          read_error;
            bit          read_acknowledged;
            write_register(MAP_SELECT, 32'h0);
            write_register(MAP_TILE, 32'(tile));
            transfer(1'b0, MAP_DATA, 32'h0, read_error, low, read_acknowledged);
            transfer(1'b0, MAP_DATA, 32'h0, read_error, value, read_acknowledged);
            if ({value, low} !== old_word && {value, low} !== new_word)
                fail($sformatf("gain word %0d is %h after a pixel reset, neither %h nor %h", tile, {value, low},
                               old_word, new_word));
            else if ({value, low} === new_word && error && !cut)
                fail("gain word written by a refused transfer without TRANSFER_CUT");
            else if ({value, low} === old_word && !error && old_word !== new_word)
                fail($sformatf("gain word %0d unchanged after a high-half write acknowledged without error (TRANSFER_CUT %b)",
                               tile, cut));
            gain_map[tile] = {value, low};
            map_half = 1'b0;
            map_tile = (tile + 1) % TILES;
        end else begin
            if (!error && value !== old_value)
                fail($sformatf("gain low half read around a pixel reset returned %h, expected %h", value, old_value));
        end
        context_text = "";
    endtask

    // read address: old or new; new required after an error-free write,
    // old required after a refusal without TRANSFER_CUT
    task automatic expect_or(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value, bit write,
                             bit error, bit cut, string what);
        bit acknowledged;
        bit read_error;
        transfer(1'b0, address, 32'h0, read_error, last_read, acknowledged);
        if (read_error)
            fail($sformatf("first %s read after the pixel reset refused", what));
        if (!write)
            return;
        if (last_read !== old_value && last_read !== new_value)
            fail($sformatf("%s is %h after a pixel reset, neither old %h nor new %h", what, last_read, old_value,
                           new_value));
        else if (!error && last_read !== new_value)
            fail($sformatf("%s is %h after a write acknowledged without error, expected %h", what, last_read,
                           new_value));
        else if (error && !cut && last_read !== old_value && old_value !== new_value)
            fail($sformatf("%s changed by a refused write without TRANSFER_CUT", what));
    endtask

    task automatic test_pixel_reset();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        int line_pairs;
        logic [31:0] value;
        logic [31:0] status;
        bit error;
        bit acknowledged;
        int frame_edge;
        int release_edge;
        int increments [3];
        int weights [3];
        int codes [3];
        logic [59:0] uniform;
        int outcomes [3] = '{0, 0, 0};
        // kind, first and last offset, stride, step of the first offset
        int sweep_plan [5][5] = '{'{0, -24, 30, 1, 24}, '{1, -2, 30, 2, 100}, '{2, -2, 30, 2, 140},
                                  '{3, -12, 30, 2, 180}, '{4, -2, 30, 3, 220}};

        gamma_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        load_gain_rows(4, 1);

        // --- reset alone in mid-traffic, register side keeps working
        write_register(WINDOW_X, 32'd8);
        write_register(WINDOW_Y, 32'd1);
        write_register(CONTROL, 32'd1);
        commit();
        line_pairs = 80;
        // The reset cuts the frame within its first 12 lines, and the pairs
        // after it pass with the position unknown.
        fork
            begin
                push_frame(line_pairs, 12, 4, MODE_MODEL, 10);
                push_idle(30);
            end
            begin
                while (!tag_edge.exists(10))
                    @(negedge pix_clk);
                until_pix_edge(tag_edge[10] + line_pairs * 7 + rng.below(200));
                fork
                    pixel_reset(12 * reset_cycles());
                    begin
                        reg_cycles(6);
                        for (int i = 0; i < 3; i++) begin
                            expect_register(ID, ID_VALUE);
                            expect_register(BRIDGE_STATUS, 32'h1, 32'h1);
                        end
                        read_register(CONTROL, value, 1'b1);
                        write_register(WINDOW_Y, 32'd3, 1'b1);
                    end
                join
                reset_pixel_model();
            end
        join
        wait_flight_empty();
        settle_after_pixel_reset();
        expect_register(BRIDGE_STATUS, 32'h0, 32'h1);
        expect_register(STATUS, 32'h0);
        expect_register(CONTROL, 32'h0);
        expect_register(WINDOW_Y, 32'h0);

        // map access restarts at the low half of gain tile 0
        read_register(MAP_DATA, value);
        expect_register(MAP_TILE, 32'h0);
        read_register(MAP_DATA, value);
        expect_register(MAP_TILE, 32'h1);

        // Knots survive: a new commit gives the same corrected output. Only
        // tile rows 0 to 3 hold known gains, so the frame is cut once their
        // lines have left.
        write_register(WINDOW_X, 32'd8);
        write_register(WINDOW_Y, 32'd1);
        write_register(CONTROL, 32'd1);
        commit();
        push_frame(line_pairs, legal_lines(), 4, MODE_MODEL, 11);
        while (!tag_edge.exists(11))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[11] + 20 * (line_pairs + 4));
        expect_register(STATUS, 32'h2, 32'h3);
        cut_frame();

        // --- frame start around reset release: taken from edge r + 2 only.
        // A frame start dropped in the reset starts no frame, and a frame
        // that starts is cut by a reset once STATUS is read.
        for (int delay = 0; delay < 4; delay++) begin
            @(negedge pix_clk);
            release_edge = pix_edges + reset_cycles() + 1;
            push_frame(68, delay < 2 ? 3 : 8, 0, MODE_MODEL, 20 + delay, release_edge + delay);
            pixel_reset(reset_cycles());
            if (delay < 2)
                wait_flight_empty();
            settle_after_pixel_reset();
            read_status(status);
            if (status[POSITION_KNOWN] !== (delay >= 2))
                fail($sformatf("frame start at edge r + %0d: POSITION_KNOWN %b", delay, status[POSITION_KNOWN]));
            if (tag_edge[20 + delay] != release_edge + delay)
                fail("frame start not driven at its edge");
            if (delay >= 2)
                cut_frame();
        end

        // --- access in the first cycle after the reset ends
        for (int i = 0; i < 6; i++) begin
            fork
                pixel_reset(reset_cycles());
            join
            until_pix_edge(pix_edges + 2 + rng.below(2));
            value = 32'(rng.range(1, 4000));
            transfer(1'b1, WINDOW_Y, value, error, status, acknowledged);
            if (!error)
                shadow_write(WINDOW_Y, value);
            settle_after_pixel_reset();
            read_register(WINDOW_Y, status);
            if (!error && status !== value)
                fail("write accepted at the end of a pixel reset was lost");
            write_register(WINDOW_Y, 32'h0);
        end

        // --- pixel reset in each cycle of a write and a read transfer, with traffic
        // The bridge drops a forwarded request within three reg_clk cycles of
        // the pixel logic entering reset, and the responder sees it low two
        // pix_clk cycles later, 14 cycles in all. A reset of the minimum
        // 200 ns holds the logic for 16, so the responder never leaves reset
        // with the request still high, and no sweep here reaches its wait
        // for a low request.
        background_line_pairs  = 68;
        background_frame_lines = 128;
        start_background();
        for (int row = 0; row < 5; row++)
            for (int offset = sweep_plan[row][1]; offset <= sweep_plan[row][2]; offset += sweep_plan[row][3])
                swept_pixel_reset(sweep_plan[row][0], offset, offset + sweep_plan[row][4]);
        stop_background();
        wait_flight_empty();

        // --- pixel reset at each phase of the stress read-modify-write
        weights = '{200, 90, 7};
        codes   = '{900, 640, 333};
        for (int color = 0; color < 3; color++)
            increments[color] = 4 * degamma(codes[color], active_degamma[color]) * weights[color];
        uniform = '0;
        for (int lane = 0; lane < 6; lane++)
            uniform[lane * 10 +: 10] = 10'(codes[lane % 3]);
        write_register(MAP_SELECT, 32'(MAP_STRESS_RED));
        for (int color = 0; color < 3; color++) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
            write_register(MAP_TILE, 32'd0);
            for (int i = 0; i < 32; i++)
                write_register(MAP_DATA, rng.next() & 32'h0FFF_FFFF);
        end
        write_register(CONTROL, 32'd0);
        for (int phase = 0; phase < 8; phase++) begin
            write_register(STRESS_CONTROL, 32'd1);
            write_register(AGING_WEIGHT, 32'(weights[0] | weights[1] << 8 | weights[2] << 16));
            commit();
            fork
                begin
                    for (int line = 0; line < 2; line++)
                        for (int column = 0; column < 68; column++)
                            push_cycle(1'b1, column == 0, column == 0 && line == 0, uniform, MODE_MODEL, '0,
                                       (column == 0 && line == 0) ? 40 + phase : 0);
                    push_idle(20);
                end
                begin
                    while (!tag_edge.exists(40 + phase))
                        @(negedge pix_clk);
                    frame_edge = tag_edge[40 + phase];
                    until_pix_edge(frame_edge + 68 + 6 + 20 + phase - 2);
                    pixel_reset(reset_cycles());
                end
            join
            wait_flight_empty();
            settle_after_pixel_reset();
            for (int color = 0; color < 3; color += 2) begin
                int previous;
                previous = 2;
                write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
                write_register(MAP_TILE, 32'd6);
                for (int tile = 6; tile < 18; tile++) begin
                    int count;
                    bit error_read;
                    transfer(1'b0, MAP_DATA, 32'h0, error_read, value, acknowledged);
                    count = -1;
                    for (int j = 0; j <= 2; j++)
                        if (value == stress_map[color][tile] + 32'(j * increments[color]))
                            count = j;
                    if (error_read || count < 1 || count > previous)
                        fail($sformatf("phase %0d: stress word %0d of color %0d is %h, old %h, increment %0d",
                                       phase, tile, color, value, stress_map[color][tile], increments[color]));
                    else
                        outcomes[count]++;
                    previous = count;
                    stress_map[color][tile] = value;
                end
            end
        end
        $display("INFO pixel reset sweep: %0d transfers answered normally, %0d refused, %0d refused with TRANSFER_CUT",
                 sweep_normal, sweep_refused, sweep_cut);
        $display("INFO stress sweep: %0d words with one update of the cut line, %0d with both", outcomes[1], outcomes[2]);
        if (outcomes[1] == 0 || outcomes[2] == 0)
            fail("the stress sweep never met a read-modify-write");
        if (sweep_normal == 0 || sweep_refused + sweep_cut == 0 || sweep_cut == 0)
            fail("the pixel reset sweep missed an outcome");
    endtask

    // ========================================================================
    // Test: frame start
    // ========================================================================

    // Tile (0, 0) for a window at (0, 0), rewritten by a write that a pixel
    // reset overtakes and by one just before a frame start, in the frames
    // of the stress frame count, then by two writes placed around the
    // frame-start edge.
    task automatic test_frame_start();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        gamma_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        load_gain_rows(4, 1);

        swept_pixel_reset(5, 5, 265);
        $display("INFO pixel reset sweep over tile (0, 0): %0d transfers answered normally, %0d refused, %0d refused with TRANSFER_CUT",
                 sweep_normal, sweep_refused, sweep_cut);
        write_register(WINDOW_X, 32'd0);
        write_register(WINDOW_Y, 32'd0);
        write_register(CONTROL, 32'd1);
        stress_frame_sequence(64);
        test_origin_write_edge();
    endtask

    // ------------------------------------------------------------------------
    // Two writes of tile (0, 0) just before a frame start
    // ------------------------------------------------------------------------

    // The first word goes in three transfers ahead of the second, about as
    // close as the register port allows. The frame start is placed at
    // an offset from the request of the second high half, and the frame is
    // cut by a pixel reset once two lines have left. The frame must take the
    // second word from its first pair, or, when the write lands on its
    // frame-start edge, keep the first word in pairs 0 to 2 of window line 0.
    logic [63:0] origin_first;
    logic [63:0] origin_second;
    logic [59:0] origin_codes;
    int          origin_points = 0;
    int          origin_last_request = 0;
    int          origin_last_acknowledge = 0;

    // outcome 0: second word throughout, 1: first word in pairs 0 to 2 of
    // line 0, -1: neither
    task automatic origin_outcome(int frame_edge, output int outcome);
        logic [59:0] second_expected;
        logic [59:0] first_expected;
        bit          known;
        bit          second_all;
        bit          first_head;
        bit          second_rest;
        bit          apart;
        int          pair_edge;

        second_all  = 1'b1;
        first_head  = 1'b1;
        second_rest = 1'b1;
        apart       = 1'b0;
        for (int j = 0; j < 2 * 64; j++) begin
            pair_edge = frame_edge + (j / 64) * 68 + j % 64;
            if (!kept_output.exists(pair_edge)) begin
                fail($sformatf("pair %0d of line %0d never left", j % 64, j / 64));
                outcome = -1;
                return;
            end
            gain_map[0] = origin_second;
            known = model_pair(kept_input[pair_edge], j % 64, j / 64, second_expected);
            if (!known) begin
                fail("no model of the frame");
                outcome = -1;
                return;
            end
            if (kept_output[pair_edge] !== second_expected)
                second_all = 1'b0;
            if (j < 3) begin
                gain_map[0] = origin_first;
                known = model_pair(kept_input[pair_edge], j, 0, first_expected);
                if (kept_output[pair_edge] !== first_expected)
                    first_head = 1'b0;
                if (first_expected !== second_expected)
                    apart = 1'b1;
            end else if (kept_output[pair_edge] !== second_expected) begin
                second_rest = 1'b0;
            end
        end
        gain_map[0] = origin_second;
        if (!apart)
            fail("the two words give the same output in pairs 0 to 2");
        outcome = second_all ? 0 : (first_head && second_rest) ? 1 : -1;
    endtask

    // One frame start offset pix_clk edges after the request of the second
    // high half. With previous_frame, a whole frame ends four cycles before
    // it (rule S2), so that the fetch holds tile (0, 0) from the read of the
    // closing window instead of from a reset.
    task automatic origin_write_point(int offset, bit previous_frame, output int outcome);
        int phase;
        int start;
        int request;
        int frame_edge;
        int tag;
        string result;

        tag = 200 + origin_points;
        origin_points++;
        context_text = $sformatf("frame start %0d edges after the second write of tile (0, 0)", offset);
        if (previous_frame)
            context_text = {context_text, ", window closing 4 cycles before"};
        origin_first  = random_gain_word(2048, 3071, 64);
        origin_second = random_gain_word(6144, 8191, 64);
        write_register(CONTROL, 32'd1);
        commit();

        // A whole frame whose last pair comes 4 cycles before the frame
        // start. Requests rise at falling edges of reg_clk, which keep one
        // phase against pix_clk, so the frame is placed to match.
        if (previous_frame) begin
            gain_volatile[0] = 1'b1;
            @(negedge reg_clk);
            phase = pix_edges;
            start = pix_edges + 40;
            start += ((phase - (start + 128 * 67 - offset)) % 4 + 4) % 4;
            push_frame(64, 128, 3, MODE_MODEL, 0, start);
        end

        write_register(MAP_SELECT, 32'(MAP_GAIN));
        write_register(MAP_TILE, 32'h0);
        write_register(MAP_DATA, origin_first[31:0]);
        write_register(MAP_DATA, origin_first[63:32]);
        write_register(MAP_TILE, 32'h0);
        write_register(MAP_DATA, origin_second[31:0]);

        // The request rises at the falling edge of reg_clk after the wait,
        // from an idle bridge, so that it lands at one edge in every point.
        if (previous_frame) begin
            request = start + 128 * 67 - offset;
            while (pix_edges < request - 4)
                @(negedge reg_clk);
            if (pix_edges != request - 4)
                fail($sformatf("falling edge of reg_clk at pix_clk edge %0d, %0d expected", pix_edges, request - 4));
        end else begin
            @(negedge reg_clk);
            request = pix_edges + 4;
        end
        for (int i = 0; i < 3 * 64; i++) begin
            push_cycle(1'b1, i % 64 == 0, i == 0, i % 64 < 3 ? origin_codes : random_codes(), MODE_KEEP, '0,
                       i == 0 ? tag : 0, i == 0 ? request + offset : 0);
            if (i % 64 == 63)
                push_idle(4);
        end
        write_register(MAP_DATA, origin_second[63:32]);
        if (host_raise_pixel != request)
            fail($sformatf("second high half raised at edge %0d, %0d expected", host_raise_pixel, request));
        origin_last_request     = host_raise_pixel;
        origin_last_acknowledge = host_done_pixel;

        while (!tag_edge.exists(tag))
            @(negedge pix_clk);
        frame_edge = tag_edge[tag];
        until_pix_edge(frame_edge + 2 * 68 + 12);
        cut_frame();
        gain_volatile[0] = 1'b0;

        origin_outcome(frame_edge, outcome);
        result = outcome == 0 ? "the second word" : outcome == 1 ? "the first word in pairs 0 to 2" : "neither";
        $display("INFO %s: request at edge %0d, frame start %0d, acknowledge %0d, frame took %s", context_text,
                 origin_last_request, frame_edge, origin_last_acknowledge, result);
        if (outcome < 0)
            fail("frame took neither the second word throughout nor the first word in pairs 0 to 2 of line 0");
        if (outcome != 0 && frame_edge > origin_last_acknowledge)
            fail($sformatf("frame start at edge %0d, after the acknowledge seen at edge %0d, kept the first word",
                           frame_edge, origin_last_acknowledge));
        kept_input.delete();
        kept_output.delete();
        context_text = "";
    endtask

    // Search for the two neighbouring offsets that straddle the edge at
    // which the second write lands, then the edge after it once more and
    // the boundary after a whole frame.
    task automatic test_origin_write_edge();
        int low;
        int high;
        int middle;
        int outcome;
        int acknowledge_offset;

        // The sequence ended on a stress frame, so the maps stay busy until a
        // reset or the next frame start.
        cut_frame();
        for (int lane = 0; lane < 6; lane++)
            origin_codes[lane * 10 +: 10] = 10'(600 + 37 * lane);

        low = 2;
        origin_write_point(low, 1'b0, outcome);
        if (outcome != 1)
            fail("a frame start 2 edges after the request took the second word of tile (0, 0)");

        // the first frame start after the acknowledge takes the second word
        high = origin_last_acknowledge - origin_last_request + 1;
        origin_write_point(high, 1'b0, outcome);
        if (outcome != 0)
            fail($sformatf("a frame start %0d edges after the request, after its acknowledge, kept the first word",
                           high));
        while (high - low > 1) begin
            middle = (low + high) / 2;
            origin_write_point(middle, 1'b0, outcome);
            if (outcome == 0)
                high = middle;
            else
                low = middle;
        end

        // The write lands on edge request + low, at least two reg_clk
        // periods ahead of the acknowledge.
        origin_write_point(high + 1, 1'b0, outcome);
        if (outcome != 0)
            fail($sformatf("a frame start %0d edges after the request kept the first word", high + 1));
        acknowledge_offset = origin_last_acknowledge - origin_last_request;
        if (low + 8 >= acknowledge_offset)
            fail($sformatf("second write landed %0d edges after its request, acknowledge seen after %0d", low,
                           acknowledge_offset));
        origin_write_point(high, 1'b1, outcome);
        if (outcome != 0)
            fail($sformatf("after a whole frame, a frame start %0d edges after the request kept the first word", high));
        $display("INFO tile (0, 0) search: a frame start %0d edges after the second request takes its word, %0d edges after keeps the first in pairs 0 to 2, %0d frames",
                 high, low, origin_points);
    endtask

    // ========================================================================
    // Test: register reset
    // ========================================================================

    // register reset of 200 ns starting offset reg_clk cycles after the
    // request is raised; the host, reset with the port, then drops it
    task automatic swept_register_reset(int kind, int offset, int step);
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [31:0] value;
        logic [31:0] low;
        int          tile;
        int          reset_edge;
        bit          error;
        bit          acknowledged;
        bit          swept_acknowledged;
        bit          write;

        write   = kind < 2;
        tile    = 128 + step % 100;
        context_text = $sformatf("register reset %0d cycles after a %s", offset,
                                 kind == 0 ? "knot write" : kind == 1 ? "gain high-half write" : "knot read");
        address = knot_address(2, step % 3, step % KNOTS);
        old_value = 32'(pending_knot[2][step % 3][step % KNOTS]);
        new_value = (old_value ^ 32'(rng.range(1, 16383))) & knot_mask(2);
        // The window pairs meet the write of a tile in use in an order that
        // the bench does not know, so they go unchecked until it is settled.
        if (kind == 1) begin
            current_gain_word(tile, old_word);
            write_register(MAP_SELECT, 32'h0);
            write_register(MAP_TILE, 32'(tile));
            new_word = random_gain_word(1000, 9000, 64);
            write_register(MAP_DATA, new_word[31:0]);
            address   = MAP_DATA;
            new_value = new_word[63:32];
            gain_volatile[tile] = 1'b1;
        end

        reg_cycles(2);
        host_free_time = -1.0;
        fork
            begin
                transfer(write, address, new_value, error, value, acknowledged);
            end
            begin
                reg_cycles(offset + 1);
                reg_rst_n <= 1'b0;
                reset_edge = reg_edges + 1;
                // the port is in reset from edge e + 2: the host drops its request
                while (reg_edges < reset_edge + 2)
                    @(negedge reg_clk);
                host_abort = 1'b1;
                while (reg_edges < reset_edge + 3)
                    @(negedge reg_clk);
                reg_rst_n <= 1'b1;
            end
        join
        swept_acknowledged = acknowledged;
        if (acknowledged)
            sweep_acknowledged++;
        else
            sweep_dropped++;
        if (acknowledged && error)
            fail("transfer refused around a register reset");
        if (acknowledged && !error && kind == 2 && value !== old_value)
            fail("knot read around a register reset returned wrong data");

        // first access in the first cycle of normal operation (edge r + 2)
        while (reg_edges < reset_edge + 4 + 1)
            @(negedge reg_clk);
        host_free_time = $realtime;
        if (kind == 1) begin
            write_register(MAP_SELECT, 32'h0);
            write_register(MAP_TILE, 32'(tile));
            transfer(1'b0, MAP_DATA, 32'h0, error, low, acknowledged);
            transfer(1'b0, MAP_DATA, 32'h0, error, value, acknowledged);
            if ({value, low} !== old_word && {value, low} !== new_word)
                fail($sformatf("gain word %0d is %h after a register reset, neither old nor new", tile, {value, low}));
            else if (swept_acknowledged && {value, low} !== new_word && old_word !== new_word)
                fail("gain word not written by an acknowledged transfer");
            gain_map[tile] = {value, low};
            map_half = 1'b0;
            map_tile = (tile + 1) % TILES;
            pix_cycles(3 * background_line_pairs);
            gain_volatile[tile] = 1'b0;
        end else begin
            transfer(1'b0, address, 32'h0, error, value, acknowledged);
            if (error)
                fail("first access after a register reset refused");
            if (value !== old_value && !(write && value === new_value))
                fail($sformatf("knot is %h after a register reset, neither old %h nor new %h", value, old_value,
                               new_value));
            else if (write && swept_acknowledged && value !== new_value)
                fail("knot not written by an acknowledged transfer");
            pending_knot[2][step % 3][step % KNOTS] = int'(value);
            // the cut transfer must never complete late over a later write
            write_register(address, old_value ^ 32'h0000_1111);
            reg_cycles(6);
            read_register(address, value);
        end
        expect_register(BRIDGE_STATUS, 32'h0, 32'h2);
        context_text = "";
    endtask

    // A knot write whose request stays high through a register reset that
    // starts offset reg_clk cycles after it is raised: the request still
    // high when the reset ends is taken as a new transfer.
    int sweep_held = 0;

    task automatic held_register_reset(int offset, int step);
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        int          reset_edge;
        bit          error;
        bit          acknowledged;

        address   = knot_address(2, step % 3, step % KNOTS);
        old_value = 32'(pending_knot[2][step % 3][step % KNOTS]);
        new_value = (old_value ^ 32'(rng.range(1, 16383))) & knot_mask(2);
        context_text = $sformatf("register reset %0d cycles after a held knot write", offset);
        reg_cycles(2);
        host_free_time = -1.0;
        reset_edge = 0;
        fork
            begin
                transfer(1'b1, address, new_value, error, value, acknowledged);
            end
            begin
                reg_cycles(offset + 1);
                reg_rst_n <= 1'b0;
                reset_edge = reg_edges + 1;
                while (reg_edges < reset_edge + 3)
                    @(negedge reg_clk);
                reg_rst_n <= 1'b1;
            end
        join
        if (!acknowledged || error)
            fail($sformatf("held request answered with acknowledge %b, reg_error %b", acknowledged, error));
        if (host_done_edge > reset_edge + 1)
            sweep_held++;
        reg_cycles(2);
        host_free_time = $realtime;
        pending_knot[2][step % 3][step % KNOTS] = int'(new_value);
        read_register(address, value);
        expect_register(BRIDGE_STATUS, 32'h0, 32'h2);
        context_text = "";
    endtask

    task automatic test_register_reset();
        int degamma_knot [KNOTS];
        int regamma_knot [KNOTS];
        logic [31:0] value;
        bit error;
        bit acknowledged;
        bit cut;
        int line_pairs;

        gamma_curves(degamma_knot, regamma_knot);
        write_curves(degamma_knot, regamma_knot);
        for (int color = 0; color < 3; color++)
            for (int i = 0; i < KNOTS; i++)
                write_register(knot_address(2, color, i), 32'(rng.below(16384)));
        pending_knot_known[2] = 1'b1;
        load_gain_rows(8, 1);
        background_line_pairs  = 76;
        background_frame_lines = 130;
        write_register(WINDOW_X, 32'd12);
        write_register(WINDOW_Y, 32'd2);
        write_register(CONTROL, 32'd1);
        commit();
        line_pairs = 76;

        // TRANSFER_CUT set by a pixel reset that overtakes transfers
        cut = 1'b0;
        for (int attempt = 0; attempt < 12 && !cut; attempt++) begin
            fork
                begin
                    pix_cycles(attempt);
                    pixel_reset(reset_cycles());
                end
                begin
                    transfer(1'b1, knot_address(2, 0, 0), 32'(pending_knot[2][0][0]), error, value, acknowledged);
                end
            join
            settle_after_pixel_reset();
            transfer(1'b0, BRIDGE_STATUS, 32'h0, error, value, acknowledged);
            cut = value[TRANSFER_CUT];
        end
        if (!cut)
            fail("no pixel reset during a transfer set TRANSFER_CUT");
        reset_pixel_model();

        // --- register reset alone in mid-traffic: the stream is untouched
        write_register(WINDOW_X, 32'd12);
        write_register(WINDOW_Y, 32'd2);
        write_register(CONTROL, 32'd1);
        commit();

        // write-one-to-clear of BRIDGE_STATUS is taken while a commit is pending
        expect_register(BRIDGE_STATUS, 32'h2, 32'h3);
        expect_register(STATUS, 32'h1, 32'h1);
        write_register(BRIDGE_STATUS, 32'h1 << TRANSFER_CUT);
        expect_register(BRIDGE_STATUS, 32'h0, 32'h3);
        expect_register(STATUS, 32'h1, 32'h1);
        // Only tile rows 0 to 7 hold known gains, so a pixel reset cuts the
        // frame once their lines have left, and the commit is written again.
        fork
            push_frame(line_pairs, legal_lines(), 4, MODE_MODEL, 12);
            begin
                pix_cycles(300 + rng.below(300));
                @(negedge reg_clk);
                register_reset(4);
                reg_cycles(2);
                host_free_time = $realtime;
                expect_register(ID, ID_VALUE);
                expect_register(BRIDGE_STATUS, 32'h0);
                read_register(WINDOW_X, value);
                read_register(CONTROL, value);
                read_register(knot_address(0, 1, 9), value);
                read_register(STATUS, value);
            end
        join
        until_pix_edge(tag_edge[12] + 36 * (line_pairs + 4));
        cut_frame();
        write_register(WINDOW_X, 32'd12);
        write_register(WINDOW_Y, 32'd2);
        write_register(CONTROL, 32'd1);
        commit();
        wait_flight_empty();

        // --- register reset in each cycle of a transfer
        start_background();
        for (int kind = 0; kind < 4; kind++)
            for (int offset = -1; offset <= (kind < 3 ? 9 : 4); offset++)
                if (kind < 3)
                    swept_register_reset(kind, offset, offset + 1 + 20 * kind);
                else
                    held_register_reset(offset, offset + 60);
        stop_background();
        wait_flight_empty();
        if (sweep_held == 0)
            fail("no request was held through a register reset");
        $display("INFO register reset sweep: %0d transfers acknowledged, %0d never acknowledged", sweep_acknowledged,
                 sweep_dropped);
        if (sweep_acknowledged == 0 || sweep_dropped == 0)
            fail("the register reset sweep missed an outcome");

        // --- both resets together from random states
        for (int round = 0; round < 6; round++) begin
            int pixel_start;
            int register_start;
            int pixel_length;
            int register_length;
            logic [15:0] address;
            logic [31:0] old_value;
            logic [31:0] new_value;
            write_register(WINDOW_X, 32'd12);
            write_register(WINDOW_Y, 32'd2);
            write_register(CONTROL, 32'd1);
            commit();
            address   = knot_address(2, round % 3, 5 + round);
            old_value = 32'(pending_knot[2][round % 3][5 + round]);
            new_value = old_value ^ 32'h0000_0F0F;
            pixel_start     = rng.below(40);
            register_start  = rng.below(10);
            pixel_length    = reset_cycles() + (round % 2 == 0 ? 0 : rng.below(20));
            register_length = 4 + (round % 2 == 0 ? 0 : rng.below(4));
            fork
                begin
                    push_frame(line_pairs, 10, 4, MODE_MODEL);
                    push_idle(30);
                end
                begin
                    pix_cycles(200 + rng.below(300));
                    fork
                        begin
                            transfer(1'b1, address, new_value, error, value, acknowledged);
                        end
                        begin
                            pix_cycles(pixel_start);
                            pixel_reset(pixel_length);
                        end
                        begin
                            int reset_edge;
                            reg_cycles(register_start);
                            reg_rst_n <= 1'b0;
                            reset_edge = reg_edges + 1;
                            while (reg_edges < reset_edge + 2)
                                @(negedge reg_clk);
                            host_abort = 1'b1;
                            while (reg_edges < reset_edge + register_length - 1)
                                @(negedge reg_clk);
                            reg_rst_n <= 1'b1;
                            @(negedge reg_clk);
                        end
                    join
                end
            join
            wait_flight_empty();
            reset_pixel_model();
            reg_cycles(2);
            host_free_time = $realtime;
            expect_register(ID, ID_VALUE);
            settle_after_pixel_reset();
            expect_register(BRIDGE_STATUS, 32'h0, 32'h1);
            expect_register(STATUS, 32'h0);
            expect_register(CONTROL, 32'h0);
            transfer(1'b0, address, 32'h0, error, value, acknowledged);
            if (error || (value !== old_value && value !== new_value))
                fail($sformatf("knot %h is %h after both resets, neither old %h nor new %h", address, value,
                               old_value, new_value));
            pending_knot[2][round % 3][5 + round] = int'(value);
            write_register(address, old_value ^ 32'h0000_2222);
            reg_cycles(8);
            read_register(address, value);
            read_register(knot_address(0, round % 3, 11), value);
            write_register(MAP_SELECT, 32'h0);
            write_register(MAP_TILE, 32'(rng.below(200)));
            read_register(MAP_DATA, value);
            read_register(MAP_DATA, value);
        end

        // corrected frames still match after all resets, over the loaded rows
        write_register(WINDOW_X, 32'd12);
        write_register(WINDOW_Y, 32'd2);
        write_register(CONTROL, 32'd1);
        commit();
        push_frame(line_pairs, legal_lines(), 4, MODE_MODEL, 13);
        while (!tag_edge.exists(13))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[13] + 36 * (line_pairs + 4));
        cut_frame();
    endtask

    // ========================================================================
    // Test: correction, window at its last column origin
    // ========================================================================

    // Lines of 2,048 pairs with the window ending at pair 1,085. Two window
    // lines show the whole line, then a reset cuts the frame.
    task automatic test_window_limits();
        int checked_before;
        int unchecked_before;

        write_register(WINDOW_X, 32'h7FC);
        write_register(WINDOW_Y, 32'd0);
        write_register(CONTROL, 32'd1);
        commit();
        context_text     = "window at x = 2044 in lines of 2048 pairs";
        checked_before   = pairs_model_checked;
        unchecked_before = pairs_unchecked;
        push_frame(2048, 3, 0, MODE_MODEL, 500);
        while (!tag_edge.exists(500))
            @(negedge pix_clk);
        until_pix_edge(tag_edge[500] + 2 * 2048 + 12);
        cut_frame();
        if (pairs_model_checked - checked_before < 2 * 64 || pairs_unchecked != unchecked_before)
            fail($sformatf("%0d window pairs checked and %0d unchecked, 128 checked expected",
                           pairs_model_checked - checked_before, pairs_unchecked - unchecked_before));
        context_text = "";
    endtask

    // ========================================================================
    // Test: window origin, frames after a frame that breaks the rules
    // ========================================================================

    function automatic string break_name(int kind);
        case (kind)
            0:       return "lines of 7 pairs";
            1:       return "lines one pair short of rule S1";
            2:       return "its end after window line 5";
            default: return "its end after window line 7";
        endcase
    endfunction

    // A dry pass of two unmarked frames through the rule checker, one with
    // short lines and one that ends inside the window. The checker state is
    // put back afterwards, so the stream's own frames are judged as before.
    task automatic rule_checker_check();
        bit saved_open;
        int saved [11];
        int short_lines;
        int short_frame;

        saved_open = rule_frame_open;
        saved = '{rule_window_x, rule_window_y, rule_lines, rule_line_pairs, rule_pairs, rule_window_edge,
                  rule_last_edge, rule_frames, rule_marked, rule_seen, active_window_x};
        active_window_x  = 8;
        rule_frame_open  = 1'b0;
        rule_window_edge = -100;
        rule_dry         = 1'b1;

        rule_dry_count = 0;
        for (int line = 0; line < active_window_y + 128; line++)
            for (int column = 0; column < 7; column++)
                rule_pair(line == 0 && column == 0, column == 0, column, line, line * 8 + column);
        rule_frame_end();
        short_lines = rule_dry_count;

        rule_dry_count = 0;
        for (int line = 0; line < active_window_y + 10; line++)
            for (int column = 0; column < 68; column++)
                rule_pair(line == 0 && column == 0, column == 0, column, line, line * 69 + column);
        rule_frame_end();
        short_frame = rule_dry_count;

        rule_dry         = 1'b0;
        rule_frame_open  = saved_open;
        rule_window_x    = saved[0];
        rule_window_y    = saved[1];
        rule_lines       = saved[2];
        rule_line_pairs  = saved[3];
        rule_pairs       = saved[4];
        rule_window_edge = saved[5];
        rule_last_edge   = saved[6];
        rule_frames      = saved[7];
        rule_marked      = saved[8];
        rule_seen        = saved[9];
        active_window_x  = saved[10];
        if (short_lines == 0)
            fail("the stream rule checker passes an unmarked frame of 7-pair lines");
        if (short_frame == 0)
            fail("the stream rule checker passes an unmarked frame that ends inside the window");
    endtask

    // Frame B breaks a rule, so its window pairs go unchecked, and frame C
    // after it must be corrected from tile (0, 0) on. Frame C is cut by a
    // reset once three window lines have left, except in the first round,
    // where frames A and C are whole.
    task automatic test_broken_frames();
        int positions [4][2] = '{'{8, 4}, '{0, 4}, '{8, 0}, '{0, 0}};
        int window_x;
        int window_y;
        int line_pairs;
        int hblank;
        int broken_pairs;
        int broken_lines;
        int broken_hblank;
        int checked_before;
        int tag;
        bit whole;

        rule_checker_check();
        tag = 400;
        foreach (positions[p])
            for (int kind = 0; kind < 4; kind++) begin
                window_x   = positions[p][0];
                window_y   = positions[p][1];
                line_pairs = (window_x + 128) / 2;
                hblank     = window_x == 0 ? 3 : 0;
                whole      = p == 0 && kind == 0;

                broken_pairs  = kind == 0 ? 7 : kind == 1 ? line_pairs - 1 : line_pairs;
                broken_lines  = kind == 2 ? window_y + 6 : kind == 3 ? window_y + 8 : window_y + 128;
                broken_hblank = kind == 0 && window_x != 0 ? 1 : hblank;

                write_register(WINDOW_X, 32'(window_x));
                write_register(WINDOW_Y, 32'(window_y));
                write_register(CONTROL, 32'd1);
                commit();
                context_text   = $sformatf("window (%0d, %0d), frame after one with %s", window_x, window_y,
                                           break_name(kind));
                checked_before = pairs_model_checked;
                if (whole) begin
                    push_frame(line_pairs, window_y + 128, hblank);
                    push_idle(8);
                end
                push_frame(broken_pairs, broken_lines, broken_hblank, MODE_ANY, 0, 0, kind < 2 ? 1 << 1 : 1 << 3);
                push_idle(8);
                push_frame(line_pairs, window_y + 128, hblank, MODE_MODEL, tag);
                if (whole) begin
                    push_idle(8);
                    wait_flight_empty();
                end else begin
                    while (!tag_edge.exists(tag))
                        @(negedge pix_clk);
                    until_pix_edge(tag_edge[tag] + (window_y + 3) * (line_pairs + hblank) + 12);
                    cut_frame();
                end
                if (pairs_model_checked - checked_before < 3 * 64)
                    fail($sformatf("only %0d window pairs of frames A and C checked", pairs_model_checked - checked_before));
                tag++;
            end
        context_text = "";
    endtask

    // ========================================================================
    // Test: stress, gain update start against the next frame start
    // ========================================================================

    function automatic string map_name(int map);
        case (map)
            MAP_GAIN: return "gain";
            1:        return "stress red";
            2:        return "stress green";
            default:  return "stress blue";
        endcase
    endfunction

    task automatic load_random_maps();
        logic [63:0] words[];
        words = new[TILES];
        for (int i = 0; i < TILES; i++)
            words[i] = random_gain_word(1024, 12287, 64);
        load_gain_tiles(0, TILES, words);
        for (int color = 0; color < 3; color++) begin
            write_register(MAP_SELECT, 32'(MAP_STRESS_RED + color));
            write_register(MAP_TILE, 32'h0);
            for (int i = 0; i < TILES; i++)
                write_register(MAP_DATA, rng.next());
        end
    endtask

    // Words of one map read back against the words the bench wrote. A word
    // that differs is reported once and then taken as read.
    task automatic check_map_words(int map, int first, int count);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected;
        bit          error;
        bit          acknowledged;
        int          tile;

        write_register(MAP_SELECT, 32'(map));
        write_register(MAP_TILE, 32'(first));
        for (int i = 0; i < count; i++) begin
            tile = (first + i) % TILES;
            transfer(1'b0, MAP_DATA, 32'h0, error, low, acknowledged);
            high = 32'h0;
            if (map == MAP_GAIN)
                transfer(1'b0, MAP_DATA, 32'h0, error, high, acknowledged);
            if (error) begin
                fail($sformatf("read of %s tile %0d refused", map_name(map), tile));
            end else if (map == MAP_GAIN) begin
                expected = gain_map[tile];
                if (!gain_known[tile])
                    fail($sformatf("gain tile %0d has no model", tile));
                else if ({high, low} !== expected)
                    fail($sformatf("gain tile %0d loaded %h reads back %h", tile, expected, {high, low}));
                gain_map[tile] = {high, low};
            end else begin
                if (!stress_known[map - 1][tile])
                    fail($sformatf("%s tile %0d has no model", map_name(map), tile));
                else if (low !== stress_map[map - 1][tile])
                    fail($sformatf("%s tile %0d loaded %0d reads back %0d", map_name(map), tile,
                                   stress_map[map - 1][tile], low));
                stress_map[map - 1][tile] = low;
            end
        end
        map_tile = (first + count) % TILES;
        map_half = 1'b0;
    endtask

    // Window at the last line origin, in a frame just long enough for it.
    // Lines ahead of the window go without blanking. The maps for the
    // update tests are loaded meanwhile, and must be done before the window,
    // whose gains they are.
    task automatic last_line_window();
        int checked_before;
        int unchecked_before;
        int window_edge;

        write_register(WINDOW_X, 32'd0);
        write_register(WINDOW_Y, 32'd4095);
        write_register(CONTROL, 32'd1);
        commit();
        context_text     = "window at y = 4095 in a frame of 4223 lines";
        checked_before   = pairs_model_checked;
        unchecked_before = pairs_unchecked;
        for (int line = 0; line < 4095 + 128; line++) begin
            for (int column = 0; column < 64; column++)
                push_cycle(1'b1, column == 0, line == 0 && column == 0, random_codes(), MODE_MODEL, '0,
                           line == 0 && column == 0 ? 501 : 0);
            if (line >= 4095)
                push_idle(3);
        end
        push_idle(20);
        while (!tag_edge.exists(501))
            @(negedge pix_clk);
        window_edge = tag_edge[501] + 4095 * 64;
        load_random_maps();
        if (pix_edges >= window_edge)
            fail("stimulus: the map load ran into the window lines");
        wait_flight_empty();
        if (pairs_model_checked - checked_before != 128 * 64 || pairs_unchecked != unchecked_before)
            fail($sformatf("%0d window pairs checked and %0d unchecked, 8192 checked expected",
                           pairs_model_checked - checked_before, pairs_unchecked - unchecked_before));
        context_text = "";
    endtask

    localparam int EDGE_PAIRS = 74;
    localparam int EDGE_LINES = 129;

    // Stress frames back to back, each followed by the next frame start at
    // a swept number of idle cycles after its last pair. Weights and step
    // are 0, so no map word may change, whatever the update does. Each
    // point reads a share of the gain map, and the stress map is read
    // whole afterwards.
    task automatic update_start_sweep();
        int          gaps [10] = '{32, 31, 33, 34, 35, 36, 37, 38, 39, 41};
        bit          cut [10];
        int          last_edge;
        int          start_edge;
        int          share;
        logic [31:0] status;

        write_register(WINDOW_X, 32'd20);
        write_register(WINDOW_Y, 32'd1);
        write_register(CONTROL, 32'd1);
        write_register(ACTIVE_LINES, 32'(EDGE_LINES));
        write_register(STRESS_CONTROL, 32'd1);
        write_register(STRESS_INTERVAL, 32'd1);
        write_register(AGING_WEIGHT, 32'd0);
        write_register(GAIN_STEP, 32'd0);
        commit();

        // queued at once, so that every gap is exact
        foreach (gaps[i]) begin
            push_frame(EDGE_PAIRS, EDGE_LINES, 1, MODE_MODEL, 300 + i);
            push_idle(gaps[i] - 1);
        end
        push_frame(EDGE_PAIRS, EDGE_LINES, 1, MODE_MODEL, 300 + $size(gaps));
        push_idle(40);

        foreach (gaps[i]) begin
            context_text = $sformatf("frame start %0d edges after the last pair of a stress frame", gaps[i] + 1);
            while (!tag_edge.exists(301 + i))
                @(negedge pix_clk);
            start_edge = tag_edge[301 + i];
            last_edge  = tag_edge[300 + i] + EDGE_LINES * (EDGE_PAIRS + 1) - 2;
            if (start_edge - last_edge != gaps[i] + 1)
                fail($sformatf("stimulus: frame start taken %0d edges after the last pair", start_edge - last_edge));
            until_pix_edge(start_edge + 40);
            read_status(status);
            cut[i] = status[UPDATE_CUT];
            if (cut[i])
                write_register(STATUS, 32'h1 << UPDATE_CUT);
            $display("INFO %s: UPDATE_CUT %b", context_text, cut[i]);

            // The tap sees the last pair after edge last + 6, so its 32 idle
            // cycles end after edge last + 38, and the update starts at the
            // next edge at the earliest.
            if (cut[i] && start_edge <= last_edge + 38)
                fail("UPDATE_CUT set by a frame start taken before the update could start");
            if (!cut[i] && start_edge >= last_edge + 42)
                fail("UPDATE_CUT clear after a frame start taken while the update ran");

            until_pix_edge(start_edge + 20 * (EDGE_PAIRS + 1));
            for (int map = 1; map <= 3; map++)
                check_map_words(map, 0, 2);
            share = TILES / $size(gaps);
            context_text = "gain map in the sweep, after the frame 33 edges after a stress frame";
            check_map_words(MAP_GAIN, i * share, i == $size(gaps) - 1 ? TILES - i * share : share);
            if (tag_edge.exists(302 + i))
                fail("stimulus: the reads ran into the next frame");
        end
        context_text = "";

        foreach (gaps[i])
            foreach (gaps[j])
                if (gaps[i] < gaps[j] && cut[i] && !cut[j])
                    fail($sformatf("UPDATE_CUT set by a frame start %0d edges after the last pair, clear at %0d",
                                   gaps[i] + 1, gaps[j] + 1));
        wait_flight_empty();
        wait_status_clear(32'h1 << MAPS_BUSY | 32'h1 << UPDATE_RUNNING);
        expect_register(STATUS, 32'h0, 32'h1 << UPDATE_CUT);
    endtask

    // Stress saturates at these settings (s = 65535), so the update reads
    // only the last two efficiency knots of each color.
    task automatic write_update_settings(int step);
        for (int color = 0; color < 3; color++) begin
            write_register(knot_address(2, color, KNOTS - 2), 32'(rng.range(4096, 12287)));
            write_register(knot_address(2, color, KNOTS - 1), 32'(rng.range(4096, 12287)));
        end
        write_register(MATCH_RED, 32'(rng.range(3000, 6000)));
        write_register(MATCH_GREEN, 32'(rng.range(3000, 6000)));
        write_register(MATCH_BLUE, 32'(rng.range(3000, 6000)));
        write_register(GAIN_STEP, 32'(step));
    endtask

    // A stress frame, then a frame with other update settings that is not a
    // stress frame, taken 33 edges after the last pair: before the update
    // can start. No gain may change. Once MAPS_BUSY falls, a write of tile
    // 1023, the update's last, must stay.
    task automatic update_settings_frame();
        int          start_edge;
        int          last_edge;
        bit          written;
        bit          reported;
        logic [31:0] status;
        logic [63:0] word;

        // the frame count restarts, so the first frame is a stress frame
        cut_frame();
        write_register(WINDOW_X, 32'd16);
        write_register(WINDOW_Y, 32'd0);
        write_register(CONTROL, 32'd1);
        write_register(ACTIVE_LINES, 32'd128);
        write_register(STRESS_CONTROL, 32'd1);
        write_register(STRESS_INTERVAL, 32'd2);
        write_register(AGING_WEIGHT, 32'd0);
        write_update_settings(rng.range(20, 90));
        commit();
        push_frame(72, 128, 1, MODE_MODEL, 320);
        push_idle(31);
        push_frame(72, 128, 1, MODE_MODEL, 321);
        push_idle(40);

        // pending writes wait until the commit has loaded at R7
        while (!tag_edge.exists(320))
            @(negedge pix_clk);
        pix_cycles(20);
        write_update_settings(rng.range(100, 255));
        commit();
        while (!tag_edge.exists(321))
            @(negedge pix_clk);
        start_edge = tag_edge[321];
        last_edge  = tag_edge[320] + 128 * 73 - 2;
        if (start_edge - last_edge != 33)
            fail($sformatf("stimulus: frame start taken %0d edges after the last pair", start_edge - last_edge));

        context_text = "frame 33 edges after a stress frame, with other update settings";
        written  = 1'b0;
        reported = 1'b0;
        until_pix_edge(start_edge + 8);
        while (pix_edges < start_edge + 128 * 73) begin
            read_status(status);
            if (!status[MAPS_BUSY] && status[UPDATE_RUNNING] && !reported) begin
                fail($sformatf("MAPS_BUSY clear while the gain update runs (STATUS %h)", status));
                reported = 1'b1;
            end
            if (!status[MAPS_BUSY] && !written) begin
                word = random_gain_word(1024, 12287, 64);
                gain_volatile[TILES - 1] = 1'b1;
                write_register(MAP_SELECT, 32'(MAP_GAIN));
                write_register(MAP_TILE, 32'(TILES - 1));
                write_register(MAP_DATA, word[31:0]);
                write_register(MAP_DATA, word[63:32]);
                written = 1'b1;
            end
        end
        if (!written)
            fail("MAPS_BUSY set throughout a frame that is not a stress frame");
        wait_flight_empty();
        gain_volatile[TILES - 1] = 1'b0;
        read_status(status);
        if (status[UPDATE_CUT])
            fail("UPDATE_CUT set though the frame start came before the update could start");
        if (status[MAPS_BUSY] || status[UPDATE_RUNNING])
            fail($sformatf("STATUS %h after a frame that is not a stress frame", status));
        context_text = "";
    endtask

    task automatic test_update_start();
        // The case ends on a stress frame without its update, so the maps
        // stay busy until a reset.
        cut_frame();
        last_line_window();
        update_settings_frame();
        update_start_sweep();
        for (int map = 1; map <= 3; map++)
            check_map_words(map, 0, TILES);
    endtask

    // ========================================================================
    // Run control
    // ========================================================================

    task automatic finish_bench();
        $display("FIGURE latency_cycles %0d", max_latency);
        $display("INFO %0d pairs in, %0d out, %0d corrected (%0d checked by the bench model, %0d unchecked), %0d frames, %0d transfers, longest transfer %0d cycles, %0d pix_clk cycles",
                 pairs_taken, pairs_out, pairs_corrected, pairs_model_checked, pairs_unchecked, rule_frames, transfers,
                 max_transfer_cycles, pix_edges);
        if (error_count == 0 && pairs_out == 0) begin
            error_count = 1;
            first_error = "no pair left the block";
        end
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
        $finish;
    endtask

    real watchdog_ns = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        // about three times the longest run of each test
        case (test_name)
            "unit_gain":                          watchdog_ns = 2.0e6;
            "workload", "passthrough":            watchdog_ns = 8.0e6;
            "registers", "pixel_reset":           watchdog_ns = 12.0e6;
            "stress":                             watchdog_ns = 27.0e6;
            default:                              watchdog_ns = 8.0e6;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
                finish_bench();
            end
        join_none
        power_on_reset();
        $display("INFO test %s seed %0d, pix_clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, pix_period,
                 reg_phase);
        case (test_name)
            "workload":      test_workload();
            "passthrough":   test_passthrough();
            "unit_gain":     test_unit_gain();
            "correction": begin
                test_case("correction");
                test_window_limits();
            end
            "window_origin": begin
                test_case("window_origin");
                test_broken_frames();
            end
            "commit": begin
                test_case("commit");
                test_commit_edge();
            end
            "stress": begin
                test_case("stress");
                test_update_start();
            end
            "gain_accuracy": test_case("gain_accuracy");
            "registers": begin
                test_registers();
                test_map_ports();
            end
            "pixel_reset":   test_pixel_reset();
            "frame_start":   test_frame_start();
            "register_reset": test_register_reset();
            default:         fail({"unknown test ", test_name});
        endcase
        wait_flight_empty();
        rule_frame_end();
        finish_bench();
    end

endmodule
