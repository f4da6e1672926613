# ============================================================================
# global_route.tcl : global routing, the tree's reroute and balance
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings

# Scan enable stays free so that the shift paths are repaired too.  Test
# mode stays off: in test mode the reset pins drive the reset trees
# directly, which is timed at the shift rate by sign-off.
unset_case_analysis [get_ports scan_enable]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Lower layers keep room for pin access, which the detailed router needs
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_padding_masters -left 1 -right 1

# The trunk and spine nets keep their double-width rule.  On the first
# route of the larger core (run F4) the router had dropped the rule from
# spine and quarter nets one at a time, each after a full round of overflow
# iterations (about 8 minutes a net), so up to run H1 it was taken off the
# spines before routing.  The first route now has no overflow, and on H1's
# tree the single-width spines' resistance made the group buffers behind
# them slow: the latest sink on global routes came at 3.876 ns with the
# rule off and at 3.514 ns with it kept (run K9), each before the balance.

# The route is taken after a bounded number of overflow iterations, which
# take a minute or more each at this size, and the overflow left is
# reported for the run record.
set congestion_report $build_dir/reports/6_1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations $grt_overflow_iterations -allow_congestion \
    -congestion_report_file $congestion_report -verbose
set overflow [routing_overflow $congestion_report]
if {$overflow < 0} {
    utl::warn FLW 248 "global routing wrote no congestion report; its final congestion table above gives the overflow"
} else {
    utl::info FLW 242 "global routing left an overflow of $overflow"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source flow/udcc/tree_reroute.tcl
source flow/udcc/tip_balance.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair on global routes, and antennas
# ----------------------------------------------------------------------------

# Repair on these routes and antenna repair run in a stage of their own
# (grt_repair.tcl), on this stage's database read afresh: in the session of
# the tree's reroute and balance, repair_design stopped with EST-0104
# (inconsistent parasitics state) in run G1.
check_antennas -report_file $build_dir/reports/6_1_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
check_supply_pins
report_stage 6_1_grt

save_stage 6_1_grt
