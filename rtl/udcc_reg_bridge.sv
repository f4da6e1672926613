// ============================================================================
// udcc_reg_bridge.sv : register port, register clock side
// ============================================================================

module udcc_reg_bridge (
    input  logic        reg_clk,
    input  logic        reg_reset,

    // host port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,
    output logic        reg_error,

    // crossing to the pixel clock side
    input  logic        pixel_reset,
    output logic        request_level,
    output logic        held_write,
    output logic [15:0] held_address,
    output logic [31:0] held_write_data,
    input  logic        acknowledge_level,
    input  logic [31:0] response_read_data,
    input  logic        response_error
);

    localparam logic [31:0] IDENTIFIER = 32'h5544_4343;

    typedef enum logic [1:0] {
        WAIT_IDLE,
        IDLE,
        FORWARD
    } state_t;

    state_t      state;
    logic        acknowledge_seen;
    logic        pixel_in_reset;
    logic        transfer_cut;
    logic        take;
    logic        local_identifier;
    logic        local_status;
    logic        local_answer;
    logic        local_error;
    logic [31:0] local_data;

    // crossings from the pixel clock
    // Neither synchronizer is reset, so both give the true level as soon as
    // the register logic leaves reset.
    udcc_sync u_acknowledge_sync (
        .clock    (reg_clk),
        .reset    (1'b0),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_seen)
    );

    udcc_sync u_pixel_reset_sync (
        .clock    (reg_clk),
        .reset    (1'b0),
        .data_in  (pixel_reset),
        .data_out (pixel_in_reset)
    );

    // request decode
    assign take             = (state == IDLE) && reg_req && !reg_ack;
    assign local_identifier = (reg_address == 16'h0000);
    assign local_status     = (reg_address == 16'h0001);
    assign local_answer     = local_identifier || local_status || pixel_in_reset;

    always_comb begin
        local_error = 1'b0;
        local_data  = 32'd0;
        if (local_identifier) begin
            local_error = reg_write;
            if (!reg_write) begin
                local_data = IDENTIFIER;
            end
        end else if (local_status) begin
            if (!reg_write) begin
                local_data = {30'd0, transfer_cut, pixel_in_reset};
            end
        end else begin
            local_error = 1'b1;
        end
    end

    // held fields
    // No reset, so that a register reset can never change a field that the
    // pixel side may still be copying.
    always_ff @(posedge reg_clk) begin
        if (take && !local_answer) begin
            held_write      <= reg_write;
            held_address    <= reg_address;
            held_write_data <= reg_write_data;
        end
    end

    // handshake
    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            state         <= WAIT_IDLE;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_read_data <= 32'd0;
            reg_error     <= 1'b0;
            transfer_cut  <= 1'b0;
        end else begin
            reg_ack       <= 1'b0;
            reg_read_data <= 32'd0;
            reg_error     <= 1'b0;

            case (state)
                WAIT_IDLE: begin
                    if (!acknowledge_seen) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (take && local_answer) begin
                        reg_ack       <= 1'b1;
                        reg_read_data <= local_data;
                        reg_error     <= local_error;
                        if (local_status && reg_write && reg_write_data[1]) begin
                            transfer_cut <= 1'b0;
                        end
                    end else if (take) begin
                        request_level <= 1'b1;
                        state         <= FORWARD;
                    end
                end

                FORWARD: begin
                    // The pixel side may have acted before its reset, so the
                    // transfer is answered as cut.
                    if (pixel_in_reset) begin
                        reg_ack       <= 1'b1;
                        reg_error     <= 1'b1;
                        transfer_cut  <= 1'b1;
                        request_level <= 1'b0;
                        state         <= WAIT_IDLE;
                    end else if (acknowledge_seen) begin
                        reg_ack       <= 1'b1;
                        reg_error     <= response_error;
                        reg_read_data <= response_error ? 32'd0 : response_read_data;
                        request_level <= 1'b0;
                        state         <= WAIT_IDLE;
                    end
                end

                default: begin
                    state <= WAIT_IDLE;
                end
            endcase
        end
    end

endmodule
