# ============================================================================
# grt_repair.tcl : repair on the global routes and antenna repair
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings

# Scan enable stays free so that the shift paths are repaired too.  Test
# mode stays off: in test mode the reset pins drive the reset trees
# directly, which is timed at the shift rate by sign-off.
unset_case_analysis [get_ports scan_enable]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

if {![grt::have_routes]} {
    utl::error FLW 249 "6_1_grt.odb holds no global routes"
}
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_padding_masters -left 1 -right 1
set congestion_report $build_dir/reports/6_1_repair_congestion.rpt
set overflow [routing_overflow $build_dir/reports/6_1_congestion.rpt]

# Setup is repaired on the global routes towards this margin (ns), over
# this share of the failing endpoints (%), and the rest is left to the
# repair of the routed block.
set grt_setup_margin 0.1
set grt_repair_tns   30

# Placement estimates do not see the detours of the global routes: K6 read
# 8 slew misses on them after the tree and 3.73 ns of slew on its global
# routes, where nets into port 0 of the south SRAMs go round the macros.
# Drivers are therefore sized and buffered again, and setup and hold
# repaired, on the global routes, and the repaired nets are routed again
# by an incremental route that keeps any overflow left, as the tree's
# reroute does.  Antenna diodes follow, and the antenna
# repair's own incremental routes keep the overflow too: without that
# they stopped on it in run F4ba (GRT-0232).  Where an incremental route
# stops all the same, every net is routed again from the start, which
# keeps the diodes.
# The shift mode times the reset pins as tester inputs, with hold, so
# their hold is repaired here as after the tree.
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set block [ord::get_db_block]

proc route_again {why} {
    global congestion_report grt_overflow_iterations overflow
    utl::warn FLW 244 "$why: every net is routed again"
    file delete -force $congestion_report
    global_route -congestion_iterations $grt_overflow_iterations -allow_congestion \
        -congestion_report_file $congestion_report -verbose
    set overflow [routing_overflow $congestion_report]
    uplevel #0 source flow/udcc/tree_reroute.tcl
    utl::info FLW 245 "the new route left an overflow of $overflow"
}

estimate_parasitics -global_routing
report_repair_state "on global routes before repair"
set before [master_by_instance $block]
# The repair routes the nets that it changes itself, incrementally, while
# the parasitics come from global routes (an incremental route opened
# around it stops with EST-0104).  Only the legalisation's moves are
# routed by an incremental route of this stage's own.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 2
global_route -start_incremental
set changed [place_changed_cells $block $before]
utl::info FLW 243 "[llength $changed] instances added or resized on global routes"
# The incremental route writes no congestion report, so the overflow of
# the first route stands for it in the run record.
if {[catch {global_route -end_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations} message]} {
    route_again "the incremental route stopped ($message)"
}
estimate_parasitics -global_routing
report_repair_state "on global routes after repair"

# The repair's own incremental routes keep the overflow left, as above.
# Diodes only: the detailed router need not keep a jumper, which is only a
# short stretch of a higher layer in the net's guides.  G1's repair here
# put in 3,420 jumpers and 17,963 diodes and left 54 antenna nets on the
# global routes, but its detailed routes broke the rule on 456 nets, 328
# of them without a diode.  A diode at the gate (0.43 um2 of diffusion)
# raises the side-area limit on every metal layer from 400 to about 2,770
# (the technology LEF's PWL), whatever route the router takes.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin -diode_only -allow_congestion} message]} {
    global_connect
    route_again "antenna repair stopped ($message)"
}
global_connect
estimate_parasitics -global_routing
report_repair_state "on global routes after antenna repair"
# Kept for a restart of the steps below
write_db $build_dir/6_1_repair_antennas.odb

# The diodes load the nets that they protect: in run G1 they took this
# stage's view from 3 slew and 0 capacitance misses to 247 and 17, and
# setup from -0.539 to -0.667 ns, and the routed block read 320 and 35.
# Drivers are therefore sized and buffered again with the diodes in, with
# a wider margin than the first pass, and hold is repaired again; the new
# nets are routed by an incremental route and given diodes of their own
# where they need them.  After the antenna repair, repair_design on
# global-route parasitics stopped with EST-0104 (inconsistent parasitics
# state) in run H1, also after every net had been routed again, so this
# pass works on placement estimates inside the incremental route, as the
# routed repair does (route_repair.tcl), and setup is left to the first pass.
set before [master_by_instance $block]
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 2
set changed [place_changed_cells $block $before]
utl::info FLW 246 "[llength $changed] instances added or resized on placement estimates after the diodes"
if {[catch {global_route -end_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations} message]} {
    route_again "the incremental route after the diodes stopped ($message)"
}
estimate_parasitics -global_routing
report_repair_state "on global routes after the second repair"
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin $antenna_margin -diode_only -allow_congestion} message]} {
    global_connect
    route_again "the second antenna repair stopped ($message)"
}
global_connect
estimate_parasitics -global_routing
report_repair_state "on global routes after the second antenna repair"
check_antennas -report_file $build_dir/reports/6_1_repair_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
check_supply_pins
report_stage 6_1_repair

save_stage 6_1_repair
