# ============================================================================
# last_mend.tcl : last mends on the routed block (stage 6_7_last): the scan
# order at the lockup latch and the last pins that break an antenna rule
# ============================================================================
#
# Scan order.  Chain 0 runs through the reg_clk flops and then, through a
# lockup latch, into the pix_clk flops (scan_chains.tcl).  The stitching
# keeps a synchronizer's first stage off the end of a chain, but not off
# the place before the lockup latch: on R2's placement the last reg_clk
# flop in stripe order was u_reg_bridge.u_acknowledge_sync.stage1_reg, so
# that its output fed the latch besides the synchronizer's second stage,
# and the sign-off's crossings check fails it (stage 1 must feed one
# flip-flop of its own clock and nothing else).  A first stage in the
# middle of a chain feeds only the next flop's scan data pin, which the
# check accepts.  This stage finds the flop that drives each lockup latch,
# through any buffers, and where that flop is a first stage, swaps it with
# the flop before it in the chain:
#     A -> B -> S -> latch   becomes   A -> S -> B -> latch
# Each scan link keeps its driver's wire and buffers: S's scan data pin
# takes the net that fed B's, B's takes the net that fed the latch, and the
# latch takes the net that fed S's.  Where B and S are on different clock
# nets, the latch's gate follows B.  Hold is repaired where the new links
# break it.
#
# Antennas.  The third repair round (6_6_mend) can leave a pin that breaks
# an antenna rule after its last route: on R2, _90783_/A2 on
# u_registers.efficiency_pending[1019], met3 side area 755 against 400.
# Each such pin gets two diodes beside it in the same edit as the swaps,
# as in the diode fix (antenna_fix.tcl); a pin that still breaks a rule
# after that route gets a buf_4 beside it, as in the repair rounds, and
# one more route.  Pins that break a rule after that are reported, and the
# sign-off judges them.
#
# Timing.  The third round's antenna buffers come after its repair: on R2
# one of them, on the output of a mux4 in the gain update's multiplicand
# path, left setup at -0.123 ns at ss as extracted (three endpoints), and
# the round's resized _91173_ broke its slew and capacitance limits on its
# new wire.  In the same edit, this stage mends slew and capacitance by the
# repair rounds' rules and repairs setup to a target of 0.05 ns, the first
# round's, since the new nets have no wires in its view.
#
# Where nothing needs mending, the stage saves the database unchanged.  It
# reads the routed block's extraction, written in a session of its own
# (route_extract.tcl with EXTRACT_FROM=6_6_mend EXTRACT_TO=6_7_last), as
# the repair rounds do.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_6_mend.odb
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef $build_dir/6_7_last_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 460 "$spef is missing: route_extract.tcl with EXTRACT_FROM=6_6_mend EXTRACT_TO=6_7_last writes it"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# The block as extracted, for the record: setup with the SDC's scan_enable
# at 0, hold with it free and the reset ports' hold exceptions taken off,
# as the repair rounds read them
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
unset_case_analysis [get_ports scan_enable]
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
set extracted_line [format "as extracted: worst setup slack %.3f ns (scan enable at 0), hold slack %.3f ns (scan enable free), %d slew and %d capacitance misses" \
    $setup_slack $hold_slack [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 470 $extracted_line
set last_setup_target 0.05
set timing_misses [expr {$setup_slack < 0.0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

set block [ord::get_db_block]
file mkdir $build_dir/reports
set report_file $build_dir/reports/6_7_last.rpt
set report [open $report_file w]
puts $report $extracted_line

proc first_sync_stage {inst} {
    return [string match "*stage1_reg" [$inst getName]]
}

# Instance whose output drives iterm's net, followed back through
# buffers and delay cells (hold buffers on a scan link); stops the flow
# where the net has no single instance driver
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            utl::error FLW 461 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
        }
        set drivers {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                lappend drivers $candidate
            }
        }
        if {[llength $drivers] != 1} {
            utl::error FLW 462 "net [$net getName] on the scan path to [[$iterm getInst] getName] has [llength $drivers] instance drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
}

# Diodes beside each pin of violations, count to a pin, on the pin's net
# (as diodes_beside_pins in antenna_fix.tcl); returns their number
set last_diodes_per_pin 2
set last_antenna_buffer sky130_fd_sc_hd__buf_4
proc diodes_beside_pins {block violations master count dbu} {
    global report
    set added 0
    dict for {net pins} $violations {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 471 "antenna pin $name of net $net not found"
            }
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            if {$db_net eq "NULL"} {
                utl::error FLW 472 "antenna pin $name has no net"
            }
            lassign [pin_location $block [get_full_name $pin]] x y
            for {set i 0} {$i < $count} {incr i} {
                set diode [odb::dbInst_create $block $master last_antenna_diode_$added]
                $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $db_net
                incr added
            }
            set line "$count diodes beside $name on [$db_net getName]"
            utl::info FLW 473 $line
            puts $report $line
        }
    }
    return $added
}

# A buffer beside each pin of violations, so that the long wire ends at
# the buffer's larger gate; returns their number
proc buffers_beside_pins {block violations cell} {
    global report
    set added 0
    foreach {net pins} $violations {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 474 "antenna pin $name of net $net not found"
            }
            lassign [pin_location $block [get_full_name $pin]] x y
            set current [get_full_name [get_nets -of_objects $pin]]
            insert_buffer -net $current -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                -buffer_name last_antenna_buffer_$added -net_name last_antenna_net_$added
            set line "buffer beside $name on $current"
            utl::info FLW 475 $line
            puts $report $line
            incr added
        }
    }
    return $added
}

