// ============================================================================
// udcc_reg_responder.sv : register port, pixel clock side
// ============================================================================

module udcc_reg_responder (
    input  logic        pix_clk,
    input  logic        pix_reset,

    // crossing from the register clock side
    input  logic        request_level,
    input  logic        held_write,
    input  logic [15:0] held_address,
    input  logic [31:0] held_write_data,
    output logic        acknowledge_level,
    output logic [31:0] response_read_data,
    output logic        response_error,

    // access to the register file and the maps
    output logic        register_request,
    output logic        map_request,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        register_done,
    input  logic        register_error,
    input  logic [31:0] register_read_data,
    input  logic        map_done,
    input  logic        map_error,
    input  logic [31:0] map_read_data
);

    typedef enum logic [1:0] {
        WAIT_LOW,
        IDLE,
        BUSY,
        ACKNOWLEDGE
    } state_t;

    state_t      state;
    logic        request_seen;
    logic        cancelled;
    logic        start_pending;
    logic        map_region;
    logic        done;
    logic        error;
    logic [31:0] read_data;

    // crossing from the register clock
    udcc_sync u_request_sync (
        .clock    (pix_clk),
        .reset    (1'b0),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // copied fields
    always_ff @(posedge pix_clk) begin
        if (state == IDLE && request_seen) begin
            access_write      <= held_write;
            access_address    <= held_address;
            access_write_data <= held_write_data;
        end
    end

    // start of the access, one cycle after the copy
    assign map_region       = (access_address[15:2] == 14'h0100) && (access_address[1:0] != 2'd3);
    assign register_request = start_pending && !map_region;
    assign map_request      = start_pending && map_region;

    // answer from either unit
    assign done      = register_done || map_done;
    assign error     = map_done ? map_error : register_error;
    assign read_data = map_done ? map_read_data : register_read_data;

    // response held for the register side, no reset
    always_ff @(posedge pix_clk) begin
        if (state == BUSY && done) begin
            response_error     <= error;
            response_read_data <= error ? 32'd0 : read_data;
        end
    end

    // handshake
    // After a reset, and after every transfer, a request is taken only once
    // the request level has been seen low, so a request is never run twice
    // or late. A request withdrawn by a register reset while its access runs
    // is completed but not acknowledged.
    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            state             <= WAIT_LOW;
            acknowledge_level <= 1'b0;
            cancelled         <= 1'b0;
            start_pending     <= 1'b0;
        end else begin
            start_pending <= (state == IDLE) && request_seen;

            case (state)
                WAIT_LOW: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (request_seen) begin
                        state     <= BUSY;
                        cancelled <= 1'b0;
                    end
                end

                BUSY: begin
                    if (!request_seen) begin
                        cancelled <= 1'b1;
                    end
                    if (done) begin
                        if (cancelled || !request_seen) begin
                            state <= IDLE;
                        end else begin
                            state             <= ACKNOWLEDGE;
                            acknowledge_level <= 1'b1;
                        end
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state             <= IDLE;
                        acknowledge_level <= 1'b0;
                    end
                end

                default: begin
                    state <= WAIT_LOW;
                end
            endcase
        end
    end

endmodule
