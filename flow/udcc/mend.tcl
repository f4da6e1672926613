# ============================================================================
# mend.tcl : second repair round on the routed block, for what the first
# round's own changes and reroute left (stage 6_4_mend)
# ============================================================================
#
# The first round (route_repair.tcl) judges the block on the extracted wires of the
# detailed route, but the nets that it makes itself have no extracted wire
# in its view, and its antenna round adds diodes after its last look.  On
# H1h, whose first round met setup at sign-off, that left:
#  - wire14902, a clkbuf_1 that repair_design put 380 um from its one load,
#    at 98.97 fF against 81.49 fF, and its loads at 1.813 ns;
#  - SRAM data inputs at up to 1.71 ns, behind long wires with up to 90
#    antenna diodes;
#  - 28 antenna nets, 20 of them into SRAM inputs on met4 (the run-time LEF
#    gives each SRAM input a gate area of 0.06 um2), which the diode repair
#    left with GRT-0243 (it adds no diode to a net that has diodes).
# This round reads the first round's database with its own extraction
# (route_extract.tcl with EXTRACT_FROM=6_3_route_repair), mends the slew and
# capacitance misses by the first round's rules, and puts a buffer beside
# each pin that breaks an antenna rule, so that the long wire ends at the
# buffer's larger gate, with the diodes that stand there, and the pin
# keeps a short wire of its own.

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
set_thread_count $thread_count

# Buffer beside a pin that breaks an antenna rule: buf_4 has a gate area
# of 0.2475 um2 on its input, four times the SRAM input's 0.06
set mend_antenna_buffer sky130_fd_sc_hd__buf_4
# Setup and hold are repaired here only where this round's changes break
# them (the first round's targets are 0.05 and 0.02 ns).  The closing
# rounds after the last mends (6_8_close, 6_9_close) repair setup to
# MEND_SETUP_TARGET: the nets that a round makes have no wire in its own
# view, and on R2 the last mends' +0.052 ns before their route read
# -0.048 ns at sign-off.
set mend_setup_target [expr {[info exists ::env(MEND_SETUP_TARGET)] ? $::env(MEND_SETUP_TARGET) : 0.0}]
set mend_hold_target  0.0
# The specification's pixel clock skew bound at ss (ns), as
# check_clock_tree.tcl judges it, and the margin inside it that a round
# keeps for its own reroute of the clock nets
set mend_skew_bound  0.6
set mend_skew_margin 0.03
# Rounds of antenna buffers after the first route, each with a route
set mend_antenna_rounds 2

# The round reads MEND_FROM (6_3_route_repair by default) and saves MEND_TO
# (6_4_mend).  A third round (MEND_FROM=6_5_antenna, MEND_TO=6_6_mend)
# mends what the second round's reroute broke: on H1j the net of _59134_,
# a clkbuf_1 with ten loads within 50 um, was routed again because the
# round had resized one of its loads, and came back with 111 fF of wire
# (32 fF before), 145.2 fF against 81.49 fF at ss.
set mend_from [expr {[info exists ::env(MEND_FROM)] ? $::env(MEND_FROM) : "6_3_route_repair"}]
set mend_to   [expr {[info exists ::env(MEND_TO)] ? $::env(MEND_TO) : "6_4_mend"}]

read_kit_views
read_db $build_dir/$mend_from.odb

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef $build_dir/${mend_to}_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 430 "$spef is missing: route_extract.tcl with EXTRACT_FROM=$mend_from EXTRACT_TO=$mend_to writes it"
    }
    read_spef -corner $corner $spef
}
# The SDC after the parasitics, as in route_repair.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# antenna_violations (repair.tcl) reads check_antennas' report

