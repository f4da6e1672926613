# ============================================================================
# route_repair.tcl : repair of the last timing misses on the routed block
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

# The specification's pixel clock tree bounds at ss (ns), and the margin
# that the useful skew leaves inside them
set clock_skew_bound      0.6
set clock_insertion_bound 3.5
set clock_bound_margin    0.08

read_kit_views
read_db $build_dir/6_2_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The parasitics come from route_extract.tcl, which extracts the same
# database in a session of its own, so that the routed wires stay as the
# router wrote them.  The extraction is only seen by the timer once its
# SPEF is read back: on F2c, without that, the stage read a worst slack of
# 0.000 ns and repaired nothing.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef $build_dir/6_3_route_repair_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 407 "$spef is missing: route_extract.tcl writes it"
    }
    read_spef -corner $corner $spef
}

# The SDC is read after the parasitics, since its port budgets count from
# the mean clock arrival that they give.  Read before them, up to run H1f,
# the budgets counted from a register 0.147 ns earlier than sign-off's, and
# the repair saw -0.068 ns where sign-off read -0.211 ns.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Setup is judged and repaired as in sign-off's functional mode, with scan
# enable held at 0: left free, at the functional clock, the scan-enable
# paths into the clock gates' SCE pins read up to -0.12 ns in H1f's repair,
# which no sign-off mode times (shift mode holds scan enable at 1), and
# took its bounded effort.
# The timer's own slack is in seconds
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]

# Hold is repaired with scan enable free, so that the shift paths are
# repaired too.  Test mode stays off: in test mode the reset pins drive the
# reset trees directly, which is timed at the shift rate by sign-off.
# The shift mode times the reset pins as tester inputs, with hold, where the
# functional SDC drops hold on them as asynchronous.  Their hold is
# therefore repaired here too: F3c missed it by 1.031 ns in shift mode on
# pix_rst_n into its synchronizer, which no repair saw.
unset_case_analysis [get_ports scan_enable]
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
utl::info FLW 400 [format "routed worst setup slack %.3f ns (scan enable at 0), hold slack %.3f ns, %d slew and %d capacitance misses" \
    $setup_slack $hold_slack $slew_misses $cap_misses]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas]
utl::info FLW 402 "$antenna_nets nets break an antenna rule on the routed wires"

# The round keeps every routed wire.  Up to run G1e it destroyed the wires
# of each net on a new, resized or moved cell and of each net whose wire
# holds an extended point, 6,972 nets on G1's route, and the detailed
# route met 820,531 violations at 60% of its first pass.  A side run on
# G1's route that only inserted diodes (456 antenna nets, margin 30%) and
# ran the detailed router on the kept wires met 22,732 violations after
# its first pass and 0 after 13, in 59 minutes at 6 threads, with no
# DRT-1010, and left 125 antenna nets (run record, section 24).
if {$setup_slack < $setup_route_target || $hold_slack < $hold_route_target || $slew_misses || $cap_misses || $antenna_nets} {
    set block [ord::get_db_block]

    if {$antenna_nets} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $antenna_margin -diode_only
        global_connect
    }

    # The timing repair on the routed block runs unless ROUTE_REPAIR_TIMING is 0.
    # Up to run H1b the extraction ran in this session, and the detailed
    # router stopped in its first pass with DRT-1010 on the wires that the
    # extraction had reordered (G1f 255 nets, H1a 234, H1b 234, with and
    # without the timing repair).  With the extraction in its own session,
    # H1e (166 cells added or resized, 583 wires destroyed, 1,669 diodes)
    # routed to 0 violations in 12 passes, 55 minutes at 5 threads.
    set route_timing [expr {![info exists ::env(ROUTE_REPAIR_TIMING)] || $::env(ROUTE_REPAIR_TIMING)}]
    if {!$route_timing} {
        utl::info FLW 405 "timing repair of the routed block left out (ROUTE_REPAIR_TIMING is 0)"
    }

    # Setup repair is bounded to the worst endpoints, so that few cells
    # move.  Long routed nets left small drivers with slews of up to 3.8 ns
    # (run F3 at global route), so drivers are sized and buffered before
    # the timing repair.  The incremental global route gives the nets that
    # the repair makes their guides.
    if {$route_timing && ($setup_slack < $setup_route_target || $hold_slack < $hold_route_target || $slew_misses || $cap_misses)} {
        set before [master_by_instance $block]
        set pins_before [routed_net_pins $block]
        global_route -start_incremental
        if {$slew_misses || $cap_misses} {
            repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
            # repair_design judges each wire by its own estimate; what the
            # extracted wires still break is mended by rule
            mend_routed_limits $block ss_100C_1v60 $route_limit_margin $route_limit_buffer
        }
        if {$setup_slack < $setup_route_target} {
            set_case_analysis 0 [get_ports scan_enable]
            # The useful skew stays inside the specification's pixel tree
            # bounds (skew 0.6 ns, insertion 3.5 ns at ss, as
            # check_clock_tree.tcl judges them) less a margin for the
            # rounds that follow, which reroute the clock nets
            lassign [clock_sink_span] earliest latest
            set skew_ceiling [expr {min($earliest + $clock_skew_bound, $clock_insertion_bound) - $clock_bound_margin}]
            utl::info FLW 403 [format "pix_clk sinks from %.3f to %.3f ns before the useful skew; its ceiling %.3f ns" \
                $earliest $latest $skew_ceiling]
            skew_late_gates $block $setup_route_target $route_skew_cell $route_skew_delay $route_skew_buffers $route_skew_spare $skew_ceiling
            repair_timing -setup -setup_margin $setup_route_target -repair_tns $route_repair_tns -skip_last_gasp
            unset_case_analysis [get_ports scan_enable]
        }
        # Hold is judged again, since the useful skew takes hold slack
        if {[sta::worst_slack_cmd min] * 1e9 < $hold_route_target} {
            repair_timing -hold -hold_margin $hold_route_target -max_buffer_percent 2
        }
        set changed [place_changed_cells $block $before]
        # The wires of the nets that the repair touched no longer reach
        # their pins, so they are routed again from the incremental global
        # route's guides.
        set destroyed [destroy_touched_wires $block $changed $pins_before]
        global_route -end_incremental -allow_congestion
        utl::info FLW 401 "[llength $changed] instances added or resized by the routed repair, $destroyed wires destroyed for the reroute"
    }

    utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
    detailed_route \
        -output_drc $build_dir/reports/6_3_route_repair_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1

    # Nets that the route leaves breaking an antenna rule go to the
    # mending stage's buffer rounds.  Diodes inserted here on the routed
    # block congest the guides: on the rebuild R1, 629 diodes for 84 nets
    # stopped the next detailed route with DRT-0352, as 106 diodes did on
    # H1i's first try.
    check_antennas -report_file $build_dir/reports/6_3_antennas.rpt
}

save_stage 6_3_route_repair
