# ============================================================================
# udcc_func.sdc : functional mode, pix_clk 80 MHz and reg_clk 20 MHz
# ============================================================================

source /opt/signoff/sdc.tcl

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shifting and the reset bypass are off
set_case_analysis 0 [get_ports scan_enable]
# Functional mode: resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
set_clock_uncertainty -setup 0.375 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.050 [get_clocks pix_clk]

create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.500 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.050 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_master]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets;
# they are held to this design-wide limit instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# pix_clk: pixel stream, 65% of the period outside the block
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 8.1 [get_ports {in_*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {in_*}]
set_output_delay {*}$outside -max 8.1 [get_ports {out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_*}]

# scan and test pins, 40% of the period outside
set_input_delay  {*}$outside -max 5.0 [get_ports {scan_in* scan_enable test_mode}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in* scan_enable test_mode}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# Each SRAM port clock pulses only in cycles that access the port, and no
# port is accessed in two consecutive cycles (the testbench asserts this),
# so read data holds until the second rising edge after the access edge.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
    -filter "name =~ clk*"]
set_multicycle_path -setup 2 -from $sram_clock_pins
# Hold stays at the edge before the capture edge that setup now uses
set_multicycle_path -hold 1 -from $sram_clock_pins

# ----------------------------------------------------------------------------
# reg_clk: register port, 40% of the period outside
# ----------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 20.0 [get_ports {reg_req reg_write reg_address* reg_write_data*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {reg_req reg_write reg_address* reg_write_data*}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_read_data* reg_error}]
set_output_delay {*}$outside -min 0.0  [get_ports {reg_ack reg_read_data* reg_error}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# budgets of 40% of each clock, as for any other pin
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 5.0 [get_ports pix_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports pix_rst_n]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0.0  [get_ports reg_rst_n]

# The reset pins are asynchronous and reach only the first stage of their
# two-flop synchronizer, which is bounded to one period of its clock.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports pix_rst_n]
# Asynchronous reset pin: no hold relation to any clock
set_false_path -hold -from [get_ports pix_rst_n]
# Asynchronous reset pin, bounded to one reg_clk period
set_max_delay -ignore_clock_latency 50.0 -from [get_ports reg_rst_n]
# Asynchronous reset pin: no hold relation to any clock
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between reg_clk and pix_clk
# ----------------------------------------------------------------------------

# The bridge is a four-phase level handshake: request and acknowledge pass
# two-flop synchronizers and the fields that they qualify are held, so each
# direction is bounded to one period of the faster clock.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# Handshake crossing, pix_clk to reg_clk, bounded as above
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pix_clk] -to [get_clocks reg_clk]
# Asynchronous clocks: no hold relation across the handshake
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
# Asynchronous clocks: no hold relation across the handshake
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]
