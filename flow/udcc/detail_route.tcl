# ============================================================================
# detail_route.tcl : detailed routing on met1 to met4
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_1_repair.odb
set_layer_settings

if {![grt::have_routes]} {
    utl::error FLW 300 "6_1_repair.odb holds no global routes"
}

detailed_route \
    -output_drc $build_dir/reports/6_2_route_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 10 \
    -verbose 1

# Antenna diodes go in on the global routes (grt_repair.tcl);
# the nets that still break the rule here get diodes at the routed repair
# (route_repair.tcl).
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt

save_stage 6_2_route
