# ============================================================================
# eco_route.tcl : detailed route of an ECO stage's changed nets
# ============================================================================

# ROUTE_FROM and ROUTE_TO name the stage databases in BUILD_DIR.  The nets
# with a non-default rule are routed anew from their guides, as in the
# frozen repair rounds, since the router drops stretches of those wires
# when it runs again on them.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
source flow/udcc/eco_setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/$::env(ROUTE_FROM).odb
set_eco_layer_settings

set block [ord::get_db_block]
utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
detailed_route \
    -output_drc $build_dir/reports/$::env(ROUTE_TO)_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $build_dir/reports/$::env(ROUTE_TO)_antennas.rpt
save_stage $::env(ROUTE_TO)
