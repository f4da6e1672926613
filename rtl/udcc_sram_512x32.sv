// ============================================================================
// udcc_sram_512x32.sv : 512 x 32 two-port SRAM with gated port clocks
// ============================================================================

module udcc_sram_512x32 (
    input  logic        clock,
    input  logic        scan_enable,
    input  logic        test_mode,

    // port 0: read and write
    input  logic        enable0,
    input  logic        write0,
    input  logic [8:0]  address0,
    input  logic [31:0] write_data0,
    output logic [31:0] read_data0,

    // port 1: read only
    input  logic        enable1,
    input  logic [8:0]  address1,
    output logic [31:0] read_data1
);

    logic clock0;
    logic clock1;
    logic select0_n;
    logic select1_n;
    logic write0_n;

    // Each port is clocked only in cycles that access it, so its read data
    // holds until the next access and can be taken a full cycle after the
    // falling edge.
    udcc_clock_gate u_gate0 (
        .clock       (clock),
        .enable      (enable0),
        .test_enable (scan_enable),
        .gated_clock (clock0)
    );

    udcc_clock_gate u_gate1 (
        .clock       (clock),
        .enable      (enable1),
        .test_enable (scan_enable),
        .gated_clock (clock1)
    );

    // Test mode holds both chip selects inactive, so shifting never writes.
    assign select0_n = ~enable0 | test_mode;
    assign select1_n = ~enable1 | test_mode;
    assign write0_n  = ~write0;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clock0),
        .csb0   (select0_n),
        .web0   (write0_n),
        .wmask0 (4'b1111),
        .addr0  (address0),
        .din0   (write_data0),
        .dout0  (read_data0),
        .clk1   (clock1),
        .csb1   (select1_n),
        .addr1  (address1),
        .dout1  (read_data1)
    );

endmodule
