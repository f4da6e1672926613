# ============================================================================
# eco_setup.tcl : kit-update ECO settings and next-revision views
# ============================================================================

# Sourced after common.tcl, setup.tcl and repair.tcl.  BUILD_DIR is the
# ECO's own folder and FROZEN_DIR the frozen block's.
set frozen_dir [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/udcc"}]
set eco_kit_dir $build_dir/kit

# ----------------------------------------------------------------------------
# Next kit revision
# ----------------------------------------------------------------------------

# Banned cells, one name a line, as the kit-update script found them in
# the kit's Liberty
proc read_banned_cells {} {
    global eco_kit_dir
    set file $eco_kit_dir/dont_use.txt
    if {![file readable $file]} {
        utl::error FLW 650 "$file is missing: make eco-kit writes it"
    }
    set stream [open $file r]
    set cells {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend cells $line
    }
    close $stream
    if {![llength $cells]} {
        utl::error FLW 651 "$file lists no cell"
    }
    return $cells
}
set banned_cells [read_banned_cells]

# The frozen layer RC with met1 to met3 capacitance of the next revision
proc set_eco_layer_settings {} {
    global eco_kit_dir
    set_layer_settings
    set file $eco_kit_dir/layer_rc.tcl
    if {![file readable $file]} {
        utl::error FLW 652 "$file is missing: make eco-kit writes it"
    }
    source $file
}

# Extraction rules of the next revision by corner
proc eco_rules {corner} {
    global eco_kit_dir
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set file $eco_kit_dir/rules.openrcx.sky130A.$rules.calibre
    if {![file readable $file]} {
        utl::error FLW 653 "$file is missing: make eco-kit writes it"
    }
    return $file
}

# The frozen flow's sizing steps up to buf_16 and clkbuf_16; here the next
# larger drive is the next one that the new revision allows
proc next_drive_cell {master} {
    global banned_cells
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
    foreach bigger {2 4 6 8 12 16} {
        if {$bigger <= $size} continue
        set cell [get_lib_cells -quiet */$stem$bigger]
        if {![llength $cell]} continue
        set name [get_name [lindex $cell 0]]
        if {$name ni $banned_cells} {
            return $name
        }
    }
    return ""
}

# Banned instances by master
proc banned_instances {block} {
    global banned_cells
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned_cells} {
            dict lappend found $master $inst
        }
    }
    return $found
}

proc report_banned {block tag} {
    set total 0
    dict for {master insts} [banned_instances $block] {
        utl::info FLW 654 [format "%s: %6d %s" $tag [llength $insts] $master]
        incr total [llength $insts]
    }
    utl::info FLW 655 "$tag: $total banned instances"
    return $total
}

# ----------------------------------------------------------------------------
# SRAM address and mask pins
# ----------------------------------------------------------------------------

# As in the frozen mending stage: pins held to 0.5 ns, the SRAM view's
# limit for its other inputs, within the limit margin, by a buffer beside
# each group of slow pins of one net at one macro
set sram_pin_slew_limit 0.5
set sram_pin_buffer     sky130_fd_sc_hd__buf_4

