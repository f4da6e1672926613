# ============================================================================
# cts.tcl : scan stitching, clock trees, setup and hold repair
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/4_place.odb
read_constraints $::env(SDC_FILE)
set_layer_settings

# Scan enable stays free so that the shift paths are repaired too.  Test
# mode stays off: in test mode the reset pins drive the reset trees
# directly, which is timed at the shift rate by sign-off.
unset_case_analysis [get_ports scan_enable]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/udcc/scan_chains.tcl
source flow/udcc/clock_gates.tcl
global_connect

set_placement_padding -masters $npc_padding_masters -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

source flow/udcc/clock_tree.tcl

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Port budgets count from the mean arrival of the built tree, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# Scan enable stays free so that the shift paths are repaired too.  Test
# mode stays off: in test mode the reset pins drive the reset trees
# directly, which is timed at the shift rate by sign-off.
unset_case_analysis [get_ports scan_enable]
# The shift mode times the reset pins as tester inputs, with hold, where the
# functional SDC drops hold on them as asynchronous.  Their hold is
# therefore repaired here too: F3c missed it by 1.031 ns in shift mode on
# pix_rst_n into its synchronizer, which no repair saw.
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10
global_connect

set_placement_padding -masters $npc_padding_masters -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supply_pins
report_stage 5_cts

save_stage 5_cts
write_verilog $build_dir/5_cts.v
