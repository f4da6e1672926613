# ============================================================================
# tip_balance.tcl : pix_clk tips balanced again on the global routes
# ============================================================================

# The tips were balanced on placement estimates, which miss the detours of
# long tip nets: on F4b a clkbuf_8 tip net of 0.087 pF by estimate carried
# 0.158 pF once routed and set the insertion delay 0.34 ns above the
# placement figure.  Each tip is therefore set once more on the global
# routes' parasitics, by its driver's size and by one second stage more or
# fewer a round, towards the slowest tip at its fastest.  The balance
# evens the tips only: the slowest tip sets the target and keeps its delay.
# A clkbuf_8 stays only where its loads' slew is under 0.25 ns at ss.  The
# loads are clock gates and leaf buffers; the 150 ps clock-pin limit at tt
# holds on the register pins behind them.
set balance_buffers      {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set balance_stage        sky130_fd_sc_hd__clkbuf_16
set balance_slew_ns      0.25
set balance_tolerance_ns 0.02
set balance_rounds       2

# SRAM port tips hang a stage short of the band tips, and with the tree
# step's four second stages one still arrived 0.6 ns early on the global
# routes, so two more are allowed here.
set balance_most_stages  6

set block [ord::get_db_block]

proc balance_rising_arrival {pin} {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Register and macro clock pins below a net
proc balance_sinks {net_name} {
    set sinks {}
    set queue [list [get_nets $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne "" && $output_net ne "NULL"} {
                    lappend queue $output_net
                }
            }
        }
    }
    return $sinks
}

proc balance_latest {sinks} {
    set latest -1e30
    foreach sink $sinks {
        set latest [expr {max($latest, [balance_rising_arrival $sink])}]
    }
    return $latest
}

proc balance_load_slew {net_name} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
}

