// ============================================================================
// udcc_frame_control.sv : stress frames, busy maps and update start
// ============================================================================

module udcc_frame_control (
    input  logic        pix_clk,
    input  logic        pix_reset,

    // stress tap at R7
    input  logic        tap_valid,
    input  logic        tap_frame,
    input  logic        frame_ahead,
    input  logic [12:0] tap_line,
    input  logic        tap_in_window,
    input  logic        tap_window_last_line,

    // settings
    input  logic        stress_enable,
    input  logic [15:0] stress_interval,
    input  logic [11:0] active_lines,

    // accumulation and update
    input  logic        accumulate_idle,
    input  logic        update_running,
    output logic        stress_frame,
    output logic        tap_stress_frame,
    output logic        maps_busy,
    output logic        update_start
);

    localparam int IDLE_CYCLES = 32;

    logic        next_stress;
    logic [15:0] frame_count;
    logic [15:0] frame_count_next;
    logic        update_started;
    logic        last_line_seen;
    logic        window_end_seen;
    logic [5:0]  idle_count;

    assign next_stress = stress_enable && (frame_count == 16'd0);

    // The frame that has just reached R7 is judged on the settings loaded
    // with it. The count holds at 0 while stress is disabled, so the first
    // enabled frame is a stress frame. An interval of 0 acts as 1.
    assign frame_count_next = frame_count + 16'd1;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            frame_count  <= '0;
            stress_frame <= 1'b0;
        end else if (tap_frame) begin
            stress_frame <= next_stress;
            if (!stress_enable || frame_count_next >= stress_interval) begin
                frame_count <= '0;
            end else begin
                frame_count <= frame_count_next;
            end
        end
    end

    // End of the frame's active part. A window that ends at or after line
    // ACTIVE_LINES gives no update in that frame.
    always_ff @(posedge pix_clk) begin
        if (pix_reset || tap_frame) begin
            last_line_seen  <= 1'b0;
            window_end_seen <= 1'b0;
            update_started  <= 1'b0;
        end else begin
            if (tap_valid && tap_line == {1'b0, active_lines} - 13'd1) begin
                last_line_seen <= 1'b1;
            end
            if (tap_valid && tap_in_window && tap_window_last_line && tap_line < {1'b0, active_lines}) begin
                window_end_seen <= 1'b1;
            end
            if (update_start) begin
                update_started <= 1'b1;
            end
        end
    end

    always_ff @(posedge pix_clk) begin
        if (pix_reset || tap_valid) begin
            idle_count <= '0;
        end else if (idle_count != 6'(IDLE_CYCLES)) begin
            idle_count <= idle_count + 6'd1;
        end
    end

    // A frame's first pair is judged with its own frame, on the settings
    // loaded as it entered R7, while the held bit still describes the frame
    // before it.
    assign tap_stress_frame = tap_frame ? next_stress : stress_frame;

    // Update start and busy maps. A frame start already taken at R1 keeps
    // the update from starting, because the update would otherwise run into
    // that frame before its first pair reaches the tap.
    assign update_start = stress_frame && !update_started && !update_running && !frame_ahead
                          && last_line_seen && window_end_seen && accumulate_idle
                          && (idle_count == 6'(IDLE_CYCLES));

    assign maps_busy = tap_frame ? next_stress
                                 : (stress_frame && !(update_started && !update_running));

endmodule
