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
proc eco_clock_arrivals {} {
    set clock [get_clocks pix_clk]
    set source [sta::find_pin [get_full_name [lindex [get_property $clock sources] 0]]]
    set origin [expr {min([get_property $source arrival_max_rise], [get_property $source arrival_max_fall])}]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        dict set arrivals [get_full_name $pin] [expr {($arrival - $origin) / 1.05}]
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
