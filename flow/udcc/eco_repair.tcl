# ============================================================================
# eco_repair.tcl : ECO repair round on the new rules' parasitics
# ============================================================================

# REPAIR_FROM and REPAIR_TO name the stage databases in BUILD_DIR and
# REPAIR_SPEF the stem of the parasitics it reads.  The first round
# (7_2_repair) reads the replaced block with the frozen wires as the new
# rules extract them: the replaced buffers keep their nets and wires, and
# only the nets of the split cells read without parasitics.  Later rounds
# read their input's own extraction.  Each round reads the typical corner
# too, for the clock pins' slew, and saves REPAIR_TO_placed before its
# detailed route.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
source flow/udcc/eco_setup.tcl
set_thread_count $thread_count

eco_read_kit_views
set repair_from $::env(REPAIR_FROM)
set repair_to   $::env(REPAIR_TO)
read_db $build_dir/$repair_from.odb

# Parasitics from eco_extract.tcl, then the SDC, whose port budgets count
# from the mean clock arrival that they give
foreach corner $eco_corners {
    set spef $build_dir/$::env(REPAIR_SPEF)_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 620 "$spef is missing: eco_extract.tcl writes it"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_eco_layer_settings
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]

set block [ord::get_db_block]
eco_state "$repair_from as read"
eco_clock_state "$repair_from as read"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [master_by_instance $block]
set pins_before [routed_net_pins $block]
global_route -start_incremental

set slow_pins [eco_slow_sram_pins [expr {$sram_pin_slew_limit * (1.0 - $route_limit_margin / 100.0)}]]
set sram_buffers [eco_buffer_sram_pins $block $slow_pins $sram_pin_buffer eco_[lindex [split $repair_to _] 1]]
utl::info FLW 621 "[dict size $slow_pins] groups of SRAM address and mask pins over the limit, $sram_buffers buffers"
sta::find_timing_cmd 1

repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
mend_routed_limits $block ss_100C_1v60 $route_limit_margin $route_limit_buffer
eco_state "after the slew and capacitance repair"

# Clock pins within their slew limit at tt, ahead of the clock bound so
# that this sees any leaf buffer
eco_mend_clock_pin_slew $block $eco_insertion_bound
eco_state "after the clock pin slew mend"

# Useful skew on the clock gates whose enables miss setup, bounded by the
# latest sink (scan enable at 0, as in the functional mode)
set_case_analysis 0 [get_ports scan_enable]
eco_skew_late_gates $block $setup_route_target $eco_insertion_bound
unset_case_analysis [get_ports scan_enable]

# Pixel tree within its limits, with room for the reroute.  The useful
# skew takes each delayed gate's CLK pin off its tip net, which makes the
# tip's other sinks earlier (skew 0.550 to 0.566 ns in trial E3), so the
# bound comes after it.
eco_bound_clock $block $eco_insertion_bound $eco_skew_bound
eco_state "after the clock repair"

# Setup as in the functional mode
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $setup_route_target -repair_tns 100 -skip_last_gasp
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
unset_case_analysis [get_ports scan_enable]
eco_state "after the setup repair"

# Hold with scan enable free and the reset pins timed, as in the frozen
# routed repair
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
if {[sta::worst_slack_cmd min] * 1e9 < $hold_route_target} {
    repair_timing -hold -hold_margin $hold_route_target -max_buffer_percent 2
}
eco_state "after the hold repair"

set changed [place_changed_cells $block $before]
set destroyed [destroy_touched_wires $block $changed $pins_before]
global_route -end_incremental -allow_congestion
utl::info FLW 622 "[llength $changed] instances added or resized by $repair_to, $destroyed wires destroyed for the reroute"
if {[report_banned $block "after $repair_to"]} {
    utl::error FLW 624 "the repair used a banned cell"
}

# ----------------------------------------------------------------------------
# Route and antennas
# ----------------------------------------------------------------------------

save_stage ${repair_to}_placed

utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
detailed_route \
    -output_drc $build_dir/reports/${repair_to}_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -verbose 1

# Nets that break an antenna rule after the route: buffer rounds, each
# with its route (eco_buffer_antenna_pins)
set stem eco_[lindex [split $repair_to _] 1]
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set report $build_dir/reports/${repair_to}_antennas_$round.rpt
    check_antennas -report_file $report
    set violations [antenna_violations $report]
    utl::info FLW 623 "[dict size $violations] nets break an antenna rule after route [expr {$round - 1}] of $repair_to"
    if {![dict size $violations]} break
    set before [master_by_instance $block]
    set pins_before [routed_net_pins $block]
    global_route -start_incremental
    eco_buffer_antenna_pins $block $violations $eco_antenna_buffer ${stem}_$round
    set changed [place_changed_cells $block $before]
    set destroyed [destroy_touched_wires $block $changed $pins_before]
    global_route -end_incremental -allow_congestion
    utl::info FLW 625 "antenna round $round of $repair_to: [llength $changed] instances added, $destroyed wires destroyed for the reroute"
    utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
    detailed_route \
        -output_drc $build_dir/reports/${repair_to}_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
}
check_antennas -report_file $build_dir/reports/${repair_to}_antennas.rpt

save_stage $repair_to
