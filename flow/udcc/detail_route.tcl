# ============================================================================
# detail_route.tcl : detailed routing on met1 to met4
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_1_grt.odb
set_layer_settings

if {![grt::have_routes]} {
    utl::error FLW 300 "6_1_grt.odb holds no global routes"
}

detailed_route \
    -output_drc $build_dir/reports/6_2_route_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 10 \
    -verbose 1

# Antenna diodes go in at the routed repair (eco.tcl), ahead of its full
# reroute, so that this route is not run a second time for them.
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt

save_stage 6_2_route