proc last_route {} {
    global block build_dir drt_end_iteration
    utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
    detailed_route \
        -output_drc $build_dir/reports/6_7_last_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
}

proc last_antennas {tag} {
    global build_dir report
    set file $build_dir/reports/6_7_last_antennas_$tag.rpt
    check_antennas -report_file $file
    set violations [antenna_violations $file]
    set line "[dict size $violations] nets break an antenna rule $tag"
    utl::info FLW 476 $line
    puts $report $line
    return $violations
}

set swaps {}
foreach latch [$block getInsts] {
    if {![string match "scan_lockup_*" [$latch getName]]} continue
    set latch_d [$latch findITerm D]
    set s [scan_source $latch_d]
    puts $report "lockup latch [$latch getName]: driven by [$s getName]"
    if {![first_sync_stage $s]} continue
    set s_scd [$s findITerm SCD]
    set b [scan_source $s_scd]
    if {[first_sync_stage $b] || [$b findITerm SCD] eq "NULL"} {
        utl::error FLW 463 "[$s getName] before [$latch getName] follows [$b getName], which cannot take its place"
    }
    lappend swaps [list $latch $s $b]
}

set violations [last_antennas "on the third round's wires"]

if {![llength $swaps] && ![dict size $violations] && !$timing_misses} {
    utl::info FLW 464 "no lockup latch follows a synchronizer's first stage, no pin breaks an antenna rule, and setup, slew and capacitance are met: database saved unchanged"
    puts $report "no change"
} else {

set before [master_by_instance $block]
set pins_before [routed_net_pins $block]
global_route -start_incremental

set endpoints {}
foreach swap $swaps {
    lassign $swap latch s b
    set latch_d [$latch findITerm D]
    set s_scd   [$s findITerm SCD]
    set b_scd   [$b findITerm SCD]
    set net_b [$b_scd getNet]
    set net_s [$s_scd getNet]
    set net_l [$latch_d getNet]
    foreach iterm [list $latch_d $s_scd $b_scd] {
        $iterm disconnect
    }
    $s_scd   connect $net_b
    $b_scd   connect $net_l
    $latch_d connect $net_s
    set line "swapped [$s getName] and [$b getName] before [$latch getName]:\
        [$s getName]/SCD on [$net_b getName], [$b getName]/SCD on [$net_l getName], [$latch getName]/D on [$net_s getName]"
    set gate [$latch findITerm GATE_N]
    set b_clock [[$b findITerm CLK] getNet]
    if {[$gate getNet] ne $b_clock} {
        $gate disconnect
        $gate connect $b_clock
        append line ", gate on [$b_clock getName]"
    }
    utl::info FLW 465 $line
    puts $report $line
    lappend endpoints "[$s getName]/SCD" "[$b getName]/SCD" "[$latch getName]/D"
}
set diode_master [[ord::get_db] findMaster $antenna_diode_cell]
if {$diode_master eq "NULL"} {
    utl::error FLW 477 "no master $antenna_diode_cell"
}
set diodes [diodes_beside_pins $block $violations $diode_master $last_diodes_per_pin [$block getDbUnitsPerMicron]]
sta::find_timing_cmd 1

# Slew and capacitance, then setup with scan_enable at 0
set mended [mend_routed_limits $block ss_100C_1v60 $route_limit_margin $route_limit_buffer]
sta::find_timing_cmd 1
set_case_analysis 0 [get_ports scan_enable]
if {[sta::worst_slack_cmd max] * 1e9 < $last_setup_target} {
    repair_timing -setup -setup_margin $last_setup_target -skip_last_gasp
}
set line [format "after the limit mending (%d cells) and setup repair, before the route: worst setup slack %.3f ns, %d slew and %d capacitance misses" \
    $mended [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 480 $line
puts $report $line
# scan_enable is free from here on, so that the shift links are timed
unset_case_analysis [get_ports scan_enable]
sta::find_timing_cmd 1

# Setup and hold on the new links, the worst over both corners (the
# property is in the SDC's unit, ns)
proc endpoint_slacks {endpoints tag} {
    global report
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 466 "scan pin $name not found"
        }
        set line [format "%s %s: setup %.3f ns, hold %.3f ns" $tag $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
        utl::info FLW 469 $line
        puts $report $line
    }
}
if {[llength $endpoints]} {
    endpoint_slacks $endpoints "before the route (links without wires)"
}
if {[sta::worst_slack_cmd min] * 1e9 < 0.0} {
    repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1
    if {[llength $endpoints]} {
        endpoint_slacks $endpoints "after the hold repair"
    }
}

set changed [place_changed_cells $block $before]
set destroyed [destroy_touched_wires $block $changed $pins_before]
global_route -end_incremental -allow_congestion
set line "[llength $swaps] swaps, $diodes diodes, [llength $changed] instances added or resized, $destroyed wires destroyed for the reroute"
utl::info FLW 467 $line
puts $report $line
last_route
set violations [last_antennas "after the first route"]

if {[dict size $violations]} {
    set before [master_by_instance $block]
    set pins_before [routed_net_pins $block]
    global_route -start_incremental
    set buffers [buffers_beside_pins $block $violations $last_antenna_buffer]
    set changed [place_changed_cells $block $before]
    set destroyed [destroy_touched_wires $block $changed $pins_before]
    global_route -end_incremental -allow_congestion
    set line "$buffers antenna buffers, $destroyed wires destroyed for the reroute"
    utl::info FLW 478 $line
    puts $report $line
    last_route
    set violations [last_antennas "after the second route"]
}
if {[dict size $violations]} {
    utl::warn FLW 479 "[dict size $violations] nets still break an antenna rule: [dict keys $violations]"
}
}
close $report
save_stage 6_7_last
