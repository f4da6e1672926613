// ============================================================================
// banned_cells.v : netlist with four banned instances
// ============================================================================

// Banned: two mux4_2, one clkbuf_16 and one dlygate4sd1_1.  The legal
// dlygate4sd3_1, buf_12 and mux2_1 must not count, nor the cells in the
// comments.

module banned_cells (a, b, c, d, select, clock, y, z, clock_out);
  input a;
  input b;
  input c;
  input d;
  input [1:0] select;
  input clock;
  output y;
  output z;
  output clock_out;
  wire knot_0;
  wire knot_1;
  wire delayed;

  sky130_fd_sc_hd__mux4_2 knot_mux_0 (.A0(a), .A1(b), .A2(c), .A3(d),
    .S0(select[0]), .S1(select[1]), .X(knot_0));
  sky130_fd_sc_hd__mux4_2 \knot_mux[1]  (.A0(d), .A1(c), .A2(b), .A3(a),
    .S0(select[0]), .S1(select[1]), .X(knot_1));
  sky130_fd_sc_hd__mux2_1 knot_pick (.A0(knot_0), .A1(knot_1), .S(a), .X(y));
  sky130_fd_sc_hd__dlygate4sd1_1 hold_0 (.A(knot_0), .X(delayed));
  sky130_fd_sc_hd__dlygate4sd3_1 hold_1 (.A(delayed), .X(z));
  sky130_fd_sc_hd__clkbuf_16 clock_root (.A(clock), .X(clock_out));
  sky130_fd_sc_hd__buf_12 drive_0 (.A(knot_1), .X());
  // sky130_fd_sc_hd__xor3_1 parity_0 (.A(a), .B(b), .C(c), .X());
  /* sky130_fd_sc_hd__buf_16 drive_1 (.A(a), .X()); */
endmodule
