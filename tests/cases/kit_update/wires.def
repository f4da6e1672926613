# ============================================================================
# wires.def : 100 um wires on every routing layer
# ============================================================================

# One lone wire a layer, and a pair of met2 wires at minimum spacing.  The
# groups lie at least 20 um apart and cross nothing, so a lone wire reads
# only its layer's fringe over the substrate and the pair adds coupling.
# li1 and met5 sit either side of the scaled layers, so a rules file
# numbered one level off shows here.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kit_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 120000 ) ;

PINS 16 ;
    - li1_start + NET wire_li1 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER li1 ( -85 -85 ) ( 85 85 ) + FIXED ( 20000 10000 ) N ;
    - li1_end + NET wire_li1 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER li1 ( -85 -85 ) ( 85 85 ) + FIXED ( 20000 110000 ) N ;
    - met1_start + NET wire_met1 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met1 ( -70 -70 ) ( 70 70 ) + FIXED ( 100000 20000 ) N ;
    - met1_end + NET wire_met1 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met1 ( -70 -70 ) ( 70 70 ) + FIXED ( 200000 20000 ) N ;
    - met2_start + NET wire_met2 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 40000 10000 ) N ;
    - met2_end + NET wire_met2 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 40000 110000 ) N ;
    - met3_start + NET wire_met3 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + FIXED ( 100000 40000 ) N ;
    - met3_end + NET wire_met3 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + FIXED ( 200000 40000 ) N ;
    - met4_start + NET wire_met4 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met4 ( -150 -150 ) ( 150 150 ) + FIXED ( 60000 10000 ) N ;
    - met4_end + NET wire_met4 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met4 ( -150 -150 ) ( 150 150 ) + FIXED ( 60000 110000 ) N ;
    - met5_start + NET wire_met5 + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 100000 60000 ) N ;
    - met5_end + NET wire_met5 + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 200000 60000 ) N ;
    - pair_west_start + NET pair_met2_west + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 80000 10000 ) N ;
    - pair_west_end + NET pair_met2_west + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 80000 110000 ) N ;
    - pair_east_start + NET pair_met2_east + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 80280 10000 ) N ;
    - pair_east_end + NET pair_met2_east + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + FIXED ( 80280 110000 ) N ;
END PINS

NETS 8 ;
    - wire_li1 ( PIN li1_start ) ( PIN li1_end ) + USE SIGNAL
        + ROUTED li1 ( 20000 10000 ) ( * 110000 ) ;
    - wire_met1 ( PIN met1_start ) ( PIN met1_end ) + USE SIGNAL
        + ROUTED met1 ( 100000 20000 ) ( 200000 * ) ;
    - wire_met2 ( PIN met2_start ) ( PIN met2_end ) + USE SIGNAL
        + ROUTED met2 ( 40000 10000 ) ( * 110000 ) ;
    - wire_met3 ( PIN met3_start ) ( PIN met3_end ) + USE SIGNAL
        + ROUTED met3 ( 100000 40000 ) ( 200000 * ) ;
    - wire_met4 ( PIN met4_start ) ( PIN met4_end ) + USE SIGNAL
        + ROUTED met4 ( 60000 10000 ) ( * 110000 ) ;
    - wire_met5 ( PIN met5_start ) ( PIN met5_end ) + USE SIGNAL
        + ROUTED met5 ( 100000 60000 ) ( 200000 * ) ;
    - pair_met2_west ( PIN pair_west_start ) ( PIN pair_west_end ) + USE SIGNAL
        + ROUTED met2 ( 80000 10000 ) ( * 110000 ) ;
    - pair_met2_east ( PIN pair_east_start ) ( PIN pair_east_end ) + USE SIGNAL
        + ROUTED met2 ( 80280 10000 ) ( * 110000 ) ;
END NETS

END DESIGN
