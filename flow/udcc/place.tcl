# ============================================================================
# place.tcl : electrical and setup repair, detailed placement
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/3_place_global.odb
read_constraints $::env(SDC_FILE)
set_layer_settings

# The flow leaves the scan and test inputs free, so that repair buffers the
# scan enable tree and sees the shift paths; sign-off holds them per mode.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]

# Delay cells are kept for hold repair after the clock tree
set_dont_use [concat $dont_use_cells \
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners, setup bound by ss_100C_1v60
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supply_pins
report_stage 4_place

save_stage 4_place
