# ============================================================================
# sram_slew_over.sdc : clock and inputs of the SRAM slew failing case
# ============================================================================

create_clock -name pix_clk -period 12.5 [get_ports clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {write_address read_address}]
set_input_delay 1.0 -clock pix_clk [get_ports {write_address read_address}]
