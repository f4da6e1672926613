# ============================================================================
# antenna_fix.tcl : diodes beside the last pins that break an antenna rule
# on the routed block (stage 6_5_antenna)
# ============================================================================
#
# After the second repair round (mend.tcl) on H1h, two nets still broke
# the met3 side-area rule, at 1,311 against 400: SRAM data nets that the
# slew mending had cut with a buffer halfway, whose diodes went with the
# cut-off loads, so that the half that stays with the driver kept none.
# Buffers beside and halfway along did not bring them under the rule (the
# rule allows about 60 um of met3 on a buf_4 input without a diode), and
# the router's diode repair adds no diode to a net that has one elsewhere
# (GRT-0243).  A diode_2 (0.4347 um2 of diffusion) raises the met3 limit
# to about 2,770 by the kit's table, so this stage puts diodes beside each
# pin that still breaks a rule, connects them to its net, and routes the
# touched nets again.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

# Diodes beside each pin, and rounds, each with a route
set fix_diodes_per_pin 2
set fix_rounds 2

read_kit_views
read_db $build_dir/6_4_mend.odb
set_layer_settings

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode_cell]
if {$diode_master eq "NULL"} {
    utl::error FLW 450 "no master $antenna_diode_cell"
}
set dbu [$block getDbUnitsPerMicron]

# Puts count diodes beside each pin in violations on the pin's net.
# Returns the number of diodes.
proc diodes_beside_pins {block violations master count round dbu} {
    set added 0
    dict for {net pins} $violations {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 451 "antenna pin $name of net $net not found"
            }
            set iterm [sta::sta_to_db_pin $pin]
            set db_net [$iterm getNet]
            if {$db_net eq "NULL"} {
                utl::error FLW 452 "antenna pin $name has no net"
            }
            lassign [pin_location $block [get_full_name $pin]] x y
            for {set i 0} {$i < $count} {incr i} {
                set diode [odb::dbInst_create $block $master antenna_fix_${round}_$added]
                $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $db_net
                incr added
            }
            utl::info FLW 453 "round $round: $count diodes beside $name on [$db_net getName]"
        }
    }
    return $added
}

for {set round 1} {$round <= $fix_rounds} {incr round} {
    set report $build_dir/reports/6_5_antennas_$round.rpt
    check_antennas -report_file $report
    set violations [antenna_violations $report]
    utl::info FLW 454 "[dict size $violations] nets break an antenna rule before round $round of the diode fix"
    if {![dict size $violations]} break
    set before [master_by_instance $block]
    set pins_before [routed_net_pins $block]
    global_route -start_incremental
    set added [diodes_beside_pins $block $violations $diode_master $fix_diodes_per_pin $round $dbu]
    set changed [place_changed_cells $block $before]
    set destroyed [destroy_touched_wires $block $changed $pins_before]
    global_route -end_incremental -allow_congestion
    utl::info FLW 455 "diode fix round $round: $added diodes, $destroyed wires destroyed for the reroute"
    utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
    detailed_route \
        -output_drc $build_dir/reports/6_5_antenna_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
}
check_antennas -report_file $build_dir/reports/6_5_antennas.rpt

save_stage 6_5_antenna
