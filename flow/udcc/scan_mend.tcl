# ============================================================================
# scan_mend.tcl : keeps a synchronizer's first stage off the lockup latch on
# the routed block (stage 6_7_scan)
# ============================================================================
#
# Chain 0 runs through the reg_clk flops and then, through a lockup latch,
# into the pix_clk flops (scan_chains.tcl).  The stitching keeps a
# synchronizer's first stage off the end of a chain, but not off the place
# before the lockup latch: on R2's placement the last reg_clk flop in
# stripe order was u_reg_bridge.u_acknowledge_sync.stage1_reg, so that its
# output fed the latch besides the synchronizer's second stage, and the
# sign-off's crossings check fails it (stage 1 must feed one flip-flop of
# its own clock and nothing else).  A first stage in the middle of a chain
# feeds only the next flop's scan data pin, which the check accepts.
#
# This stage finds the flop that drives each lockup latch, through any
# buffers, and where that flop is a first stage, swaps it with the flop
# before it in the chain:
#     A -> B -> S -> latch   becomes   A -> S -> B -> latch
# Each scan link keeps its driver's wire and buffers: S's scan data pin
# takes the net that fed B's, B's takes the net that fed the latch, and the
# latch takes the net that fed S's.  Where B and S are on different clock
# nets, the latch's gate follows B.  The touched nets are routed again, and
# hold is repaired where the new links break it.  Where no latch follows a
# first stage, the stage saves the database unchanged.
#
# It reads the routed block's extraction in a session of its own
# (route_extract.tcl with EXTRACT_FROM=6_6_mend EXTRACT_TO=6_7_scan), as
# the repair rounds do.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_6_mend.odb
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef $build_dir/6_7_scan_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 460 "$spef is missing: route_extract.tcl with EXTRACT_FROM=6_6_mend EXTRACT_TO=6_7_scan writes it"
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

set block [ord::get_db_block]
file mkdir $build_dir/reports
set report_file $build_dir/reports/6_7_scan.rpt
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

if {![llength $swaps]} {
    utl::info FLW 464 "no lockup latch follows a synchronizer's first stage: database saved unchanged"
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
# scan_enable is free from here on, so that the shift links are timed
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
endpoint_slacks $endpoints "before the route (links without wires)"
if {[sta::worst_slack_cmd min] * 1e9 < 0.0} {
    repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1
    endpoint_slacks $endpoints "after the hold repair"
}

set changed [place_changed_cells $block $before]
set destroyed [destroy_touched_wires $block $changed $pins_before]
global_route -end_incremental -allow_congestion
set line "[llength $swaps] swaps, [llength $changed] instances added or resized by the hold repair, $destroyed wires destroyed for the reroute"
utl::info FLW 467 $line
puts $report $line
utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
detailed_route \
    -output_drc $build_dir/reports/6_7_scan_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -verbose 1

check_antennas -report_file $build_dir/reports/6_7_scan_antennas.rpt
set violations [antenna_violations $build_dir/reports/6_7_scan_antennas.rpt]
set line "[dict size $violations] nets break an antenna rule after the route"
utl::info FLW 468 $line
puts $report $line
}
close $report
save_stage 6_7_scan
