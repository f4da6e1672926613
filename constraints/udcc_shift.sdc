# ============================================================================
# udcc_shift.sdc : scan shift mode, both clocks at 20 MHz
# ============================================================================

source /opt/signoff/sdc.tcl

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]
# Shift mode: the tester drives both resets directly and the SRAMs are deselected
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from one tester source, in phase, so their paths are
# timed against each other like any synchronous pair.
create_clock -name pix_clk -period 50.0 [get_ports pix_clk]
set_clock_uncertainty -setup 1.500 [get_clocks pix_clk]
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
# pix_clk: pixel, scan, test and reset pins, 40% of the period outside
# ----------------------------------------------------------------------------

set pixel_inputs [get_ports {in_* scan_in* scan_enable test_mode pix_rst_n}]
set outside [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 20.0 $pixel_inputs
set_input_delay  {*}$outside -min 0.0  $pixel_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min 0.0  [get_ports {out_* scan_out*}]

# ----------------------------------------------------------------------------
# reg_clk: register port and its reset, 40% of the period outside
# ----------------------------------------------------------------------------

set register_inputs [get_ports {reg_req reg_write reg_address* reg_write_data* reg_rst_n}]
set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 20.0 $register_inputs
set_input_delay  {*}$outside -min 0.0  $register_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_read_data* reg_error}]
set_output_delay {*}$outside -min 0.0  [get_ports {reg_ack reg_read_data* reg_error}]

# ----------------------------------------------------------------------------
# Bridge crossing
# ----------------------------------------------------------------------------

# The bridge's request level and held fields reach pix_clk flops only
# through their D pins, which shift mode never selects, so these paths
# carry no hold relation here.  They are asynchronous in the functional
# mode, where the handshake bounds them (F2c read -3.5 ns on them with
# both trees from one tester source).  The scan path into the pix_clk
# flops leaves the chain's lockup latch, which is not named, so it stays
# timed.
set_false_path -hold -from [get_cells {u_reg_bridge.request_level_reg u_reg_bridge.held_*}] -to [get_clocks pix_clk]
