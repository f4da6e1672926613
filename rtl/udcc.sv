// ============================================================================
// udcc.sv : under-display camera color compensator, top level
// ============================================================================

module udcc #(
    parameter int KNOTS = 33
) (
    // west: pixel stream in
    input  logic        in_valid,
    input  logic        in_line_start,
    input  logic        in_frame_start,
    input  logic [9:0]  in_red0,
    input  logic [9:0]  in_green0,
    input  logic [9:0]  in_blue0,
    input  logic [9:0]  in_red1,
    input  logic [9:0]  in_green1,
    input  logic [9:0]  in_blue1,

    // east: pixel stream out
    output logic        out_valid,
    output logic        out_line_start,
    output logic        out_frame_start,
    output logic [9:0]  out_red0,
    output logic [9:0]  out_green0,
    output logic [9:0]  out_blue0,
    output logic [9:0]  out_red1,
    output logic [9:0]  out_green1,
    output logic [9:0]  out_blue1,

    // south: clocks, resets, register port, test
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,
    output logic        reg_error,
    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic pix_reset;
    logic reg_reset;

    udcc_reset_sync u_pix_reset_sync (
        .clock       (pix_clk),
        .reset_n_pin (pix_rst_n),
        .test_mode   (test_mode),
        .reset       (pix_reset)
    );

    udcc_reset_sync u_reg_reset_sync (
        .clock       (reg_clk),
        .reset_n_pin (reg_rst_n),
        .test_mode   (test_mode),
        .reset       (reg_reset)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic        request_level;
    logic        held_write;
    logic [15:0] held_address;
    logic [31:0] held_write_data;
    logic        acknowledge_level;
    logic [31:0] response_read_data;
    logic        response_error;

    logic        register_request;
    logic        map_request;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_write_data;
    logic        register_done;
    logic        register_error;
    logic [31:0] register_read_data;
    logic        map_done;
    logic        map_error;
    logic [31:0] map_read_data;

    udcc_reg_bridge u_reg_bridge (
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack            (reg_ack),
        .reg_read_data      (reg_read_data),
        .reg_error          (reg_error),
        .pixel_reset        (pix_reset),
        .request_level      (request_level),
        .held_write         (held_write),
        .held_address       (held_address),
        .held_write_data    (held_write_data),
        .acknowledge_level  (acknowledge_level),
        .response_read_data (response_read_data),
        .response_error     (response_error)
    );

    udcc_reg_responder u_reg_responder (
        .pix_clk            (pix_clk),
        .pix_reset          (pix_reset),
        .request_level      (request_level),
        .held_write         (held_write),
        .held_address       (held_address),
        .held_write_data    (held_write_data),
        .acknowledge_level  (acknowledge_level),
        .response_read_data (response_read_data),
        .response_error     (response_error),
        .register_request   (register_request),
        .map_request        (map_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .register_done      (register_done),
        .register_error     (register_error),
        .register_read_data (register_read_data),
        .map_done           (map_done),
        .map_error          (map_error),
        .map_read_data      (map_read_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic                  load_r1;
    logic                  load_r7;
    logic                  commit_pending;
    logic                  correct_enable;
    logic [10:2]           window_x;
    logic [10:2]           window_x_pending;
    logic [11:0]           window_y;
    logic [3*KNOTS*16-1:0] degamma_knots;
    logic [11:0]           active_lines;
    logic                  stress_enable;
    logic [15:0]           stress_interval;
    logic [23:0]           aging_weight;
    logic [4:0]            accumulate_shift;
    logic [4:0]            stress_shift;
    logic [7:0]            gain_step;
    logic [3*14-1:0]       match;
    logic [3*KNOTS*12-1:0] regamma_knots;
    logic [3*KNOTS*14-1:0] efficiency_knots;
    logic                  position_known;
    logic                  stress_frame;
    logic                  maps_busy;
    logic                  update_running;
    logic                  update_cut;
    logic                  fetch_parity_error;
    logic [10:0]           parity_errors;

    udcc_registers #(
        .KNOTS (KNOTS)
    ) u_registers (
        .pix_clk            (pix_clk),
        .pix_reset          (pix_reset),
        .scan_enable        (scan_enable),
        .register_request   (register_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data[23:0]),
        .register_done      (register_done),
        .register_error     (register_error),
        .register_read_data (register_read_data),
        .load_r1            (load_r1),
        .load_r7            (load_r7),
        .commit_pending     (commit_pending),
        .correct_enable     (correct_enable),
        .window_x           (window_x),
        .window_x_pending   (window_x_pending),
        .window_y           (window_y),
        .degamma_knots      (degamma_knots),
        .active_lines       (active_lines),
        .stress_enable      (stress_enable),
        .stress_interval    (stress_interval),
        .aging_weight       (aging_weight),
        .accumulate_shift   (accumulate_shift),
        .stress_shift       (stress_shift),
        .gain_step          (gain_step),
        .match              (match),
        .regamma_knots      (regamma_knots),
        .efficiency_knots   (efficiency_knots),
        .position_known     (position_known),
        .stress_frame       (stress_frame),
        .maps_busy          (maps_busy),
        .update_running     (update_running),
        .update_cut         (update_cut),
        .fetch_parity_error (fetch_parity_error),
        .parity_errors      (parity_errors)
    );

    // ------------------------------------------------------------------------
    // Pixel path
    // ------------------------------------------------------------------------

    logic            frame_start_r1;
    logic            frame_ahead;
    logic            tap_valid;
    logic            tap_frame;
    logic            tap_tile_end;
    logic            tap_in_window;
    logic [12:0]     tap_line;
    logic            tap_window_last_line;
    logic [4:0]      tap_tile_row;
    logic [4:0]      tap_tile_column;
    logic            tap_second_pair;
    logic [6*16-1:0] tap_value;
    logic [1:0]      gain_read_enable;
    logic [1:0][8:0] gain_read_address;
    logic [1:0][63:0] gain_read_data;
    logic            gain_write;
    logic [9:0]      gain_write_tile;

    udcc_pixel_path #(
        .KNOTS (KNOTS)
    ) u_pixel_path (
        .pix_clk              (pix_clk),
        .pix_reset            (pix_reset),
        .scan_enable          (scan_enable),
        .in_valid             (in_valid),
        .in_line_start        (in_line_start),
        .in_frame_start       (in_frame_start),
        .in_red0              (in_red0),
        .in_green0            (in_green0),
        .in_blue0             (in_blue0),
        .in_red1              (in_red1),
        .in_green1            (in_green1),
        .in_blue1             (in_blue1),
        .out_valid            (out_valid),
        .out_line_start       (out_line_start),
        .out_frame_start      (out_frame_start),
        .out_red0             (out_red0),
        .out_green0           (out_green0),
        .out_blue0            (out_blue0),
        .out_red1             (out_red1),
        .out_green1           (out_green1),
        .out_blue1            (out_blue1),
        .correct_enable       (correct_enable),
        .window_x             (window_x),
        .window_x_pending     (window_x_pending),
        .window_y             (window_y),
        .degamma_knots        (degamma_knots),
        .regamma_knots        (regamma_knots),
        .commit_pending       (commit_pending),
        .load_r1              (load_r1),
        .load_r7              (load_r7),
        .frame_start_r1       (frame_start_r1),
        .frame_ahead          (frame_ahead),
        .position_known       (position_known),
        .tap_valid            (tap_valid),
        .tap_frame            (tap_frame),
        .tap_tile_end         (tap_tile_end),
        .tap_line_start       (),
        .tap_in_window        (tap_in_window),
        .tap_corrected        (),
        .tap_line             (tap_line),
        .tap_window_last_line (tap_window_last_line),
        .tap_tile_row         (tap_tile_row),
        .tap_tile_column      (tap_tile_column),
        .tap_second_pair      (tap_second_pair),
        .tap_value            (tap_value),
        .gain_read_enable     (gain_read_enable),
        .gain_read_address    (gain_read_address),
        .gain_read_data       (gain_read_data),
        .gain_write           (gain_write),
        .gain_write_tile      (gain_write_tile),
        .fetch_parity_error   (fetch_parity_error)
    );

    // ------------------------------------------------------------------------
    // Stress accumulation, gain update and frame control
    // ------------------------------------------------------------------------

    logic                 accumulate_read;
    logic                 accumulate_read_parity;
    logic [8:0]           accumulate_read_address;
    logic                 accumulate_write;
    logic                 accumulate_write_parity;
    logic [8:0]           accumulate_write_address;
    logic [2:0][31:0]     accumulate_write_data;
    logic                 accumulate_port0_soon;
    logic                 accumulate_idle;
    logic                 tap_stress_frame;
    logic                 update_start;
    logic                 update_owner;
    logic                 update_write_pending;
    logic                 update_enable;
    logic                 update_write;
    logic                 update_bank;
    logic [8:0]           update_address;
    logic [63:0]          update_write_data;
    logic                 update_write_wait;
    logic                 update_stress_read;
    logic                 update_stress_parity;
    logic [8:0]           update_stress_address;
    logic                 update_port0_soon;
    logic [1:0][63:0]     gain_read_data0;
    logic [2:0][1:0][31:0] stress_read_data1;

    udcc_stress u_stress (
        .pix_clk          (pix_clk),
        .pix_reset        (pix_reset),
        .tap_valid        (tap_valid),
        .tap_in_window    (tap_in_window),
        .tap_second_pair  (tap_second_pair),
        .tap_tile_end     (tap_tile_end),
        .tap_tile_row     (tap_tile_row),
        .tap_tile_column  (tap_tile_column),
        .tap_value        (tap_value),
        .stress_frame     (tap_stress_frame),
        .aging_weight     (aging_weight),
        .accumulate_shift (accumulate_shift),
        .read_enable      (accumulate_read),
        .read_parity      (accumulate_read_parity),
        .read_address     (accumulate_read_address),
        .stress_read_data (stress_read_data1),
        .write_enable     (accumulate_write),
        .write_parity     (accumulate_write_parity),
        .write_address    (accumulate_write_address),
        .write_data       (accumulate_write_data),
        .port0_soon       (accumulate_port0_soon),
        .idle             (accumulate_idle)
    );

    udcc_gain_update #(
        .KNOTS (KNOTS)
    ) u_gain_update (
        .pix_clk          (pix_clk),
        .pix_reset        (pix_reset),
        .start            (update_start),
        .frame_start      (frame_start_r1),
        .running          (update_running),
        .cut              (update_cut),
        .parity_errors    (parity_errors),
        .stress_shift     (stress_shift),
        .gain_step        (gain_step),
        .match            (match),
        .efficiency_knots (efficiency_knots),
        .gain_owner         (update_owner),
        .gain_write_pending (update_write_pending),
        .gain_enable      (update_enable),
        .gain_write       (update_write),
        .gain_bank        (update_bank),
        .gain_address     (update_address),
        .gain_write_data  (update_write_data),
        .write_wait       (update_write_wait),
        .gain_read_data   (gain_read_data0),
        .stress_read      (update_stress_read),
        .stress_parity    (update_stress_parity),
        .stress_address   (update_stress_address),
        .stress_read_data (stress_read_data1),
        .port0_soon       (update_port0_soon)
    );

    udcc_frame_control u_frame_control (
        .pix_clk              (pix_clk),
        .pix_reset            (pix_reset),
        .tap_valid            (tap_valid),
        .tap_frame            (tap_frame),
        .frame_ahead          (frame_ahead),
        .tap_line             (tap_line),
        .tap_in_window        (tap_in_window),
        .tap_window_last_line (tap_window_last_line),
        .stress_enable        (stress_enable),
        .stress_interval      (stress_interval),
        .active_lines         (active_lines),
        .accumulate_idle      (accumulate_idle),
        .update_running       (update_running),
        .stress_frame         (stress_frame),
        .tap_stress_frame     (tap_stress_frame),
        .maps_busy            (maps_busy),
        .update_start         (update_start)
    );

    // ------------------------------------------------------------------------
    // Map access and macro ports
    // ------------------------------------------------------------------------

    logic [1:0]            gain_enable0;
    logic [1:0]            gain_write0;
    logic [1:0][8:0]       gain_address0;
    logic [1:0][63:0]      gain_write_data0;
    logic [2:0][1:0]       stress_enable0;
    logic [2:0][1:0]       stress_write0;
    logic [2:0][1:0][8:0]  stress_address0;
    logic [2:0][1:0][31:0] stress_write_data0;
    logic [2:0][1:0][31:0] stress_read_data0;
    logic [2:0][1:0]       stress_enable1;
    logic [2:0][1:0][8:0]  stress_address1;

    udcc_map_access u_map_access (
        .pix_clk                  (pix_clk),
        .pix_reset                (pix_reset),
        .map_request              (map_request),
        .access_write             (access_write),
        .access_address           (access_address[1:0]),
        .access_write_data        (access_write_data),
        .map_done                 (map_done),
        .map_error                (map_error),
        .map_read_data            (map_read_data),
        .maps_busy                (maps_busy),
        .frame_start              (frame_start_r1),
        .update_owner             (update_owner),
        .update_write_pending     (update_write_pending),
        .update_enable            (update_enable),
        .update_write             (update_write),
        .update_bank              (update_bank),
        .update_address           (update_address),
        .update_write_data        (update_write_data),
        .update_port0_soon        (update_port0_soon),
        .update_write_wait        (update_write_wait),
        .update_stress_read       (update_stress_read),
        .update_stress_parity     (update_stress_parity),
        .update_stress_address    (update_stress_address),
        .accumulate_read          (accumulate_read),
        .accumulate_read_parity   (accumulate_read_parity),
        .accumulate_read_address  (accumulate_read_address),
        .accumulate_write         (accumulate_write),
        .accumulate_write_parity  (accumulate_write_parity),
        .accumulate_write_address (accumulate_write_address),
        .accumulate_write_data    (accumulate_write_data),
        .accumulate_port0_soon    (accumulate_port0_soon),
        .gain_read_enable         (gain_read_enable),
        .gain_read_address        (gain_read_address),
        .gain_write               (gain_write),
        .gain_write_tile          (gain_write_tile),
        .gain_enable0             (gain_enable0),
        .gain_write0              (gain_write0),
        .gain_address0            (gain_address0),
        .gain_write_data0         (gain_write_data0),
        .gain_read_data0          (gain_read_data0),
        .stress_enable0           (stress_enable0),
        .stress_write0            (stress_write0),
        .stress_address0          (stress_address0),
        .stress_write_data0       (stress_write_data0),
        .stress_read_data0        (stress_read_data0),
        .stress_enable1           (stress_enable1),
        .stress_address1          (stress_address1)
    );

    // ------------------------------------------------------------------------
    // Gain map macros: bank 0 even tile rows, bank 1 odd
    // ------------------------------------------------------------------------

    udcc_sram_512x32 u_gain_bank0_low (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (gain_enable0[0]),
        .write0      (gain_write0[0]),
        .address0    (gain_address0[0]),
        .write_data0 (gain_write_data0[0][31:0]),
        .read_data0  (gain_read_data0[0][31:0]),
        .enable1     (gain_read_enable[0]),
        .address1    (gain_read_address[0]),
        .read_data1  (gain_read_data[0][31:0])
    );

    udcc_sram_512x32 u_gain_bank0_high (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (gain_enable0[0]),
        .write0      (gain_write0[0]),
        .address0    (gain_address0[0]),
        .write_data0 (gain_write_data0[0][63:32]),
        .read_data0  (gain_read_data0[0][63:32]),
        .enable1     (gain_read_enable[0]),
        .address1    (gain_read_address[0]),
        .read_data1  (gain_read_data[0][63:32])
    );

    udcc_sram_512x32 u_gain_bank1_low (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (gain_enable0[1]),
        .write0      (gain_write0[1]),
        .address0    (gain_address0[1]),
        .write_data0 (gain_write_data0[1][31:0]),
        .read_data0  (gain_read_data0[1][31:0]),
        .enable1     (gain_read_enable[1]),
        .address1    (gain_read_address[1]),
        .read_data1  (gain_read_data[1][31:0])
    );

    udcc_sram_512x32 u_gain_bank1_high (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (gain_enable0[1]),
        .write0      (gain_write0[1]),
        .address0    (gain_address0[1]),
        .write_data0 (gain_write_data0[1][63:32]),
        .read_data0  (gain_read_data0[1][63:32]),
        .enable1     (gain_read_enable[1]),
        .address1    (gain_read_address[1]),
        .read_data1  (gain_read_data[1][63:32])
    );


    // ------------------------------------------------------------------------
    // Stress map macros
    // ------------------------------------------------------------------------

    udcc_sram_512x32 u_stress_red_even (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[0][0]),
        .write0      (stress_write0[0][0]),
        .address0    (stress_address0[0][0]),
        .write_data0 (stress_write_data0[0][0]),
        .read_data0  (stress_read_data0[0][0]),
        .enable1     (stress_enable1[0][0]),
        .address1    (stress_address1[0][0]),
        .read_data1  (stress_read_data1[0][0])
    );

    udcc_sram_512x32 u_stress_green_even (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[1][0]),
        .write0      (stress_write0[1][0]),
        .address0    (stress_address0[1][0]),
        .write_data0 (stress_write_data0[1][0]),
        .read_data0  (stress_read_data0[1][0]),
        .enable1     (stress_enable1[1][0]),
        .address1    (stress_address1[1][0]),
        .read_data1  (stress_read_data1[1][0])
    );

    udcc_sram_512x32 u_stress_blue_even (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[2][0]),
        .write0      (stress_write0[2][0]),
        .address0    (stress_address0[2][0]),
        .write_data0 (stress_write_data0[2][0]),
        .read_data0  (stress_read_data0[2][0]),
        .enable1     (stress_enable1[2][0]),
        .address1    (stress_address1[2][0]),
        .read_data1  (stress_read_data1[2][0])
    );

    udcc_sram_512x32 u_stress_red_odd (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[0][1]),
        .write0      (stress_write0[0][1]),
        .address0    (stress_address0[0][1]),
        .write_data0 (stress_write_data0[0][1]),
        .read_data0  (stress_read_data0[0][1]),
        .enable1     (stress_enable1[0][1]),
        .address1    (stress_address1[0][1]),
        .read_data1  (stress_read_data1[0][1])
    );

    udcc_sram_512x32 u_stress_green_odd (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[1][1]),
        .write0      (stress_write0[1][1]),
        .address0    (stress_address0[1][1]),
        .write_data0 (stress_write_data0[1][1]),
        .read_data0  (stress_read_data0[1][1]),
        .enable1     (stress_enable1[1][1]),
        .address1    (stress_address1[1][1]),
        .read_data1  (stress_read_data1[1][1])
    );

    udcc_sram_512x32 u_stress_blue_odd (
        .clock       (pix_clk),
        .scan_enable (scan_enable),
        .test_mode   (test_mode),
        .enable0     (stress_enable0[2][1]),
        .write0      (stress_write0[2][1]),
        .address0    (stress_address0[2][1]),
        .write_data0 (stress_write_data0[2][1]),
        .read_data0  (stress_read_data0[2][1]),
        .enable1     (stress_enable1[2][1]),
        .address1    (stress_address1[2][1]),
        .read_data1  (stress_read_data1[2][1])
    );

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // Driven low until the chains are stitched in the layout.
    assign scan_out = 8'd0;

endmodule
