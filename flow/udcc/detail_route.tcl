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

# Antennas that the routed wires still break get diodes and a repair route
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route \
        -output_drc $build_dir/reports/6_2_route_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
}
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt

save_stage 6_2_route