proc eco_slow_sram_pins {limit} {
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

proc eco_buffer_sram_pins {block groups cell stem} {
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
        insert_buffer -net [lindex $key 0] -load_pins [get_pins $pins] -buffer_cell $cell \
            -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
            -buffer_name ${stem}_sram_buffer_$inserted -net_name ${stem}_sram_net_$inserted
        incr inserted
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_state {tag} {
    set_case_analysis 0 [get_ports scan_enable]
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    unset_case_analysis [get_ports scan_enable]
    utl::info FLW 611 [format "%s: worst setup slack %.3f ns (scan enable at 0), hold slack %.3f ns, %d slew and %d capacitance misses" \
        $tag $setup [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Pixel tree
# ----------------------------------------------------------------------------

# The limits are 3.5 ns of insertion delay and 0.6 ns of skew at ss; the
# repair aims inside them by the room that the reroute of its own nets
# and the extraction may take
set eco_insertion_bound 3.45
set eco_skew_bound      0.55
set eco_clock_delay_cell sky130_fd_sc_hd__clkbuf_2
set eco_clock_rounds    3

# Arrival of the pixel clock's rising edge at each register and macro clock
# pin, from the port, without the constraints' 5% derate of every cell and
# net on the tree, as the own clock check reads it
proc eco_clock_origin {} {
    set source [sta::find_pin [get_full_name [lindex [get_property [get_clocks pix_clk] sources] 0]]]
    return [expr {min([get_property $source arrival_max_rise], [get_property $source arrival_max_fall])}]
}

proc eco_pin_arrival {pin origin} {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [expr {($arrival - $origin) / 1.05}]
}

proc eco_clock_arrivals {} {
    set origin [eco_clock_origin]
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks pix_clk] -clock_pins] {
        dict set arrivals [get_full_name $pin] [eco_pin_arrival $pin $origin]
    }
    return $arrivals
}

proc eco_clock_state {tag} {
    set arrivals [eco_clock_arrivals]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::info FLW 630 [format "%s: pix_clk insertion %.3f ns, skew %.3f ns at ss (%d sinks)" \
        $tag $latest [expr {$latest - $earliest}] [dict size $arrivals]]
    return [list $latest $earliest]
}

# Sinks grouped by the net at their clock pin, with each group's earliest
# and latest arrival
proc eco_clock_groups {arrivals} {
    set groups {}
    dict for {pin arrival} $arrivals {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        if {[dict exists $groups $net]} {
            lassign [dict get $groups $net] low high pins
            dict set groups $net [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [concat $pins [list $pin]]]
        } else {
            dict set groups $net [list $arrival $arrival [list $pin]]
        }
    }
    return $groups
}

# Brings the pixel tree within the skew bound without passing the latest
# sink or the insertion bound.  A group that starts before the ceiling
# less the skew bound gets a delay buffer between its driver and its pins,
# only where its latest pin then stays under the ceiling.  The late groups
# are left as they are: they are the degamma gates that the frozen repair
# delays for their enables' setup, and a larger driver there loads the
# stage ahead (on H1k's replacement, clkbuf_4 and clkbuf_8 on four of them
# took the latest sink from 3.442 to 3.479 and 3.466 ns).  Every round
# measures again, and what is left outside the bounds is reported.
proc eco_bound_clock {block insertion_bound skew_bound} {
    global eco_clock_delay_cell eco_clock_rounds
    set delayed 0
    for {set round 0} {$round < $eco_clock_rounds} {incr round} {
        set groups [eco_clock_groups [eco_clock_arrivals]]
        set latest -1e30
        dict for {net figures} $groups {
            set latest [expr {max($latest, [lindex $figures 1])}]
        }
        set ceiling [expr {min($latest, $insertion_bound)}]
        set floor [expr {$ceiling - $skew_bound}]
        set changes 0
        dict for {net figures} $groups {
            lassign $figures low high pins
            if {$low >= $floor} continue
            # A clkbuf_2 adds about 0.19 ns on a leaf net (frozen routed
            # repair's probe on H1f)
            if {$high + 0.19 > $ceiling} continue
            set driver [net_driver_pin $net]
            if {$driver eq ""} continue
            set sx 0.0
            set sy 0.0
            foreach pin $pins {
                lassign [pin_location $block $pin] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lassign [pin_location $block $driver] dx dy
            set n [llength $pins]
            insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell $eco_clock_delay_cell \
                -location [list [expr {($dx + $sx / $n) / 2.0}] [expr {($dy + $sy / $n) / 2.0}]] \
                -buffer_name eco_clock_delay_$delayed -net_name eco_clock_net_$delayed
            utl::info FLW 632 [format "%d clock pins on %s start at %.3f ns: delay buffer" $n $net $low]
            incr delayed
            incr changes
        }
        sta::find_timing_cmd 1
        lassign [eco_clock_state "clock repair round [expr {$round + 1}]"] latest earliest
        if {!$changes || $latest - $earliest <= $skew_bound} break
    }
    if {$latest > $insertion_bound || $latest - $earliest > $skew_bound} {
        utl::warn FLW 633 [format "pixel tree left at %.3f ns of insertion and %.3f ns of skew" $latest [expr {$latest - $earliest}]]
    }
    return $delayed
}

# ----------------------------------------------------------------------------
# Kit views with the typical corner
# ----------------------------------------------------------------------------

# The repair rounds read the typical corner beside the slow and fast ones:
# sign-off holds the clock pins' slew to 150 ps at tt, and the kit update
# took H1k's worst clock pin from 142.45 to 152.81 ps there (run cost_h1k)
set eco_corner_libs [dict create \
    ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt_025C_1v80 $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set eco_corners [dict keys $eco_corner_libs]

proc eco_read_kit_views {} {
    global platform_dir eco_corner_libs sram_lib sram_lef
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef
    define_corners {*}[dict keys $eco_corner_libs]
    dict for {corner lib} $eco_corner_libs {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $sram_lib
    }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Sign-off's limit at the register and macro clock pins, at tt, and the
# repair's aim inside it
set eco_clock_pin_slew_limit 0.150
set eco_clock_pin_slew_margin 10
set eco_clock_pin_buffer sky130_fd_sc_hd__clkbuf_4

# Slew at a pin at one corner, the larger of rise and fall, in ns.  The
# pin properties give the worst over all corners, so report_slews is read
# ("PIN ^ MIN:MAX v MIN:MAX").
proc eco_pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([-\d.]+):([-\d.]+) v ([-\d.]+):([-\d.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        utl::error FLW 656 "no slew of $pin at $corner in: $text"
    }
    return [expr {max($rise_max, $fall_max)}]
}

# Clock pins over the aim at tt, grouped by their net.  Slew is larger at
# ss than at tt, so the pins within the aim at every corner are passed by
# their worst slew first.
proc eco_slow_clock_pins {corner aim} {
    set found [dict create]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $aim} continue
        set slew [eco_pin_slew $pin $corner]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $aim} {
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend found $net [get_full_name $pin]
        }
    }
    return [list $found $worst]
}

# The sinks put back on the net that drives the buffer before them, and
# the buffer and its net removed
proc eco_undo_leaf_buffer {sinks} {
    set inner [[sta::sta_to_db_pin [lindex $sinks 0]] getNet]
    set buffer ""
    foreach term [$inner getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 667 "no buffer drives [get_full_name [lindex $sinks 0]]"
    }
    set outer ""
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            set outer [$term getNet]
        }
    }
    foreach sink $sinks {
        set pin [sta::sta_to_db_pin $sink]
        $pin disconnect
        $pin connect $outer
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    sta::find_timing_cmd 1
}

# Mends the clock pins over the aim at tt.  The driver of their net is
# sized to its next allowed drive; where it has none (sdlclkp_4 is the
# largest clock gate), a clock buffer beside the net's pins takes them
# all, so that the long wire ends at the buffer.  A buffer makes those
# pins later, so it goes in only where their latest arrival with it stays
# under the insertion bound; what is left over the aim is reported.
# Returns the number of cells sized and buffers inserted.
proc eco_mend_clock_pin_slew {block insertion_bound} {
    global eco_clock_pin_slew_limit eco_clock_pin_slew_margin eco_clock_pin_buffer
    set aim [expr {$eco_clock_pin_slew_limit * (1.0 - $eco_clock_pin_slew_margin / 100.0)}]
    lassign [eco_slow_clock_pins tt_025C_1v80 $aim] slow worst
    utl::info FLW 657 [format "clock pins: %d nets with pins over %.3f ns at tt, worst %.3f ns" [dict size $slow] $aim $worst]
    set arrivals [eco_clock_arrivals]
    set mended 0
    dict for {net pins} $slow {
        set driver [net_driver_pin $net]
        if {$driver eq ""} continue
        set inst [get_cells -of_objects [get_pins $driver]]
        set master [get_property $inst ref_name]
        set bigger [next_drive_cell $master]
        if {$bigger ne ""} {
            replace_cell $inst $bigger
            utl::info FLW 658 "[get_full_name $inst] sized from $master to $bigger for [llength $pins] clock pins on $net"
            incr mended
            continue
        }
        set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set latest 0.0
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            set name [get_full_name $sink]
            if {[dict exists $arrivals $name]} {
                set latest [expr {max($latest, [dict get $arrivals $name])}]
            }
            lassign [pin_location $block $name] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        # A clkbuf on a leaf net adds about 0.19 ns (as in eco_bound_clock);
        # the arrival is measured again after the insertion, since on the
        # rebuild's replacement one buffer took four pins from 3.419 to
        # 3.530 ns
        if {$latest + 0.19 > $insertion_bound} {
            utl::warn FLW 659 [format "%d clock pins on %s over the slew aim, left: latest %.3f ns with a buffer passes %.3f ns" \
                [llength $pins] $net [expr {$latest + 0.19}] $insertion_bound]
            continue
        }
        set n [llength $sinks]
        insert_buffer -net $net -load_pins $sinks -buffer_cell $eco_clock_pin_buffer \
            -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
            -buffer_name eco_clock_slew_$mended -net_name eco_clock_slew_net_$mended
        sta::find_timing_cmd 1
        set origin [eco_clock_origin]
        set after 0.0
        foreach sink $sinks {
            set after [expr {max($after, [eco_pin_arrival $sink $origin])}]
        }
        if {$after > $insertion_bound} {
            eco_undo_leaf_buffer $sinks
            utl::warn FLW 659 [format "%d clock pins on %s over the slew aim, left: with a buffer their latest arrival is %.3f ns, over %.3f ns" \
                [llength $pins] $net $after $insertion_bound]
            continue
        }
        utl::info FLW 658 [format "buffer beside the %d pins of %s (%d over the aim), driver %s, latest arrival %.3f ns" \
            $n $net [llength $pins] $master $after]
        incr mended
    }
    sta::find_timing_cmd 1
    lassign [eco_slow_clock_pins tt_025C_1v80 $aim] slow worst
    utl::info FLW 657 [format "clock pins after the mend: %d nets with pins over %.3f ns at tt, worst %.3f ns" [dict size $slow] $aim $worst]
    return $mended
}

# ----------------------------------------------------------------------------
# Antennas after the route
# ----------------------------------------------------------------------------

# As the frozen mending stage: a buffer beside the pins of each net that
# breaks an antenna rule after the route, so that the long wire ends at the
# buffer's larger gate and the pins keep a short wire of their own; where a
# pin is the input of such a buffer from an earlier round, the new one goes
# halfway between the net's driver and the pins.  No diode is added after
# the route: the frozen rebuild's routed repair added 629 diodes for 84
# nets, and the detailed route after it stopped with DRT-0352.
set eco_antenna_buffer sky130_fd_sc_hd__buf_4
set eco_antenna_rounds 2

proc eco_buffer_antenna_pins {block violations cell stem} {
    set inserted 0
    dict for {net pins} $violations {
        set sx 0.0
        set sy 0.0
        set found {}
        set halfway 0
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 660 "antenna pin $name of net $net not found"
            }
            lassign [pin_location $block [get_full_name $pin]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend found $pin
            if {[string match *antenna_buffer_* [get_full_name [get_cells -of_objects $pin]]]} {
                set halfway 1
            }
        }
        set n [llength $found]
        set x [expr {$sx / $n}]
        set y [expr {$sy / $n}]
        set current [get_full_name [get_nets -of_objects [lindex $found 0]]]
        if {$halfway} {
            set driver [net_driver_pin $current]
            if {$driver eq ""} {
                utl::error FLW 661 "antenna net $current has no single driver"
            }
            lassign [pin_location $block $driver] dx dy
            set x [expr {($x + $dx) / 2.0}]
            set y [expr {($y + $dy) / 2.0}]
        }
        insert_buffer -net $current -load_pins $found -buffer_cell $cell -location [list $x $y] \
            -buffer_name ${stem}_antenna_buffer_$inserted -net_name ${stem}_antenna_net_$inserted
        utl::info FLW 662 [format "%s: buffer %s %d pins of %s at (%.1f, %.1f)" $stem \
            [expr {$halfway ? "halfway to" : "beside"}] $n $net $x $y]
        incr inserted
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Useful skew, bounded
# ----------------------------------------------------------------------------

# The frozen routed repair delays the clock of each degamma gate whose
# enable misses setup (the enable comes from in_valid and in_frame_start
# through the load of the active copies), without a bound on how late its
# registers then come.  Here a gate takes a clock buffer only while the
# latest of its registers stays under the ceiling (the latest sink of the
# tree or the insertion bound, the smaller), so the step can move no sink
# past the latest one and can only narrow the skew.  As in the frozen step,
# each register behind the gate must launch with spare ns of setup slack
# beyond the buffer's delay.  Returns the number of buffers.
proc eco_gate_registers {gate} {
    set pins {}
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
        set cell [get_cells -of_objects $sink]
        if {[string match *buf* [get_property $cell ref_name]]} {
            set out [get_pins -of_objects $cell -filter "direction == output"]
            foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
                lappend pins $leaf
            }
        } else {
            lappend pins $sink
        }
    }
    return $pins
}

# The gate's CLK pin back on the tip net, and the buffer that drives it
# and its net removed.  The buffer is found by its net, and the database
# objects through the timer's, so that escaped names need no care.
proc eco_undo_clock_buffer {block gate tip} {
    set pin [sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]]
    set inner [$pin getNet]
    set buffer ""
    foreach term [$inner getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 666 "no buffer drives the CLK pin of [get_full_name $gate]"
    }
    $pin disconnect
    $pin connect $tip
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    sta::find_timing_cmd 1
}

