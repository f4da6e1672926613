/* ============================================================================
 * no_delay_cells.lib : Liberty stub that lacks dlygate4sd2
 * ============================================================================ */

library (no_delay_cells) {
    cell ("sky130_fd_sc_hd__mux4_1") { }
    cell ("sky130_fd_sc_hd__mux4_2") { }
    cell ("sky130_fd_sc_hd__xor3_1") { }
    cell ("sky130_fd_sc_hd__xnor3_1") { }
    cell ("sky130_fd_sc_hd__dlygate4sd1_1") { }
    cell ("sky130_fd_sc_hd__dlygate4sd3_1") { }
    cell ("sky130_fd_sc_hd__buf_16") { }
    cell ("sky130_fd_sc_hd__clkbuf_16") { }
}
