# ============================================================================
# global_route.tcl : global routing and antenna check
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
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

# Only the trunk keeps its double-width rule.  On the first route of the
# larger core, the router dropped the rule from quarter and spine nets one
# at a time, each after a full round of overflow iterations (about 8
# minutes a net), so it is taken off them before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^pix_clk_(spine|quarter)} [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}

# Gcells astride the top faces of both macro rows have no capacity on the
# pin layers, so a few pins there overflow whatever the router does, and
# its overflow iterations never end.  The route is taken after a bounded
# number of them, and the overflow left is reported for the run record.
global_route -congestion_iterations $grt_overflow_iterations -allow_congestion \
    -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source flow/udcc/tree_reroute.tcl
source flow/udcc/tip_balance.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# No repair runs here: repair_design on the global routes of run F1c made
# no progress in 15 minutes on 94,844 nets.  The last misses are repaired on
# the routed block, with extracted parasitics (eco.tcl).

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna diodes go in after detailed routing (detail_route.tcl).  Repair
# here (run F3b: 3,192 violations, 1,387 jumpers and 9,447 diodes) left the
# incremental route to clear the overflow that the first route keeps, and it
# dropped the double-width rule from the trunk and then one branch after
# another, a full round of overflow iterations each.  It can move here once
# global routing ends without overflow.
check_antennas -report_file $build_dir/reports/6_1_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
check_supply_pins
report_stage 6_1_grt

save_stage 6_1_grt
