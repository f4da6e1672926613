# ============================================================================
# banned_cells_clean.def : placement with the banned cells replaced
# ============================================================================

# lpflow_clkbufkapwr_16 shares the drive with clkbuf_16 and is not banned.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cells_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10880 ) ;

COMPONENTS 8 ;
    - knot_mux_0_low sky130_fd_sc_hd__mux2_1 + PLACED ( 0 0 ) N ;
    - knot_mux_0_high sky130_fd_sc_hd__mux2_1 + PLACED ( 5060 0 ) N ;
    - knot_mux_0 sky130_fd_sc_hd__mux2i_1 + PLACED ( 10120 0 ) N ;
    - parity_0_low sky130_fd_sc_hd__xor2_1 + PLACED ( 14720 0 ) N ;
    - parity_0 sky130_fd_sc_hd__xor2_1 + PLACED ( 0 2720 ) FS ;
    - hold_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 4600 2720 ) FS ;
    - clock_root sky130_fd_sc_hd__buf_12 + PLACED ( 9200 2720 ) FS ;
    - clock_gate_root sky130_fd_sc_hd__lpflow_clkbufkapwr_16 + PLACED ( 0 5440 ) N ;
END COMPONENTS

END DESIGN
