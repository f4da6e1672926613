// ============================================================================
// mux4_map.v : maps Yosys four-input muxes to the kit's mux4 cell
// ============================================================================

module \$_MUX4_ (A, B, C, D, S, T, Y);
    input  A;
    input  B;
    input  C;
    input  D;
    input  S;
    input  T;
    output Y;

    sky130_fd_sc_hd__mux4_1 _TECHMAP_REPLACE_ (
        .A0 (A),
        .A1 (B),
        .A2 (C),
        .A3 (D),
        .S0 (S),
        .S1 (T),
        .X  (Y)
    );

endmodule
