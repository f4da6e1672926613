# ============================================================================
# wrong_south_gap.def : legal floorplan except pix_clk south of a gain column
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN udcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -10000 -10000 ) ( 470000 240000 ) ;
ROW row_0 unithd 0 0 N DO 1 BY 1 STEP 460000 0 ;
ROW row_1 unithd 0 10000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_2 unithd 0 20000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_3 unithd 0 30000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_4 unithd 0 40000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_5 unithd 0 50000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_6 unithd 0 60000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_7 unithd 0 70000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_8 unithd 0 80000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_9 unithd 0 90000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_10 unithd 0 100000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_11 unithd 0 110000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_12 unithd 0 120000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_13 unithd 0 130000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_14 unithd 0 140000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_15 unithd 0 150000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_16 unithd 0 160000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_17 unithd 0 170000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_18 unithd 0 180000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_19 unithd 0 190000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_20 unithd 0 200000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_21 unithd 0 210000 N DO 1 BY 1 STEP 460000 0 ;
ROW row_22 unithd 0 220000 N DO 1 BY 1 STEP 460000 0 ;
COMPONENTS 20 ;
    - u_gain_bank1_low.u_sram memory_stub + FIXED ( 40000 40000 ) N ;
    - u_gain_bank1_high.u_sram memory_stub + FIXED ( 120000 40000 ) N ;
    - u_stress_red_odd.u_sram memory_stub + FIXED ( 240000 40000 ) N ;
    - u_stress_green_odd.u_sram memory_stub + FIXED ( 320000 40000 ) N ;
    - u_stress_blue_odd.u_sram memory_stub + FIXED ( 400000 40000 ) N ;
    - u_gain_bank0_low.u_sram memory_stub + FIXED ( 40000 180000 ) FS ;
    - u_gain_bank0_high.u_sram memory_stub + FIXED ( 120000 180000 ) FS ;
    - u_stress_red_even.u_sram memory_stub + FIXED ( 240000 180000 ) FS ;
    - u_stress_green_even.u_sram memory_stub + FIXED ( 320000 180000 ) FS ;
    - u_stress_blue_even.u_sram memory_stub + FIXED ( 400000 180000 ) FS ;
    - logic_0 logic_stub + PLACED ( 0 65000 ) N ;
    - logic_1 logic_stub + PLACED ( 45610 65000 ) N ;
    - logic_2 logic_stub + PLACED ( 91220 65000 ) N ;
    - logic_3 logic_stub + PLACED ( 136830 65000 ) N ;
    - logic_4 logic_stub + PLACED ( 182440 65000 ) N ;
    - logic_5 logic_stub + PLACED ( 228050 65000 ) N ;
    - logic_6 logic_stub + PLACED ( 273660 65000 ) N ;
    - logic_7 logic_stub + PLACED ( 319270 65000 ) N ;
    - logic_8 logic_stub + PLACED ( 364880 65000 ) N ;
    - logic_9 logic_stub + PLACED ( 410490 65000 ) N ;
END COMPONENTS
PINS 9 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( -9500 80000 ) N ;
    - in_red0[1] + NET in_red0[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( -9500 100000 ) N ;
    - in_red0[0] + NET in_red0[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( -9500 120000 ) N ;
    - out_valid + NET out_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( 469500 80000 ) N ;
    - out_red0[1] + NET out_red0[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( 469500 100000 ) N ;
    - out_red0[0] + NET out_red0[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -150 -500 ) ( 150 500 )
      + PLACED ( 469500 140000 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -150 -500 ) ( 150 500 )
      + PLACED ( 100000 -9500 ) N ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -150 -500 ) ( 150 500 )
      + PLACED ( 200000 -9500 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER met5 ( -800 -800 ) ( 800 800 )
      + FIXED ( 230000 115000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( PIN VPWR ) + ROUTED met5 1600 + SHAPE STRIPE ( 0 115000 ) ( 460000 115000 )
      + USE POWER ;
END SPECIALNETS
NETS 8 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - in_red0[1] ( PIN in_red0[1] ) + USE SIGNAL ;
    - in_red0[0] ( PIN in_red0[0] ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
    - out_red0[1] ( PIN out_red0[1] ) + USE SIGNAL ;
    - out_red0[0] ( PIN out_red0[0] ) + USE SIGNAL ;
    - pix_clk ( PIN pix_clk ) + USE SIGNAL ;
    - pix_rst_n ( PIN pix_rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
