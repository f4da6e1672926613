// ============================================================================
// udcc_tb_pkg.sv : testbench arithmetic model and register map
// ============================================================================

package udcc_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int KNOTS    = 33;
    localparam int SEGMENTS = KNOTS - 1;
    localparam int TILES    = 1024;
    localparam int LATENCY  = 10;

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------

    localparam logic [15:0] ID               = 16'h0000;
    localparam logic [15:0] BRIDGE_STATUS    = 16'h0001;
    localparam logic [15:0] CONTROL          = 16'h0010;
    localparam logic [15:0] WINDOW_X         = 16'h0011;
    localparam logic [15:0] WINDOW_Y         = 16'h0012;
    localparam logic [15:0] ACTIVE_LINES     = 16'h0013;
    localparam logic [15:0] STRESS_CONTROL   = 16'h0018;
    localparam logic [15:0] STRESS_INTERVAL  = 16'h0019;
    localparam logic [15:0] AGING_WEIGHT     = 16'h001A;
    localparam logic [15:0] ACCUMULATE_SHIFT = 16'h001B;
    localparam logic [15:0] STRESS_SHIFT     = 16'h001C;
    localparam logic [15:0] GAIN_STEP        = 16'h001D;
    localparam logic [15:0] MATCH_RED        = 16'h001E;
    localparam logic [15:0] MATCH_GREEN      = 16'h001F;
    localparam logic [15:0] MATCH_BLUE       = 16'h0020;
    localparam logic [15:0] COMMIT           = 16'h0030;
    localparam logic [15:0] STATUS           = 16'h0031;
    localparam logic [15:0] PARITY_ERRORS    = 16'h0032;
    localparam logic [15:0] DEGAMMA          = 16'h0100;
    localparam logic [15:0] REGAMMA          = 16'h0200;
    localparam logic [15:0] EFFICIENCY       = 16'h0300;
    localparam logic [15:0] MAP_SELECT       = 16'h0400;
    localparam logic [15:0] MAP_TILE         = 16'h0401;
    localparam logic [15:0] MAP_DATA         = 16'h0402;

    localparam logic [31:0] ID_VALUE = 32'h55444343;

    // STATUS bits
    localparam int COMMIT_PENDING = 0;
    localparam int POSITION_KNOWN = 1;
    localparam int STRESS_FRAME   = 2;
    localparam int MAPS_BUSY      = 3;
    localparam int UPDATE_RUNNING = 4;
    localparam int UPDATE_CUT     = 8;
    localparam int FETCH_PARITY   = 9;

    // BRIDGE_STATUS bits
    localparam int PIXEL_IN_RESET = 0;
    localparam int TRANSFER_CUT   = 1;

    // MAP_SELECT values
    localparam int MAP_GAIN       = 0;
    localparam int MAP_STRESS_RED = 1;
    localparam int RAW_PARITY     = 8;

    // ------------------------------------------------------------------------
    // Control registers: pending, reset value and readable bits
    // ------------------------------------------------------------------------

    function automatic bit is_control_pending(logic [15:0] address);
        return (address >= CONTROL && address <= ACTIVE_LINES) ||
               (address >= STRESS_CONTROL && address <= MATCH_BLUE);
    endfunction

    function automatic logic [31:0] control_mask(logic [15:0] address);
        case (address)
            CONTROL:          return 32'h0000_0001;
            WINDOW_X:         return 32'h0000_07FC;
            WINDOW_Y:         return 32'h0000_0FFF;
            ACTIVE_LINES:     return 32'h0000_0FFF;
            STRESS_CONTROL:   return 32'h0000_0001;
            STRESS_INTERVAL:  return 32'h0000_FFFF;
            AGING_WEIGHT:     return 32'h00FF_FFFF;
            ACCUMULATE_SHIFT: return 32'h0000_001F;
            STRESS_SHIFT:     return 32'h0000_001F;
            GAIN_STEP:        return 32'h0000_00FF;
            MATCH_RED:        return 32'h0000_3FFF;
            MATCH_GREEN:      return 32'h0000_3FFF;
            MATCH_BLUE:       return 32'h0000_3FFF;
            default:          return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] control_reset(logic [15:0] address);
        case (address)
            ACTIVE_LINES:    return 32'd2400;
            STRESS_INTERVAL: return 32'd1;
            MATCH_RED:       return 32'd4096;
            MATCH_GREEN:     return 32'd4096;
            MATCH_BLUE:      return 32'd4096;
            default:         return 32'd0;
        endcase
    endfunction

    // curve 0 degamma, 1 regamma, 2 efficiency
    function automatic logic [15:0] knot_address(int curve, int color, int index);
        return 16'h0100 + 16'(curve * 16'h0100) + 16'(color * 16'h40) + 16'(index);
    endfunction

    function automatic logic [31:0] knot_mask(int curve);
        case (curve)
            0:       return 32'h0000_FFFF;
            1:       return 32'h0000_0FFF;
            default: return 32'h0000_3FFF;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Own generator, so that every simulator and every start state gives
    // the same stimulus for one seed.
    class random_source;
        logic [63:0] state;

        function new(int seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
            if (state == 0)
                state = 64'h1;
        endfunction

        function logic [31:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state[63:32];
        endfunction

        function int below(int limit);
            return int'(next() % 32'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Gain map words
    // ------------------------------------------------------------------------

    function automatic logic [63:0] gain_word(int gain_red, int offset_red, int gain_green, int offset_green,
                                              int gain_blue, int offset_blue);
        logic [63:0] word;
        word = '0;
        word[6:0]   = 7'(offset_red);
        word[20:7]  = 14'(gain_red);
        word[27:21] = 7'(offset_green);
        word[41:28] = 14'(gain_green);
        word[48:42] = 7'(offset_blue);
        word[62:49] = 14'(gain_blue);
        word[63]    = ^word[62:0];
        return word;
    endfunction

    function automatic void tile_terms(logic [63:0] word, int color, output int gain, output int offset);
        logic [13:0] field_gain;
        logic [6:0]  field_offset;
        if (^word) begin
            gain   = 4096;
            offset = 0;
            return;
        end
        case (color)
            0: begin field_gain = word[20:7];  field_offset = word[6:0];   end
            1: begin field_gain = word[41:28]; field_offset = word[27:21]; end
            default: begin field_gain = word[62:49]; field_offset = word[48:42]; end
        endcase
        gain   = int'(field_gain);
        offset = int'($signed(field_offset));
    endfunction

    // ------------------------------------------------------------------------
    // Curves
    // ------------------------------------------------------------------------

    function automatic int clamp(longint value, longint low, longint high);
        if (value < low)
            return int'(low);
        if (value > high)
            return int'(high);
        return int'(value);
    endfunction

    function automatic int degamma(int code, int knot[KNOTS]);
        int index;
        int fraction;
        longint difference;
        index      = code >> 5;
        fraction   = code & 31;
        difference = longint'(knot[index + 1]) - longint'(knot[index]);
        return clamp(longint'(knot[index]) + ((difference * fraction + 16) >>> 5), 0, 65535);
    endfunction

    // Sixteen octave bands: one segment in bands 0 to 7, two in 8 to 11 and
    // four in 12 to 15.
    function automatic longint regamma(int value, int knot[KNOTS]);
        int lead;
        int index;
        longint fraction;
        lead = 0;
        for (int bit_index = 1; bit_index < 16; bit_index++)
            if (value >= (1 << bit_index))
                lead = bit_index;
        if (value < 2) begin
            index    = 0;
            fraction = longint'(value) << 13;
        end else if (lead <= 7) begin
            index    = lead;
            fraction = longint'(value & ((1 << lead) - 1)) << (14 - lead);
        end else if (lead <= 11) begin
            index    = 2 * lead - 8 + ((value >> (lead - 1)) & 1);
            fraction = longint'(value & ((1 << (lead - 1)) - 1)) << (15 - lead);
        end else begin
            index    = 4 * lead - 32 + ((value >> (lead - 2)) & 3);
            fraction = longint'(value & ((1 << (lead - 2)) - 1)) << (16 - lead);
        end
        return longint'(knot[index]) * 16384 + (longint'(knot[index + 1]) - longint'(knot[index])) * fraction;
    endfunction

    // linear value at which regamma knot i sits
    function automatic longint regamma_position(int index);
        int band;
        if (index == 0)
            return 0;
        if (index <= 7)
            return longint'(1) << index;
        if (index <= 15) begin
            band = (index + 8) / 2;
            return (longint'(1) << band) + longint'((index + 8) % 2) * (longint'(1) << (band - 1));
        end
        band = (index + 32) / 4;
        return (longint'(1) << band) + longint'((index + 32) % 4) * (longint'(1) << (band - 2));
    endfunction

    function automatic void gamma_curves(output int degamma_knot[KNOTS], output int regamma_knot[KNOTS]);
        real position;
        for (int i = 0; i < KNOTS; i++) begin
            degamma_knot[i] = (i == KNOTS - 1) ? 65535 : int'($floor(65535.0 * ((real'(i) / 32.0) ** 2.2) + 0.5));
            position        = real'(regamma_position(i)) / 65535.0;
            if (position > 1.0)
                position = 1.0;
            regamma_knot[i] = clamp(longint'($floor(4096.0 * (position ** (1.0 / 2.2)) + 0.5)), 0, 4095);
        end
    endfunction

    function automatic void linear_curves(output int degamma_knot[KNOTS], output int regamma_knot[KNOTS]);
        for (int i = 0; i < KNOTS; i++) begin
            degamma_knot[i] = clamp(longint'(i) * 2048, 0, 65535);
            regamma_knot[i] = clamp((regamma_position(i) * 4092 + 32768) / 65536, 0, 4095);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bilinear weights
    // ------------------------------------------------------------------------

    // place 0 to 3 within the tile: the two tiles used and their weights
    function automatic void tile_weights(int tile, int place, output int first, output int second,
                                         output int weight_first, output int weight_second);
        case (place)
            0: begin first = tile - 1; second = tile; weight_first = 3; weight_second = 5; end
            1: begin first = tile - 1; second = tile; weight_first = 1; weight_second = 7; end
            2: begin first = tile; second = tile + 1; weight_first = 7; weight_second = 1; end
            default: begin first = tile; second = tile + 1; weight_first = 5; weight_second = 3; end
        endcase
        if (first < 0)
            first = 0;
        if (second > 31)
            second = 31;
    endfunction

    // ------------------------------------------------------------------------
    // Pair packing
    // ------------------------------------------------------------------------

    function automatic int lane_code(logic [59:0] codes, int lane);
        return int'(codes[lane * 10 +: 10]);
    endfunction

endpackage