# Puts a buffer beside the pins of each net in violations, one buffer a
# net at the pins' centre, taking those pins off the long wire.  Where a
# pin that breaks the rule is the input of a buffer that this stage put
# beside a pin in an earlier round, a buffer beside it would leave the
# same long wire, so the new buffer goes halfway between the net's driver
# and the pins.  Returns the number of buffers.
proc buffer_antenna_pins {block violations cell round} {
    set inserted 0
    dict for {net pins} $violations {
        set sx 0.0
        set sy 0.0
        set found {}
        set halfway 0
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 433 "antenna pin $name of net $net not found"
            }
            lassign [pin_location $block [get_full_name $pin]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend found $pin
            if {[string match antenna_buffer_* [get_full_name [get_cells -of_objects $pin]]]} {
                set halfway 1
            }
        }
        set n [llength $found]
        set x [expr {$sx / $n}]
        set y [expr {$sy / $n}]
        # The pins are on the net that they sit on now: a slew mend before
        # may have moved them behind a new buffer
        set current [get_full_name [get_nets -of_objects [lindex $found 0]]]
        if {$halfway} {
            set driver [net_driver_pin $current]
            if {$driver eq ""} {
                utl::error FLW 438 "antenna net $current has no single driver"
            }
            lassign [pin_location $block $driver] dx dy
            set x [expr {($x + $dx) / 2.0}]
            set y [expr {($y + $dy) / 2.0}]
        }
        insert_buffer -net $current -load_pins $found -buffer_cell $cell -location [list $x $y] \
            -buffer_name antenna_buffer_${round}_$inserted -net_name antenna_net_${round}_$inserted
        utl::info FLW 434 [format "round %d: buffer %s %d pins of %s at (%.1f, %.1f): %s" $round \
            [expr {$halfway ? "halfway to" : "beside"}] $n $net $x $y [join $pins " "]]
        incr inserted
    }
    return $inserted
}

# Takes useful-skew buffers (skew_buffer_*, route_repair.tcl) off the
# clock gates whose registers come later than the earliest pix_clk sink
# plus bound, the buffer nearest the gate's CLK pin first, until the
# gate's latest register is within it or no such buffer is left.  The
# gate's enable then loses the buffer's delay, which the setup repair
# that follows sees.  On R2 two such buffers on one degamma gate clone
# held the tree's latest sinks, 0.621 ns after its earliest.  Returns the
# number of buffers removed.
proc trim_clock_skew {block bound} {
    set origin [clock_source_arrival]
    lassign [clock_sink_span] earliest latest
    utl::info FLW 444 [format "pix_clk sinks from %.3f to %.3f ns (skew %.3f ns, bound %.3f ns)" \
        $earliest $latest [expr {$latest - $earliest}] $bound]
    if {$latest - $earliest <= $bound} {
        return 0
    }
    set ceiling [expr {$earliest + $bound}]
    set removed 0
    foreach gate_pin [get_pins -quiet -hierarchical */GATE] {
        set gate [get_cells -of_objects $gate_pin]
        if {![string match *sdlclkp* [get_property $gate ref_name]]} continue
        while {1} {
            set late [gate_latest_arrival $gate $origin]
            if {$late <= $ceiling} break
            set clk [sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]]
            set inner [$clk getNet]
            set buffer ""
            foreach term [$inner getITerms] {
                if {[$term isOutputSignal] && [string match skew_buffer_* [[$term getInst] getName]]} {
                    set buffer [$term getInst]
                }
            }
            if {$buffer eq ""} break
            set feed [[$buffer findITerm A] getNet]
            set loads 0
            foreach term [$inner getITerms] {
                if {[$term isInputSignal]} { incr loads }
            }
            if {$loads != 1 || $feed eq "NULL"} {
                utl::warn FLW 445 "[$buffer getName] drives more than the CLK pin of [get_full_name $gate] and stays"
                break
            }
            set name [$buffer getName]
            $clk disconnect
            $clk connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inner
            sta::find_timing_cmd 1
            incr removed
            utl::info FLW 446 [format "%s taken off the clock of %s: its latest register from %.3f to %.3f ns, GATE slack %.3f ns" \
                $name [get_full_name $gate] $late [gate_latest_arrival $gate $origin] [get_property $gate_pin slack_max]]
        }
    }
    lassign [clock_sink_span] earliest latest
    utl::info FLW 447 [format "%d useful-skew buffers removed: pix_clk sinks from %.3f to %.3f ns (skew %.3f ns)" \
        $removed $earliest $latest [expr {$latest - $earliest}]]
    return $removed
}