# Latest and earliest arrival below the tips, from the pin
proc balance_spread {tip_sinks origin} {
    set latest -1e30
    set earliest 1e30
    dict for {tip_net sinks} $tip_sinks {
        foreach sink $sinks {
            set arrival [expr {[balance_rising_arrival $sink] - $origin}]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    list $latest $earliest
}

# Second stages of a tip, from the tip net's driver back to the first
# one.  The tip buffer itself is buffer 0.
proc balance_stages {block tip_net} {
    set stages {}
    set inst [[[$block findNet $tip_net] getFirstOutput] getInst]
    while {[regexp "^${tip_net}_buffer_(\[1-9\]|route)" [$inst getName]]} {
        lappend stages $inst
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    return $stages
}

# ----------------------------------------------------------------------------
# Tips and their sinks
# ----------------------------------------------------------------------------

set tip_nets {}
foreach net [$block getNets] {
    if {[regexp {^pix_clk_tip_\d+$} [$net getName]]} {
        lappend tip_nets [$net getName]
    }
}
set origin_pin [sta::find_pin pix_clk]
set tip_sinks [dict create]
foreach tip_net $tip_nets {
    dict set tip_sinks $tip_net [balance_sinks $tip_net]
}
estimate_parasitics -global_routing
lassign [balance_spread $tip_sinks [balance_rising_arrival $origin_pin]] latest earliest
utl::info FLW 229 [format "pix_clk sinks on global routes before balance: latest %.3f, earliest %.3f ns" \
    $latest $earliest]

set target ""
for {set round 0} {$round < $balance_rounds} {incr round} {

    # Drivers and a stage's worth for each tip: the mean delay from the tip
    # buffer's input to the last stage's input, over stages that drive
    # only a feed net
    set tip_drivers  [dict create]
    set tip_masters  [dict create]
    set tip_stage_ns [dict create]
    foreach tip_net $tip_nets {
        set driver [[[$block findNet $tip_net] getFirstOutput] getInst]
        dict set tip_drivers $tip_net $driver
        dict set tip_masters $tip_net [[$driver getMaster] getName]
        set stages [balance_stages $block $tip_net]
        if {[llength $stages]} {
            dict set tip_stage_ns $tip_net [expr {
                ([balance_rising_arrival [sta::find_pin [[lindex $stages 0] getName]/A]] -
                 [balance_rising_arrival [sta::find_pin ${tip_net}_buffer_0/A]]) / [llength $stages]}]
        }
    }
    set stage_values [lsort -real [dict values $tip_stage_ns]]
    set typical_stage_ns 0.25
    if {[llength $stage_values]} {
        set typical_stage_ns [lindex $stage_values [expr {[llength $stage_values] / 2}]]
    }

    # Arrivals for each driver size.  Drivers are swapped in place, on the
    # routes as they stand, and legalized only once the choice is made.
    set trial_latest [dict create]
    set trial_slew   [dict create]
    foreach master_name $balance_buffers {
        set master [[ord::get_db] findMaster $master_name]
        dict for {tip_net driver} $tip_drivers {
            $driver swapMaster $master
        }
        estimate_parasitics -global_routing
        set origin [balance_rising_arrival $origin_pin]
        foreach tip_net $tip_nets {
            dict set trial_latest $tip_net $master_name \
                [expr {[balance_latest [dict get $tip_sinks $tip_net]] - $origin}]
            dict set trial_slew $tip_net $master_name [balance_load_slew $tip_net]
        }
    }
    dict for {tip_net driver} $tip_drivers {
        $driver swapMaster [[ord::get_db] findMaster [dict get $tip_masters $tip_net]]
    }

    # Options for each tip: {latest stages master}, one stage more or fewer
    # counted at the tip's own stage delay
    set options [dict create]
    foreach tip_net $tip_nets {
        set stages [llength [balance_stages $block $tip_net]]
        set stage_ns $typical_stage_ns
        if {[dict exists $tip_stage_ns $tip_net]} {
            set stage_ns [dict get $tip_stage_ns $tip_net]
        }
        set candidates {}
        foreach change {-1 0 1} {
            set count [expr {$stages + $change}]
            if {$count < 0 || $count > $balance_most_stages} continue
            foreach master_name $balance_buffers {
                if {$master_name ne [lindex $balance_buffers 0] &&
                    [dict get $trial_slew $tip_net $master_name] > $balance_slew_ns} continue
                lappend candidates [list [expr {[dict get $trial_latest $tip_net $master_name] + $change * $stage_ns}] \
                    $count $master_name]
            }
        }
        dict set options $tip_net [lsort -real -index 0 $candidates]
    }

    # The target is the slowest tip at its fastest option, set once
    if {$target eq ""} {
        set target -1e30
        dict for {tip_net candidates} $options {
            set target [expr {max($target, [lindex $candidates 0 0])}]
        }
    }
    set choice [dict create]
    dict for {tip_net candidates} $options {
        set best [lindex $candidates 0]
        foreach option $candidates {
            if {[lindex $option 0] <= $target + $balance_tolerance_ns} {
                set best $option
            }
        }
        dict set choice $tip_net $best
    }

    # Changes, legalized and routed incrementally.  The route keeps the
    # first route's overflow, so the incremental route is allowed
    # congestion too: without the flag it had not ended after 13 minutes.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations

    set added 0
    set removed 0
    set resized 0
    dict for {tip_net option} $choice {
        lassign $option latest count master_name
        set stages [balance_stages $block $tip_net]
        set net [$block findNet $tip_net]

        # One stage fewer: the stage before the last drives the tip net
        if {$count < [llength $stages]} {
            set last [lindex $stages 0]
            set feed [[$last findITerm A] getNet]
            set previous [[$feed getFirstOutput] getInst]
            [$previous findITerm X] disconnect
            [$last findITerm X] disconnect
            [$last findITerm A] disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $feed
            [$previous findITerm X] connect $net
            incr removed
        }

        # One stage more, beside the driver
        if {$count > [llength $stages]} {
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set feed [odb::dbNet_create $block ${tip_net}_feed_route_$round]
            $feed setSigType CLOCK
            [$driver findITerm X] disconnect
            [$driver findITerm X] connect $feed
            set stage [odb::dbInst_create $block [[ord::get_db] findMaster $balance_stage] \
                ${tip_net}_buffer_route_$round]
            [$stage findITerm A] connect $feed
            [$stage findITerm X] connect $net
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            incr added
        }

        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ne $master_name} {
            $driver swapMaster [[ord::get_db] findMaster $master_name]
            incr resized
        }
    }

    # Only new and resized cells move.  Only the cells locked here are
    # placed again: the taps stay locked (G1 placed them again here, and
    # later legalisations moved some of them).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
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
    global_route -end_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations
    estimate_parasitics -global_routing

    lassign [balance_spread $tip_sinks [balance_rising_arrival $origin_pin]] latest earliest
    utl::info FLW 230 [format "pix_clk tips, round %d: target %.3f ns, %d stages added, %d removed, %d drivers resized" \
        $round $target $added $removed $resized]
    utl::info FLW 231 [format "pix_clk sinks on global routes: latest %.3f, earliest %.3f ns" $latest $earliest]
}
