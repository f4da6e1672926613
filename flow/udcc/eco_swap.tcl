# ============================================================================
# eco_swap.tcl : banned instances replaced in place (stage 7_1_swap)
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
source flow/udcc/eco_setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $frozen_dir/6_final.odb

# The frozen layout as the new rules extract it (eco_extract.tcl)
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef $build_dir/7_0_frozen_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 610 "$spef is missing: eco_extract.tcl writes it"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_eco_layer_settings
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]

set block [ord::get_db_block]
set db [ord::get_db]
eco_state "frozen block, new rules"
report_banned $block "frozen block"

# ----------------------------------------------------------------------------
# Replacements
# ----------------------------------------------------------------------------

remove_fillers
set before [master_by_instance $block]
set pins_before [routed_net_pins $block]
global_route -start_incremental

# Setup slack at a pin, for the order of the split gates' inputs
proc pin_slack {inst pin} {
    set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        return 1e9
    }
    return $slack
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 612 "net $name exists"
    }
    return $net
}

proc new_inst {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 613 "instance $name exists"
    }
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
    if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
    }
}

# A mux4 becomes two mux2i on the earlier select and a mux2i of the
# original drive on the later one; the two inversions cancel
proc split_mux4 {block inst} {
    set name [$inst getName]
    regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
    lassign [$inst getLocation] x y
    if {[pin_slack $inst S0] < [pin_slack $inst S1]} {
        set pairs {{A0 A2} {A1 A3}}
        set first S1
        set last S0
    } else {
        set pairs {{A0 A1} {A2 A3}}
        set first S0
        set last S1
    }
    foreach pin {A0 A1 A2 A3 S0 S1 X} {
        set net($pin) [pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set mid {}
    foreach pair $pairs index {0 1} {
        set half [new_inst $block sky130_fd_sc_hd__mux2i_1 ${name}_split$index $x $y]
        set x [expr {$x + [[$half getMaster] getWidth]}]
        set out [new_net $block ${name}_half$index]
        connect $half A0 $net([lindex $pair 0])
        connect $half A1 $net([lindex $pair 1])
        connect $half S $net($first)
        connect $half Y $out
        lappend mid $out
    }
    set final [new_inst $block sky130_fd_sc_hd__mux2i_$drive ${name}_split2 $x $y]
    connect $final A0 [lindex $mid 0]
    connect $final A1 [lindex $mid 1]
    connect $final S $net($last)
    connect $final Y $net(X)
}

# An xor3 or xnor3 becomes an xor2 on its two earlier inputs and a
# two-input gate of the original drive and function on the latest one
proc split_xor3 {block inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    regexp {__(x[a-z]+)3_(\d+)$} $master -> function drive
    lassign [$inst getLocation] x y
    set order [lsort -real -decreasing -index 1 [list \
        [list A [pin_slack $inst A]] [list B [pin_slack $inst B]] [list C [pin_slack $inst C]]]]
    foreach pin {A B C X} {
        set net($pin) [pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set first [new_inst $block sky130_fd_sc_hd__xor2_1 ${name}_split0 $x $y]
    set mid [new_net $block ${name}_half0]
    connect $first A $net([lindex $order 0 0])
    connect $first B $net([lindex $order 1 0])
    connect $first X $mid
    set x [expr {$x + [[$first getMaster] getWidth]}]
    set final [new_inst $block sky130_fd_sc_hd__${function}2_$drive ${name}_split1 $x $y]
    connect $final A $mid
    connect $final B $net([lindex $order 2 0])
    connect $final [expr {$function eq "xor" ? "X" : "Y"}] $net(X)
}

# Delay gates take clkdlybuf4s15, and dlygate4sd3 where that misses hold
proc swap_delay_gate {inst} {
    replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkdlybuf4s15_1
    if {[get_property [get_pins "[$inst getName]/A"] slack_min] < $::hold_route_target * 1e-9} {
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__dlygate4sd3_1
    }
}

set replaced [dict create]
dict for {master insts} [banned_instances $block] {
    foreach inst $insts {
        switch -glob $master {
            *__mux4_*                 { split_mux4 $block $inst }
            *__xor3_* - *__xnor3_*    { split_xor3 $block $inst }
            *__buf_16 - *__clkbuf_16  { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__buf_12 }
            *__dlygate4sd*            { swap_delay_gate $inst }
            default {
                utl::error FLW 614 "no replacement for $master"
            }
        }
        dict incr replaced $master
    }
}
dict for {master count} $replaced {
    utl::info FLW 615 [format "%6d %s replaced" $count $master]
}
sta::find_timing_cmd 1
eco_state "after the replacements, new nets without wires"

set changed [place_changed_cells $block $before]
set destroyed [destroy_touched_wires $block $changed $pins_before]
global_route -end_incremental -allow_congestion
utl::info FLW 616 "[llength $changed] instances added or resized by the replacements, $destroyed wires destroyed for the reroute"
report_banned $block "after the replacements"

save_stage 7_1_swap