# SRAM address and mask pins whose slew passes limit, grouped by net and
# macro
proc slow_sram_pins {limit} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"]] {
        set name [get_full_name $pin]
        if {![regexp {/(addr0|addr1|wmask0)\[} $name]} continue
        if {[get_property $pin slew_max] > $limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            set macro [get_full_name [get_cells -of_objects $pin]]
            dict lappend found [list $net $macro] $name
        }
    }
    return $found
}

# A buffer beside each group of slow SRAM pins, so that the long wire ends
# at the buffer and the pins keep a short wire of their own
proc buffer_sram_pins {block groups cell} {
    set inserted 0
    dict for {key pins} $groups {
        set sx 0.0
        set sy 0.0
        foreach name $pins {
            lassign [pin_location $block $name] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $pins]
        set x [expr {$sx / $n}]
        set y [expr {$sy / $n}]
        insert_buffer -net [lindex $key 0] -load_pins [get_pins $pins] -buffer_cell $cell -location [list $x $y] \
            -buffer_name sram_buffer_$inserted -net_name sram_net_$inserted
        utl::info FLW 442 [format "buffer beside %d pins of %s on %s at (%.1f, %.1f)" $n [lindex $key 1] [lindex $key 0] $x $y]
        incr inserted
    }
    return $inserted
}