# A clkbuf_2 on a gate's CLK pin adds 0.15 to 0.25 ns at ss (trial E3 on
# H1k's replacement).  A gate is tried where the smaller would keep its
# registers under the ceiling, and the buffer is taken out again where the
# registers, measured after the insertion, pass it.
set eco_skew_delay 0.15

proc eco_skew_late_gates {block target insertion_bound} {
    global route_skew_cell eco_skew_delay route_skew_buffers route_skew_spare
    set origin [eco_clock_origin]
    set latest [tcl::mathfunc::max {*}[dict values [eco_clock_arrivals]]]
    set ceiling [expr {min($latest, $insertion_bound)}]
    set inserted 0
    set gates 0
    foreach gate_pin [get_pins -quiet -hierarchical */GATE] {
        set gate [get_cells -of_objects $gate_pin]
        if {![string match *sdlclkp* [get_property $gate ref_name]]} continue
        for {set round 0} {$round < $route_skew_buffers} {incr round} {
            set slack [get_property $gate_pin slack_max]
            if {$slack >= $target} break
            set registers [eco_gate_registers $gate]
            set late 0.0
            set launch 1e9
            foreach clock_pin $registers {
                set late [expr {max($late, [eco_pin_arrival $clock_pin $origin])}]
                foreach q [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
                    set launch [expr {min($launch, [get_property $q slack_max])}]
                }
            }
            if {$late + $eco_skew_delay > $ceiling} {
                utl::info FLW 663 [format "%s keeps its clock: its latest register at %.3f ns, ceiling %.3f ns" \
                    [get_full_name $gate] $late $ceiling]
                break
            }
            if {$launch < $eco_skew_delay + $route_skew_spare} {
                utl::info FLW 663 [format "%s keeps its clock: its registers launch with %.3f ns" [get_full_name $gate] $launch]
                break
            }
            set clk [get_pins [get_full_name $gate]/CLK]
            set before [get_property $clk arrival_max_rise]
            set tip [[sta::sta_to_db_pin $clk] getNet]
            insert_buffer -load_pins $clk -buffer_cell $route_skew_cell -location [pin_location $block [get_full_name $clk]] \
                -buffer_name eco_skew_buffer_$inserted -net_name eco_skew_net_$inserted
            set after 0.0
            foreach clock_pin $registers {
                set after [expr {max($after, [eco_pin_arrival $clock_pin $origin])}]
            }
            if {$after > $ceiling} {
                eco_undo_clock_buffer $block $gate $tip
                utl::info FLW 663 [format "%s keeps its clock: with a buffer its latest register comes at %.3f ns, ceiling %.3f ns" \
                    [get_full_name $gate] $after $ceiling]
                break
            }
            if {$round == 0} { incr gates }
            incr inserted
            utl::info FLW 664 [format "%s clock delayed %.3f ns (GATE slack was %.3f ns, latest register %.3f ns, launch slack %.3f ns)" \
                [get_full_name $gate] [expr {[get_property $clk arrival_max_rise] - $before}] $slack $after $launch]
        }
    }
    sta::find_timing_cmd 1
    lassign [eco_clock_state "after the useful skew"] latest earliest
    utl::info FLW 665 [format "useful skew: %d clock buffers on %d clock gates; worst setup slack %.3f ns" \
        $inserted $gates [expr {[sta::worst_slack_cmd max] * 1e9}]]
    return $inserted
}
