// ============================================================================
// udcc_map_access.sv : indirect map access and macro port arbitration
// ============================================================================

module udcc_map_access (
    input  logic                      pix_clk,
    input  logic                      pix_reset,

    // access from the responder
    input  logic                      map_request,
    input  logic                      access_write,
    input  logic [1:0]                access_address,
    input  logic [31:0]               access_write_data,
    output logic                      map_done,
    output logic                      map_error,
    output logic [31:0]               map_read_data,
    input  logic                      maps_busy,

    // gain update
    input  logic                      frame_start,
    input  logic                      update_owner,
    input  logic                      update_write_pending,
    input  logic                      update_enable,
    input  logic                      update_write,
    input  logic                      update_bank,
    input  logic [8:0]                update_address,
    input  logic [63:0]               update_write_data,
    input  logic                      update_port0_soon,
    output logic                      update_write_wait,
    input  logic                      update_stress_read,
    input  logic                      update_stress_parity,
    input  logic [8:0]                update_stress_address,

    // stress accumulation
    input  logic                      accumulate_read,
    input  logic                      accumulate_read_parity,
    input  logic [8:0]                accumulate_read_address,
    input  logic                      accumulate_write,
    input  logic                      accumulate_write_parity,
    input  logic [8:0]                accumulate_write_address,
    input  logic [2:0][31:0]          accumulate_write_data,
    input  logic                      accumulate_port0_soon,

    // gain fetch, port 1 of the gain macros
    input  logic [1:0]                gain_read_enable,
    input  logic [1:0][8:0]           gain_read_address,
    output logic                      gain_write,
    output logic [9:0]                gain_write_tile,

    // gain macros, port 0, bank-indexed {high, low}
    output logic [1:0]                gain_enable0,
    output logic [1:0]                gain_write0,
    output logic [1:0][8:0]           gain_address0,
    output logic [1:0][63:0]          gain_write_data0,
    input  logic [1:0][63:0]          gain_read_data0,

    // stress macros, indexed [color][tile row parity]
    output logic [2:0][1:0]           stress_enable0,
    output logic [2:0][1:0]           stress_write0,
    output logic [2:0][1:0][8:0]      stress_address0,
    output logic [2:0][1:0][31:0]     stress_write_data0,
    input  logic [2:0][1:0][31:0]     stress_read_data0,
    output logic [2:0][1:0]           stress_enable1,
    output logic [2:0][1:0][8:0]      stress_address1
);

    // ------------------------------------------------------------------------
    // Map registers
    // ------------------------------------------------------------------------

    localparam logic [1:0] MAP_GAIN = 2'd0;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_PORT,
        ACCESS,
        HOLD,
        CAPTURE
    } state_t;

    state_t      state;
    logic [1:0]  map_select;
    logic        raw_parity;
    logic [9:0]  map_tile;
    logic        high_half;
    logic [31:0] write_staging;
    logic [31:0] read_staging;

    // port 0 request of the register access
    logic        port_enable;
    logic        port_write;
    logic [1:0]  port_map;
    logic        port_parity;
    logic [8:0]  port_address;
    logic [63:0] port_data;

    logic        data_address;
    logic        gain_selected;
    logic [63:0] gain_word;
    logic        port_gain;
    logic        port_busy_now;
    logic        port_soon;
    logic        port_done;
    logic [1:0]  port_color;

    assign data_address  = (access_address == 2'd2);
    assign gain_selected = (map_select == MAP_GAIN);
    assign port_gain     = (port_map == MAP_GAIN);
    assign port_color    = port_map - 2'd1;

    // The high half carries the parity bit, generated here unless RAW_PARITY
    // takes the written bit 31, so that a test can plant a parity error.
    assign gain_word = {raw_parity ? access_write_data[31] : ^{access_write_data[30:0], write_staging},
                        access_write_data[30:0], write_staging};

    // ------------------------------------------------------------------------
    // Register access sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            state       <= IDLE;
            map_select  <= '0;
            raw_parity  <= 1'b0;
            map_tile    <= '0;
            high_half   <= 1'b0;
            port_enable <= 1'b0;
            map_done    <= 1'b0;
            map_error   <= 1'b0;
        end else begin
            map_done  <= 1'b0;
            map_error <= 1'b0;

            case (state)
                IDLE: begin
                    if (map_request) begin
                        case (access_address)
                            2'd0: begin
                                map_done <= 1'b1;
                                if (access_write) begin
                                    map_select <= access_write_data[1:0];
                                    raw_parity <= access_write_data[8];
                                    high_half  <= 1'b0;
                                end
                            end

                            2'd1: begin
                                map_done <= 1'b1;
                                if (access_write) begin
                                    map_tile  <= access_write_data[9:0];
                                    high_half <= 1'b0;
                                end
                            end

                            default: begin
                                if (gain_selected && !high_half) begin
                                    if (access_write) begin
                                        map_done  <= 1'b1;
                                        high_half <= 1'b1;
                                    end else begin
                                        state <= WAIT_PORT;
                                    end
                                end else if (gain_selected && !access_write) begin
                                    map_done  <= 1'b1;
                                    high_half <= 1'b0;
                                    map_tile  <= map_tile + 10'd1;
                                end else begin
                                    state <= WAIT_PORT;
                                end
                            end
                        endcase
                    end
                end

                // A map write is refused while the maps are busy. A read
                // waits until port 0 is idle now and its users leave the next
                // two cycles free, so that no port is clocked in two
                // consecutive cycles and the data holds until it is taken.
                WAIT_PORT: begin
                    if (port_write && maps_busy) begin
                        map_done  <= 1'b1;
                        map_error <= 1'b1;
                        state     <= IDLE;
                    end else if (!port_busy_now && !port_soon) begin
                        port_enable <= 1'b1;
                        state       <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (port_done) begin
                        port_enable <= 1'b0;
                        if (port_write) begin
                            map_done  <= 1'b1;
                            high_half <= 1'b0;
                            map_tile  <= map_tile + 10'd1;
                            state     <= IDLE;
                        end else begin
                            state <= HOLD;
                        end
                    end
                end

                HOLD: begin
                    state <= CAPTURE;
                end

                CAPTURE: begin
                    map_done <= 1'b1;
                    if (port_gain) begin
                        high_half <= 1'b1;
                    end else begin
                        map_tile <= map_tile + 10'd1;
                    end
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // access fields, taken with the request
    always_ff @(posedge pix_clk) begin
        if (state == IDLE && map_request) begin
            port_write   <= access_write;
            port_map     <= map_select;
            port_parity  <= map_tile[5];
            port_address <= {map_tile[9:6], map_tile[4:0]};
            port_data    <= gain_selected ? gain_word : {32'd0, access_write_data};
        end
    end

    // staging
    always_ff @(posedge pix_clk) begin
        if (state == IDLE && map_request && data_address && access_write && gain_selected && !high_half) begin
            write_staging <= access_write_data;
        end
        if (state == CAPTURE && port_gain) begin
            read_staging <= gain_read_data0[port_parity][63:32];
        end
    end

    // response data
    always_ff @(posedge pix_clk) begin
        map_read_data <= 32'd0;
        if (state == IDLE && map_request && !access_write) begin
            case (access_address)
                2'd0:    map_read_data <= {23'd0, raw_parity, 6'd0, map_select};
                2'd1:    map_read_data <= {22'd0, map_tile};
                default: map_read_data <= read_staging;
            endcase
        end
        if (state == CAPTURE) begin
            if (port_gain) begin
                map_read_data <= gain_read_data0[port_parity][31:0];
            end else begin
                map_read_data <= stress_read_data0[port_color][port_parity];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port 0 of the gain macros
    // ------------------------------------------------------------------------

    // A write waits one cycle when the gain fetch reads the same word of the
    // same bank at the same edge.
    logic update_conflict;
    logic register_conflict;
    logic register_gain;
    logic register_stress;

    assign register_gain   = port_enable && port_gain;
    assign register_stress = port_enable && !port_gain;

    assign update_conflict   = update_write && gain_read_enable[update_bank]
                               && (gain_read_address[update_bank] == update_address);
    assign register_conflict = port_write && gain_read_enable[port_parity]
                               && (gain_read_address[port_parity] == port_address);
    assign update_write_wait = update_conflict;

    // The bank multiplexers and the write strobe follow the update's
    // schedule alone, and the frame start, which stops an update write, is
    // applied last to the enables, because it comes from R1 on the far side
    // of the block. A launch reads the gain word together with the stress
    // words, so update_stress_read marks it. The register access never holds
    // the port in a cycle that the update owns.
    logic update_write_now;
    logic update_read_hit;

    assign update_write_now = update_write_pending && !frame_start;
    assign update_read_hit  = gain_read_enable[update_bank]
                              && (gain_read_address[update_bank] == update_address);

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (update_owner && update_bank == bank[0]) begin
                gain_enable0[bank]     = (update_stress_read || update_write_now)
                                         && !(update_write_now && update_read_hit);
                gain_write0[bank]      = update_write_pending;
                gain_address0[bank]    = update_address;
                gain_write_data0[bank] = update_write_data;
            end else begin
                gain_enable0[bank]     = register_gain && port_parity == bank[0] && !register_conflict;
                gain_write0[bank]      = port_write;
                gain_address0[bank]    = port_address;
                gain_write_data0[bank] = port_data;
            end
        end
    end

    // Writes seen by the gain fetch. The update and the register access never
    // share a cycle, so the tile is taken from the writer without waiting for
    // the bank multiplexers.
    assign gain_write      = (update_write && !update_conflict) || (register_gain && port_write && !register_conflict);
    assign gain_write_tile = update_write ? {update_address[8:5], update_bank, update_address[4:0]}
                                          : {port_address[8:5], port_parity, port_address[4:0]};

    // ------------------------------------------------------------------------
    // Ports of the stress macros
    // ------------------------------------------------------------------------

    always_comb begin
        for (int color = 0; color < 3; color++) begin
            for (int parity = 0; parity < 2; parity++) begin
                if (accumulate_write && accumulate_write_parity == parity[0]) begin
                    stress_enable0[color][parity]     = 1'b1;
                    stress_write0[color][parity]      = 1'b1;
                    stress_address0[color][parity]    = accumulate_write_address;
                    stress_write_data0[color][parity] = accumulate_write_data[color];
                end else begin
                    stress_enable0[color][parity]     = register_stress && port_color == color[1:0]
                                                        && port_parity == parity[0];
                    stress_write0[color][parity]      = port_write;
                    stress_address0[color][parity]    = port_address;
                    stress_write_data0[color][parity] = port_data[31:0];
                end
                stress_enable1[color][parity]  = (accumulate_read && accumulate_read_parity == parity[0])
                                                 || (update_stress_read && update_stress_parity == parity[0]);
                stress_address1[color][parity] = accumulate_read ? accumulate_read_address
                                                                 : update_stress_address;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port state seen by the register access
    // ------------------------------------------------------------------------

    // The register access waits only while its own port is idle, so the busy
    // test takes the other user's request straight from its source. A gain
    // write that waits for the fetch is already covered by update_port0_soon,
    // so the wait term of the bank multiplexer stays off this path.
    always_comb begin
        if (port_gain) begin
            port_busy_now = update_enable && (update_bank == port_parity);
            port_soon     = update_port0_soon;
            port_done     = !register_conflict;
        end else begin
            port_busy_now = accumulate_write && (accumulate_write_parity == port_parity);
            port_soon     = accumulate_port0_soon;
            port_done     = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [1:0]      gain_enable0_previous;
    logic [2:0][1:0] stress_enable0_previous;
    logic [2:0][1:0] stress_enable1_previous;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            gain_enable0_previous   <= '0;
            stress_enable0_previous <= '0;
            stress_enable1_previous <= '0;
        end else begin
            gain_enable0_previous   <= gain_enable0;
            stress_enable0_previous <= stress_enable0;
            stress_enable1_previous <= stress_enable1;
        end
    end

    // A start from random state can look like an access in the previous
    // cycle, so the checks wait for the reset to set this mark. Two bits
    // matched one random start in four, so the mark is a 32-bit pattern.
    logic [31:0] reset_mark;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            reset_mark <= 32'h5a3c_c3a5;
        end
    end

    always_ff @(posedge pix_clk) begin
        if (!pix_reset && reset_mark == 32'h5a3c_c3a5) begin
            assert ((gain_enable0 & gain_enable0_previous) == '0);
            assert ((stress_enable0 & stress_enable0_previous) == '0);
            assert ((stress_enable1 & stress_enable1_previous) == '0);
            assert (!(update_owner && register_gain));
            assert (!(accumulate_write && register_stress));
            assert (!(accumulate_read && update_stress_read));
            for (int color = 0; color < 3; color++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    assert (!(stress_enable0[color][parity] && stress_write0[color][parity]
                              && stress_enable1[color][parity]
                              && stress_address0[color][parity] == stress_address1[color][parity]));
                end
            end
        end
    end

endmodule
