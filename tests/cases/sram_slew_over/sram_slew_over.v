// ============================================================================
// sram_slew_over.v : SRAM address pins behind a weak driver
// ============================================================================

// Port 0 takes its address from a buf_8 and its mask from a tie cell, both
// well within the limit. Port 1 takes its whole address from one clkbuf_1
// over a heavily loaded net, so its nine pins are over the limit.

module sram_slew_over (clk, write_address, read_address);
  input clk;
  input write_address;
  input read_address;

  wire write_buffered;
  wire read_weak;
  wire high;
  wire low;
  wire [31:0] dout0;
  wire [31:0] dout1;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  sky130_fd_sc_hd__buf_8 write_driver (.A(write_address), .X(write_buffered));
  sky130_fd_sc_hd__clkbuf_1 read_driver (.A(read_address), .X(read_weak));

  // Data pins of the SRAM are left open, because only its address and mask
  // pins matter here
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk), .csb0(high), .web0(high), .dout0(dout0),
    .addr0({write_buffered, write_buffered, write_buffered,
            write_buffered, write_buffered, write_buffered,
            write_buffered, write_buffered, write_buffered}),
    .wmask0({high, high, high, high}),
    .clk1(clk), .csb1(high), .dout1(dout1),
    .addr1({read_weak, read_weak, read_weak,
            read_weak, read_weak, read_weak,
            read_weak, read_weak, read_weak}));
endmodule
