# ============================================================================
# repair.tcl : procedures shared by the repair after global routing and the
# repair of the routed block
# ============================================================================

# Master of every instance by name, to find afterwards what repair added or
# resized
proc master_by_instance {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalises the instances that repair added or resized, with every other
# placed instance locked, and returns them.  Only the instances that it
# locked itself are placed again afterwards: the taps are locked from the
# floorplan on, and G1's repair on global routes, which placed every locked
# instance again, let the antenna repair's legalisation move taps (575 cells
# more than 15 um from a tap at sign-off).
proc place_changed_cells {block before} {
    global npc_padding_masters
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $npc_padding_masters -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    return $changed
}

# Pins of every signal net that has a routed wire, as a dictionary from
# the net's name to its sorted pin names, so that a repair's changes to a
# net's connections can be found afterwards
proc routed_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set pins [$net getName] [net_pin_names $net]
    }
    return $pins
}

proc net_pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# Destroys the routed wire of each net that a repair touched: a net with a
# pin on an instance in changed (added, resized, and so moved by the
# legalisation), and a net whose pins differ from those in pins_before
# (buffer removal, pin swaps).  Returns the number of wires destroyed.
proc destroy_touched_wires {block changed pins_before} {
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $touched $name]} continue
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pin_names $net]} {
            dict set touched $name $net
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Destroys the routed wires of the nets with a non-default rule (the pixel
# tree's trunk and spines) and returns their number.  The detailed router,
# run again on a routed database, rips up stretches of those long
# double-width wires and does not lay them again: after the routed repair
# on H1's route (run H1e) the trunk had lost its 664 um met4 stretch and
# left its four spine buffers open, and G1a's trunk lost two stretches
# (283 and 164 um).  Routed anew from their guides they connect.
proc destroy_rule_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Overflow of a global route, as the sum of the overflows in its congestion
# report, or -1 where the router wrote no report (the incremental route
# writes none); the caller removes any old report first.  A violation
# whose overflow cannot be read stops the flow.
proc routing_overflow {report} {
    if {![file exists $report]} {
        return -1
    }
    set overflow 0
    set violations 0
    set stream [open $report r]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[regexp {overflow:(\d+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $stream
    if {$violations > 0 && $overflow == 0} {
        utl::error FLW 240 "$report lists $violations violations without an overflow figure"
    }
    return $overflow
}

# Timing and design-rule figures of the current parasitics, in ns
proc report_repair_state {tag} {
    utl::info FLW 241 [format "%s: worst setup slack %.3f ns, hold slack %.3f ns, %d slew and %d capacitance misses" \
        $tag [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins whose slew or capacitance at a corner comes within margin (in
# percent) of its limit, as a dictionary from the pin's name to
# {value limit}, read from the timer's check report.  repair_design buffers
# and sizes from its own Steiner estimate of each wire, and H1f's routed
# repair left 13 slew and 7 capacitance misses on the extracted wires: the
# output ports scan_out[7] and out_valid behind 2.4 mm of wire, SRAM address
# nets that reach a second SRAM, SRAM read-data pins and a clkbuf_1.  A
# report line that names a pin but cannot be read stops the flow.
proc limit_violators {kind corner margin} {
    set_cmd_units -capacitance fF
    sta::redirect_string_begin
    report_check_types -$kind -max_count 2000 -corner $corner
    set text [sta::redirect_string_end]
    set_cmd_units -capacitance pF
    set found {}
    set listed 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
            utl::error FLW 409 "unread line of the $kind report: $line"
        }
        incr listed
        if {$value > $limit * (1.0 - $margin / 100.0)} {
            dict set found $pin [list $value $limit]
        }
    }
    if {$listed == 0} {
        utl::error FLW 410 "the $kind report at $corner lists no pin"
    }
    return $found
}

# Location of a pin or an output port in microns, through the timer's
# objects so that escaped names need no care
proc pin_location {block name} {
    set dbu [$block getDbUnitsPerMicron]
    if {[string first / $name] < 0} {
        set bterm [sta::sta_to_db_port [get_ports $name]]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The next larger cell of the same function (sky130_fd_sc_hd__NAME_N),
# or "" where the library has none
proc next_drive_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
    foreach bigger {2 4 6 8 12 16} {
        if {$bigger <= $size} continue
        set cell [get_lib_cells -quiet */$stem$bigger]
        if {[llength $cell]} { return [get_name [lindex $cell 0]] }
    }
    return ""
}

# The name of the one output pin on a net, or "" with a warning where it
# has none or several (a net driven by an input port is left as it is)
proc net_driver_pin {net} {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        utl::warn FLW 418 "net $net has [llength $drivers] driver pins and is not mended"
        return ""
    }
    return [get_full_name [lindex $drivers 0]]
}

# Mends the pins that limit_violators finds on the extracted wires:
#  - a driver that breaks its capacitance limit, or whose own output slew
#    breaks the slew target, is sized up to the next cell of its function;
#    an SRAM pin, or a cell with no larger size, gets a buffer beside it
#    that takes all its loads;
#  - loads that break the slew target behind a driver whose own slew is
#    within it are cut off the wire by a buffer halfway between the driver
#    and the loads' centre, so that each half of the wire has a quarter of
#    its RC delay.
# Returns the number of cells sized and buffers inserted.
proc mend_routed_limits {block corner margin buffer_cell} {
    # The new cells' names carry a number after their stem (RSZ crashed
    # in the name maker when none was given)
    set slews [limit_violators max_slew $corner $margin]
    set caps  [limit_violators max_capacitance $corner $margin]
    set drivers {}
    set loads_by_net {}
    foreach pin [dict keys $caps] { dict set drivers $pin 1 }
    dict for {pin figures} $slews {
        if {[string first / $pin] < 0} {
            # an output port
            set db_net [[sta::sta_to_db_port [get_ports $pin]] getNet]
            if {$db_net eq "NULL" || ![llength [get_nets -quiet [$db_net getName]]]} {
                utl::error FLW 413 "no net at port $pin"
            }
            set net [get_full_name [get_nets [$db_net getName]]]
        } elseif {[get_property [get_pins $pin] direction] eq "output"} {
            dict set drivers $pin 1
            continue
        } else {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
        set driver [net_driver_pin $net]
        if {$driver eq ""} continue
        if {[dict exists $slews $driver]} {
            dict set drivers $driver 1
            continue
        }
        dict lappend loads_by_net $net $pin
    }
    set sized 0
    set buffered 0
    foreach pin [dict keys $drivers] {
        set cell [get_cells -of_objects [get_pins $pin]]
        set inst_name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set bigger [expr {[[$inst getMaster] isBlock] ? "" : [next_drive_cell $master]}]
        if {$bigger ne "" && [replace_cell $cell $bigger]} {
            utl::info FLW 414 "$inst_name sized from $master to $bigger ($pin)"
            incr sized
        } else {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            insert_buffer -net $net -buffer_cell $buffer_cell -location [pin_location $block $pin] \
                -buffer_name mend_buffer_$buffered -net_name mend_net_$buffered
            utl::info FLW 415 "buffer inserted after $pin on $net"
            incr buffered
        }
    }
    dict for {net loads} $loads_by_net {
        set driver [net_driver_pin $net]
        lassign [pin_location $block $driver] dx dy
        set sx 0.0
        set sy 0.0
        set places {}
        foreach load $loads {
            lassign [pin_location $block $load] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
            lappend places [list $lx $ly]
        }
        set n [llength $loads]
        # The antenna diodes beside the cut-off loads go with them, so
        # that the driver's wire does not still reach there
        foreach diode [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
            set name [get_full_name $diode]
            if {$name in $loads || [get_property [get_cells -of_objects $diode] ref_name] ne $::antenna_diode_cell} continue
            lassign [pin_location $block $name] px py
            foreach place $places {
                lassign $place lx ly
                if {abs($px - $lx) + abs($py - $ly) < $::antenna_diode_reach} {
                    lappend loads $name
                    break
                }
            }
        }
        set x [expr {($dx + $sx / $n) / 2.0}]
        set y [expr {($dy + $sy / $n) / 2.0}]
        set ports [get_ports -quiet $loads]
        set pins [get_pins -quiet $loads]
        insert_buffer -net $net -load_pins [concat $ports $pins] -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name mend_buffer_$buffered -net_name mend_net_$buffered
        utl::info FLW 416 [format "buffer inserted on %s at (%.1f, %.1f) for %d loads and %d diodes" $net $x $y $n [expr {[llength $loads] - $n}]]
        incr buffered
    }
    sta::find_timing_cmd 1
    utl::info FLW 417 "routed limits: [dict size $slews] slew and [dict size $caps] capacitance pins within $margin% of their limits, $sized cells sized, $buffered buffers inserted"
    return [expr {$sized + $buffered}]
}

# Clock arrivals of the pixel tree, counted from the clock source and with
# the constraints' late OCV derate (1.05 on cells and nets, the only one on
# the clock path) taken out, as the clock tree's targets are judged
# (check_clock_tree.tcl removes the derates).  In ns.
set clock_late_derate 1.05

proc clock_source_arrival {} {
    set source [sta::find_pin [get_full_name [lindex [get_property [get_clocks pix_clk] sources] 0]]]
    return [expr {min([get_property $source arrival_max_rise], [get_property $source arrival_max_fall])}]
}

proc clock_pin_arrival {pin origin} {
    global clock_late_derate
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [expr {($arrival - $origin) / $clock_late_derate}]
}

# The earliest and latest arrival over the pixel clock's register and
# macro clock pins
proc clock_sink_span {} {
    set origin [clock_source_arrival]
    set earliest 1e30
    set latest -1e30
    foreach pin [all_registers -clock [get_clocks pix_clk] -clock_pins] {
        set arrival [clock_pin_arrival $pin $origin]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {$earliest > $latest} {
        utl::error FLW 422 "pix_clk reaches no register clock pin"
    }
    return [list $earliest $latest]
}

# The clock pins behind a clock gate, through the buffers on its GCLK net
proc gate_clock_pins {gate} {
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

proc gate_latest_arrival {gate origin} {
    set late -1e30
    foreach pin [gate_clock_pins $gate] {
        set late [expr {max($late, [clock_pin_arrival $pin $origin])}]
    }
    return $late
}

# Puts a gate's CLK pin back on the net it was taken from, and removes the
# buffer that drove it and that buffer's net
proc undo_gate_clock_buffer {gate tip} {
    set pin [sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]]
    set inner [$pin getNet]
    set buffer ""
    foreach term [$inner getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 423 "no buffer drives the CLK pin of [get_full_name $gate]"
    }
    $pin disconnect
    $pin connect $tip
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    sta::find_timing_cmd 1
}

# Useful skew for the clock gates whose enable misses setup.  The enable
# load_r1 comes from the input ports in_valid and in_frame_start, 8.1 ns
# after the mean clock arrival, and reaches the clones of the degamma
# gates across the band through a buffer tree of four levels, while the
# clock of the gates on spine 1 arrives 0.84 ns before the mean.  A clock
# buffer on a gate's CLK pin gives its enable that buffer's delay and
# delays the gate's registers by as much.  A gate takes a buffer (at most
# max_buffers in a chain) while its GATE pin misses target and each
# register that it clocks launches with at least spare ns of setup slack
# beyond the buffer's estimated delay; hold is repaired afterwards.  A probe on
# H1f's routed database (one clkbuf_2 on each of the 55 gates under 0.05
# ns) took the worst gate path from -0.210 to -0.057 ns and the worst hold
# at ff from +0.084 to +0.045 ns.
# The delayed registers become the tree's latest sinks, so a buffer is
# kept only while the latest register behind the gate, measured after the
# insertion, stays under the ceiling (ns from the clock source, OCV derate
# taken out); a gate whose latest register is already within the
# estimated delay of it is left alone.  On R2, which had no ceiling, two
# buffers on one degamma gate clone took the tree's skew to 0.621 ns at ss
# against the specification's 0.6 ns.  Returns the number of buffers.
proc skew_late_gates {block target cell delay_estimate max_buffers spare ceiling} {
    set origin [clock_source_arrival]
    set inserted 0
    set gates 0
    set refused 0
    foreach gate_pin [get_pins -quiet -hierarchical */GATE] {
        set gate [get_cells -of_objects $gate_pin]
        if {![string match *sdlclkp* [get_property $gate ref_name]]} continue
        for {set round 0} {$round < $max_buffers} {incr round} {
            set slack [get_property $gate_pin slack_max]
            if {$slack >= $target} break
            set late [gate_latest_arrival $gate $origin]
            if {$late + $delay_estimate > $ceiling} {
                utl::info FLW 424 [format "%s keeps its clock: its latest register at %.3f ns, ceiling %.3f ns" \
                    [get_full_name $gate] $late $ceiling]
                incr refused
                break
            }
            set gclk [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
            set launch 1e9
            foreach clock_pin [get_pins -quiet -of_objects $gclk -filter "direction == input"] {
                foreach q [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
                    set launch [expr {min($launch, [get_property $q slack_max])}]
                }
            }
            if {$launch < $delay_estimate + $spare} {
                utl::info FLW 419 [format "%s keeps its clock: its registers launch with %.3f ns" [get_full_name $gate] $launch]
                break
            }
            set clk [get_pins [get_full_name $gate]/CLK]
            set before [get_property $clk arrival_max_rise]
            set tip [[sta::sta_to_db_pin $clk] getNet]
            insert_buffer -load_pins $clk -buffer_cell $cell -location [pin_location $block [get_full_name $clk]] \
                -buffer_name skew_buffer_$inserted -net_name skew_net_$inserted
            set after [gate_latest_arrival $gate $origin]
            if {$after > $ceiling} {
                undo_gate_clock_buffer $gate $tip
                utl::info FLW 424 [format "%s keeps its clock: with a buffer its latest register comes at %.3f ns, ceiling %.3f ns" \
                    [get_full_name $gate] $after $ceiling]
                incr refused
                break
            }
            set delay [expr {[get_property $clk arrival_max_rise] - $before}]
            if {$round == 0} { incr gates }
            incr inserted
            utl::info FLW 420 [format "%s clock delayed %.3f ns (GATE slack was %.3f ns, launch slack %.3f ns, latest register %.3f ns)" \
                [get_full_name $gate] $delay $slack $launch $after]
        }
    }
    # The timer's incremental update after the insertions left a stale
    # worst slack of -9.102 ns on a diode pin in a probe on H1f's database
    # (-0.145 ns after a full update), so timing is found again in full
    sta::find_timing_cmd 1
    lassign [clock_sink_span] earliest latest
    utl::info FLW 421 [format "useful skew: %d clock buffers on %d clock gates, %d refused at the ceiling; worst setup slack %.3f ns, hold slack %.3f ns; pix_clk sinks from %.3f to %.3f ns (skew %.3f ns)" \
        $inserted $gates $refused [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        $earliest $latest [expr {$latest - $earliest}]]
    return $inserted
}

# Nets that break an antenna rule, as a dictionary from the net's name to
# the names of its pins that break it, read from check_antennas' report.
# A violation that the report names under no net or pin stops the flow.
proc antenna_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 431 "no antenna report $report"
    }
    set found [dict create]
    set net ""
    set pin ""
    set stream [open $report r]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            continue
        }
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} continue
        if {[string first VIOLATED $line] >= 0} {
            if {$net eq "" || $pin eq ""} {
                utl::error FLW 432 "antenna violation outside a net and pin in $report: $line"
            }
            if {![dict exists $found $net] || $pin ni [dict get $found $net]} {
                dict lappend found $net $pin
            }
        }
    }
    close $stream
    return $found
}