set_case_analysis 0 [get_ports scan_enable]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
unset_case_analysis [get_ports scan_enable]
unset_path_exceptions -hold -from [get_ports pix_rst_n]
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
utl::info FLW 435 [format "first round as extracted: worst setup slack %.3f ns (scan enable at 0), hold slack %.3f ns, %d slew and %d capacitance misses" \
    $setup_slack $hold_slack [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

check_antennas -report_file $build_dir/reports/${mend_to}_antennas_before.rpt
set violations [antenna_violations $build_dir/reports/${mend_to}_antennas_before.rpt]
utl::info FLW 436 "[dict size $violations] nets break an antenna rule on the first round's wires"

set block [ord::get_db_block]
lassign [clock_sink_span] earliest latest
set skew [expr {$latest - $earliest}]
set sram_pin_slew_limit 0.5
set sram_pin_margin_limit [expr {$sram_pin_slew_limit * (1.0 - $route_limit_margin / 100.0)}]

# A round that finds nothing to mend saves the database unchanged: setup
# at or above 0 with scan enable at 0, hold at or above 0 with it free,
# no slew or capacitance miss, no antenna violation, pixel clock skew
# within the bound less the margin, and no SRAM address or mask pin over
# the SRAM slew aim below
set clean [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 && [sta::max_slew_violation_count] == 0 \
    && [sta::max_capacitance_violation_count] == 0 && [dict size $violations] == 0 \
    && $skew <= $mend_skew_bound - $mend_skew_margin && [dict size [slow_sram_pins $sram_pin_margin_limit]] == 0}]
if {$clean} {
    utl::info FLW 448 [format "%s as extracted meets setup, hold, the limits, the antenna rules and the clock skew bound (%.3f ns): saved unchanged as %s" \
        $mend_from $skew $mend_to]
    save_stage $mend_to
} else {

set before [master_by_instance $block]
set pins_before [routed_net_pins $block]
global_route -start_incremental

# Useful skew beyond the pixel clock skew bound comes off first, so that
# the setup repair below sees the gates' enables without it
set trimmed [trim_clock_skew $block [expr {$mend_skew_bound - $mend_skew_margin}]]

# The SRAM's view limits its address and mask pins to 0.04 ns, which the
# run-time copy drops, so the flow holds them only to the SDC's 1.5 ns and
# H1k reached 1.316 ns at ss.  This round holds them to 0.5 ns, the view's
# limit for its other inputs, within the limit margin (set above).
set sram_pin_buffer     sky130_fd_sc_hd__buf_4
set slow_pins [slow_sram_pins $sram_pin_margin_limit]
set sram_buffers [buffer_sram_pins $block $slow_pins $sram_pin_buffer]
utl::info FLW 443 "[dict size $slow_pins] groups of SRAM address and mask pins over $sram_pin_margin_limit ns at ss, $sram_buffers buffers"
sta::find_timing_cmd 1

# Slew and capacitance by the first round's rules, on the extracted wires
# of every net that the SRAM buffers left as it was
set mended [mend_routed_limits $block ss_100C_1v60 $route_limit_margin $route_limit_buffer]

# Pins that now have a buffer beside them leave the antenna list
set buffered_pins [concat {*}[dict values $slow_pins]]
dict for {net pins} $violations {
    set left {}
    foreach pin $pins {
        if {$pin ni $buffered_pins} {
            lappend left $pin
        }
    }
    if {[llength $left]} {
        dict set violations $net $left
    } else {
        dict unset violations $net
    }
}
set antenna_buffers [buffer_antenna_pins $block $violations $mend_antenna_buffer 0]
sta::find_timing_cmd 1

# The new nets have no extracted wire, so the figures below count their
# pins only; setup and hold are repaired where this round broke them
set_case_analysis 0 [get_ports scan_enable]
set setup_after [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$setup_after < $mend_setup_target} {
    repair_timing -setup -setup_margin $mend_setup_target -skip_last_gasp
}
set setup_after [expr {[sta::worst_slack_cmd max] * 1e9}]
unset_case_analysis [get_ports scan_enable]
if {[sta::worst_slack_cmd min] * 1e9 < $mend_hold_target} {
    repair_timing -hold -hold_margin $mend_hold_target -max_buffer_percent 1
}
utl::info FLW 439 [format "after the changes (their new nets without wires): worst setup slack %.3f ns (scan enable at 0), hold slack %.3f ns, %d slew and %d capacitance misses" \
    $setup_after [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set changed [place_changed_cells $block $before]
set destroyed [destroy_touched_wires $block $changed $pins_before]
global_route -end_incremental -allow_congestion
utl::info FLW 437 "[llength $changed] instances added or resized ($mended by the limit mending, $sram_buffers beside SRAM pins, $antenna_buffers antenna buffers), $trimmed useful-skew buffers removed, $destroyed wires destroyed for the reroute"

utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
detailed_route \
    -output_drc $build_dir/reports/${mend_to}_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -verbose 1

save_stage $mend_to

# Nets that still break an antenna rule after the route get a buffer
# round of their own.  The diode repair is not used here: on H1i's first
# try it added 106 diodes for 6 nets, and the detailed route after it
# stopped with DRT-0352 (input route guides congested).
for {set round 1} {$round <= $mend_antenna_rounds} {incr round} {
    set report $build_dir/reports/${mend_to}_antennas_$round.rpt
    check_antennas -report_file $report
    set violations [antenna_violations $report]
    utl::info FLW 440 "[dict size $violations] nets break an antenna rule after route [expr {$round - 1}] of the second repair round"
    if {![dict size $violations]} break
    set before [master_by_instance $block]
    set pins_before [routed_net_pins $block]
    global_route -start_incremental
    buffer_antenna_pins $block $violations $mend_antenna_buffer $round
    set changed [place_changed_cells $block $before]
    set destroyed [destroy_touched_wires $block $changed $pins_before]
    global_route -end_incremental -allow_congestion
    utl::info FLW 441 "antenna round $round: [llength $changed] instances added, $destroyed wires destroyed for the reroute"
    utl::info FLW 408 "[destroy_rule_wires $block] wires of nets with a non-default rule destroyed for the reroute"
    detailed_route \
        -output_drc $build_dir/reports/${mend_to}_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
    save_stage $mend_to
}
check_antennas -report_file $build_dir/reports/${mend_to}_antennas.rpt
}
