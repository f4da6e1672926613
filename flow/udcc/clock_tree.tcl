# ============================================================================
# clock_tree.tcl : pix_clk tree placed by script down to the gates
# ============================================================================

set tree_buffer     sky130_fd_sc_hd__clkbuf_16
set pin_buffer_um   20.0
set tree_ndr        clock_double
set group_max_tips  12

# Longest wire from a tip's point to its region or SRAM port gate before a
# feed buffer is added on the way.  At 900 um for the port tips, the gate
# of u_stress_blue_odd's port 1 on run H1's core took two feed buffers and
# set the balance target at placement, 0.14 ns above the latest band tip
# (3.671 against 3.530 ns), and 1,124 second stages followed.  A feed
# buffer's delay follows its input slew and load more than the wire's
# resistance, so one feed on 1.2 mm takes less than two on 0.9 mm.
set tip_reach_um    600.0
set port_reach_um   1200.0

# A port tip's own buffer stands at most this far from its gate, and its
# feed buffers share the rest of the way.  The port gates' clock pins were
# the worst of run F4br at tt (184.8 ps).  A reach of 600 um for the whole
# way took them from 0.314 to 0.297 ns at ss, but its extra stage made an
# SRAM clock pin the latest sink, 0.16 ns later.
set port_tip_reach_um 600.0

# Regions are halved until each holds at most tip_max_sinks sinks within
# tip_max_span_um in each direction, but never below tip_min_sinks.  The
# tip buffer drives the wire to its region and the region's gates and leaf
# buffers, about 0.2 pF in a dense region.  Up to run G1 a region buffer
# at the region's centre drove them, behind a tip buffer that drove it
# alone: on the latest path of run K7 those two stages took 0.472 and
# 0.405 ns for 0.054 and 0.123 pF, where Liberty at ss gives about 0.52
# ns for one clkbuf_16 on both loads.
set tip_max_sinks   20
set tip_min_sinks   4
set tip_max_span_um 150.0

# Regions of leaf buffers are split down to single buffers where they are
# wider than the span.  Stopped at four, three sparse leaf regions of run
# F4b drove up to 0.34 pF at a slew of 0.54 ns, and those tips set the
# balance target 0.13 to 0.19 ns above the slowest gate tip.
set leaf_min_sinks  1

# Balance of the tips: sizes of the buffer that drives a tip net, a
# second stage for a tip this much early, and the overshoot allowed
set tip_buffers {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
}
set tip_stage_ns     0.35
set tip_stage_rounds 4
set tip_tolerance_ns 0.02

# A smaller tip buffer is kept only where the slew at its loads stays
# under this limit with placement parasitics.  The loads are clock gates,
# leaf buffers and the SRAM port gates; sign-off's 150 ps limit at tt
# holds on the register clock pins behind them (14,401 on G1r).  Global routes of run F3
# took a clkbuf_8 on 1 mm of tip wire to 1.26 ns.  At 0.30 ns the port
# gates were left at 0.26 to 0.31 ns at ss, over the 0.25 ns that stands
# for 150 ps at tt.
set tip_slew_limit_ns 0.25

# reg_clk tree, built by the tree builder
set reg_cluster_size     12
set reg_cluster_diameter 50

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers side by side, centred on x y (dbu), from input_net to a new net
proc tree_stage {name count master_name input_net x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set width [$master getWidth]
    set left  [expr {round($x - $count * $width / 2.0)}]
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_buffer_$index]
        [$inst findITerm A] connect $input_net
        [$inst findITerm X] connect $net
        $inst setLocation [expr {$left + $index * $width}] [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
    return $net
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc bounding_box {sinks} {
    set x_values {}
    set y_values {}
    foreach sink $sinks {
        lappend x_values [lindex $sink 0]
        lappend y_values [lindex $sink 1]
    }
    list [tcl::mathfunc::min {*}$x_values] [tcl::mathfunc::min {*}$y_values] \
        [tcl::mathfunc::max {*}$x_values] [tcl::mathfunc::max {*}$y_values]
}

# Sinks {x y iterm} halved across the longer side until small enough
proc split_region {sinks max_sinks min_sinks max_span} {
    lassign [bounding_box $sinks] x_min y_min x_max y_max
    set count [llength $sinks]
    set span_x [expr {$x_max - $x_min}]
    set span_y [expr {$y_max - $y_min}]
    if {$count < 2 * $min_sinks ||
        ($count <= $max_sinks && $span_x <= $max_span && $span_y <= $max_span)} {
        return [list $sinks]
    }
    set ordered [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $sinks]
    set middle  [expr {$count / 2}]
    concat [split_region [lrange $ordered 0 [expr {$middle - 1}]] $max_sinks $min_sinks $max_span] \
        [split_region [lrange $ordered $middle end] $max_sinks $min_sinks $max_span]
}

proc drives_macro {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# Register and macro clock pins below a net, found net by net
proc tree_sinks {net_name} {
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
                # Dummy loads of the tree builder leave their outputs open
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne "" && $output_net ne "NULL"} {
                    lappend queue $output_net
                }
            }
        }
    }
    return $sinks
}

# Arrival of the pin's rising edge, whichever edge it has become
proc rising_arrival {pin} {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc load_slew {net_name} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
}

# Latest and earliest arrival from the pix_clk pin at the given sinks
proc sink_arrivals {sinks} {
    set origin [rising_arrival [sta::find_pin pix_clk]]
    set latest -1e30
    set earliest 1e30
    foreach sink $sinks {
        set arrival [expr {[rising_arrival $sink] - $origin}]
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    list $latest $earliest
}

# ----------------------------------------------------------------------------
# Sinks and regions
# ----------------------------------------------------------------------------

# Every load of the pin's net is a clock gate or a leaf buffer
set port_net [[$block findBTerm pix_clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# SRAM port gates stand out in the macro rows, so each gets a tip of its
# own.
set band_sinks {}
set port_gates {}
foreach sink $sinks {
    if {[drives_macro [[lindex $sink 2] getInst]]} {
        lappend port_gates $sink
    } else {
        lappend band_sinks $sink
    }
}

# Gates and leaf buffers form regions of their own, because a leaf buffer
# of a few registers runs up to 0.2 ns ahead of a gate beside it and only
# whole regions are balanced.
set gate_sinks {}
set leaf_sinks {}
foreach sink $band_sinks {
    if {[string match $clock_gate_master_pattern [[[[lindex $sink 2] getInst] getMaster] getName]]} {
        lappend gate_sinks $sink
    } else {
        lappend leaf_sinks $sink
    }
}
set span [expr {round($tip_max_span_um * $dbu)}]
set regions {}
foreach population [list $gate_sinks $leaf_sinks] min_sinks [list $tip_min_sinks $leaf_min_sinks] {
    if {[llength $population]} {
        lappend regions {*}[split_region $population $tip_max_sinks $min_sinks $span]
    }
}
set band_regions [llength $regions]
foreach sink $port_gates {
    lappend regions [list $sink]
}
set tips {}
foreach region $regions {
    lassign [bounding_box $region] x_min y_min x_max y_max
    lappend tips [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

# ----------------------------------------------------------------------------
# Trunk, spines, groups and tips
# ----------------------------------------------------------------------------

# The band tips are halved by x into two halves of equal tip count, each
# half is cut into two columns of equal width, and each column's tips are
# halved across the longer side into groups of at most group_max_tips.
# The trunk ends midway between the two inner column points.  There one
# spine buffer for each column drives the wire to the column point, where
# one buffer for each group drives the wire to the group's mean point.
# The group's tip buffers stand there, each driving the wire to its
# region and the region's sinks.  Eight buffers at the centre, each
# driving up to 2 mm of branch and 21 tips, reached a slew of 1 ns on the
# global routes.
# Up to run G1 a quarter buffer stood midway on each spine.  The wire's
# resistance hardly counts at these lengths (78 ohm/mm at double width),
# so a clkbuf_16's delay follows its input slew and load, and two stages
# over a spine take longer than one: G1's latest sink, in column 0, took
# 0.628 ns in the spine and 0.681 ns in the quarter stage, 22 loads and
# 0.348 pF (3.958 ns at placement, insertion 3.863 ns on G1r's routes).
# Liberty at ss gives about 0.9 ns for one clkbuf_16 on the whole spine
# (0.5 pF) and 0.75 ns for the group stage behind its slower slew.
proc split_tips {tips members levels max_count} {
    if {[llength $members] <= $max_count && $levels <= 0} {
        return [list $members]
    }
    set points [lmap index $members {lindex $tips $index}]
    lassign [bounding_box $points] x_min y_min x_max y_max
    set axis [expr {$levels > 0 || $x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{tips axis first second} {
        expr {[lindex $tips $first $axis] - [lindex $tips $second $axis]}
    }} $tips $axis] $members]
    set middle [expr {[llength $ordered] / 2}]
    concat [split_tips $tips [lrange $ordered 0 [expr {$middle - 1}]] [expr {$levels - 1}] $max_count] \
        [split_tips $tips [lrange $ordered $middle end] [expr {$levels - 1}] $max_count]
}

proc midpoint {first second} {
    list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
        [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc mean_of {tips members} {
    mean_point [lmap index $members {lindex $tips $index}]
}

# Columns and groups of the band tips
set band_tips [lrange [lsearch -all $tips *] 0 [expr {$band_regions - 1}]]
set columns {}
foreach half [split_tips $tips $band_tips 1 [llength $band_tips]] {
    set x_values [lmap index $half {lindex $tips $index 0}]
    set middle [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
    set west {}
    set east {}
    foreach index $half {
        if {[lindex $tips $index 0] < $middle} {
            lappend west $index
        } else {
            lappend east $index
        }
    }
    foreach members [list $west $east] {
        lappend columns [list [mean_of $tips $members] [split_tips $tips $members 0 $group_max_tips]]
    }
}

# Each SRAM port tip hangs from the spine net of the column nearest to
# its gate, a group stage short of the band tips, because its gate stands
# in a macro row up to 2.4 mm from the column point and the farther ones
# take a feed buffer (13 of G1's 20).  Fed from a group, the far port tips set the insertion delay of
# the whole tree.
set port_tips [lrange [lsearch -all $tips *] $band_regions end]
set column_ports [dict create]
foreach index $port_tips {
    set best ""
    foreach column $columns column_index {0 1 2 3} {
        set length [distance [lindex $column 0] [lindex $tips $index]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $column_index]
        }
    }
    dict lappend column_ports [lindex $best 1] $index
}

set centre [midpoint [lindex $columns 1 0] [lindex $columns 2 0]]
set pin_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + round($pin_buffer_um * $dbu)}]
set trunk_net [tree_stage pix_clk_trunk 1 $tree_buffer $port_net $pin_x $pin_y]
set tree_nets [list $trunk_net]

# Tip buffer at point for the region of index.  Where the region lies
# farther than reach, feed buffers stand at equal steps on the way, and
# the last step is cut to last_reach where one is given.
proc build_tip {index input_net point reach {last_reach 0}} {
    global tips regions band_regions tree_buffer tree_nets tip_nets
    lassign $point x y
    lassign [lindex $tips $index] end_x end_y
    set length [distance $point [lindex $tips $index]]
    set steps [expr {int(ceil($length / double($reach)))}]
    set covered [expr {($steps - 1) / double(max($steps, 1))}]
    if {$last_reach > 0 && $steps > 1 && $length * (1.0 - $covered) > $last_reach} {
        set covered [expr {1.0 - $last_reach / double($length)}]
    }
    for {set step 1} {$step < $steps} {incr step} {
        set input_net [tree_stage pix_clk_tip_${index}_feed_far_$step 1 $tree_buffer $input_net {*}$point]
        lappend tree_nets $input_net
        set share [expr {$covered * $step / ($steps - 1)}]
        set point [list [expr {round($x + ($end_x - $x) * $share)}] [expr {round($y + ($end_y - $y) * $share)}]]
    }
    set tip_net [tree_stage pix_clk_tip_$index 1 $tree_buffer $input_net {*}$point]
    lappend tree_nets $tip_net
    lappend tip_nets [$tip_net getName]
    foreach sink [lindex $regions $index] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $tip_net
    }
}

set tip_nets {}
set tip_reach [expr {round($tip_reach_um * $dbu)}]
set port_reach [expr {round($port_reach_um * $dbu)}]
set port_tip_reach [expr {round($port_tip_reach_um * $dbu)}]
foreach column $columns column_index {0 1 2 3} {
    lassign $column column_point groups
    set spine_net [tree_stage pix_clk_spine_$column_index 1 $tree_buffer $trunk_net {*}$centre]
    lappend tree_nets $spine_net

    foreach members $groups group_index [lsearch -all $groups *] {
        set group_point [mean_of $tips $members]
        set group_net [tree_stage pix_clk_group_${column_index}_$group_index 1 $tree_buffer \
            $spine_net {*}$column_point]
        lappend tree_nets $group_net
        foreach index $members {
            build_tip $index $group_net $group_point $tip_reach
        }
    }
    if {[dict exists $column_ports $column_index]} {
        foreach index [dict get $column_ports $column_index] {
            build_tip $index $spine_net $column_point $port_reach $port_tip_reach
        }
    }
}
lassign $centre centre_x centre_y
utl::info FLW 220 [format "pix_clk trunk from %.1f %.1f to %.1f %.1f, %d tips" \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $tip_nets]]
foreach column $columns column_index {0 1 2 3} {
    lassign [lindex $column 0] x y
    utl::info FLW 223 [format "pix_clk column %d at %.0f %.0f, %d groups" $column_index \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [lindex $column 1]]]
}

# ----------------------------------------------------------------------------
# reg_clk tree
# ----------------------------------------------------------------------------

# The pix_clk tree is legalized and held firm while the tree builder builds
# reg_clk, so that none of its buffers moves.  The tree builder is given
# none of the pix_clk nets, because its root buffer in each tip's region
# and the level below it took two stages where one buffer serves.
set_placement_padding -masters $npc_padding_masters -left 1 -right 1
detailed_placement
set tree_buffers {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_buffers [$iterm getInst]
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

clock_tree_synthesis \
    -clk_nets reg_clk \
    -root_buf $tree_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $reg_cluster_size \
    -sink_clustering_max_diameter $reg_cluster_diameter \
    -no_insertion_delay \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]
foreach inst $tree_buffers {
    $inst setPlacementStatus PLACED
}

# The trunk and spine nets take double width and spacing.  With
# the rule on the 32 group nets as well, global routing dropped it from
# group nets one at a time, each after a full round of overflow iterations.
create_ndr -name $tree_ndr -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net $tree_nets {
    if {![regexp {^pix_clk_(trunk|spine)} [$net getName]]} continue
    assign_ndr -ndr $tree_ndr -net [$net getName]
}

# ----------------------------------------------------------------------------
# Balance of the tips
# ----------------------------------------------------------------------------

# Every tip is brought up to the arrival of the latest tip, counted at its
# latest sink.  A tip that is at least a stage early first gets a second
# buffer, and the buffer that drives the tip net then takes the size whose
# latest sink comes nearest the target without passing it.
# A clkbuf_4 on a tip net took 1.3 ns with a slow input, far from its
# table, so the sizes stop at clkbuf_8.  The tree's buffers are legalized
# first, because their moves shift the arrivals.
detailed_placement
estimate_parasitics -placement
set tip_sinks [dict create]
set tip_latest [dict create]
foreach tip_net $tip_nets {
    dict set tip_sinks $tip_net [tree_sinks $tip_net]
    dict set tip_latest $tip_net [lindex [sink_arrivals [dict get $tip_sinks $tip_net]] 0]
}
set target [tcl::mathfunc::max {*}[dict values $tip_latest]]

set added_stages 0
for {set round 0} {$round < $tip_stage_rounds} {incr round} {
    set added 0
    foreach tip_net $tip_nets {
        if {$target - [dict get $tip_latest $tip_net] < $tip_stage_ns} continue
        set net    [$block findNet $tip_net]
        set driver [$net getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set feed [odb::dbNet_create $block ${tip_net}_feed_$round]
        $feed setSigType CLOCK
        $driver disconnect
        $driver connect $feed
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] \
            ${tip_net}_buffer_[expr {$round + 1}]]
        [$stage findITerm A] connect $feed
        [$stage findITerm X] connect $net
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        incr added
    }
    if {!$added} break
    incr added_stages $added
    estimate_parasitics -placement
    foreach tip_net $tip_nets {
        dict set tip_latest $tip_net [lindex [sink_arrivals [dict get $tip_sinks $tip_net]] 0]
    }
}

# A new master drops the parasitics of its nets, so every size is tried
# on all tips at once and the parasitics estimated again.  The second
# stages are legalized first, because they stand on their tip buffers.
detailed_placement
set tip_drivers [dict create]
foreach tip_net $tip_nets {
    dict set tip_drivers $tip_net [[[$block findNet $tip_net] getFirstOutput] getInst]
}
set trial_latest [dict create]
set trial_slew   [dict create]
foreach master_name $tip_buffers {
    set master [[ord::get_db] findMaster $master_name]
    dict for {tip_net driver} $tip_drivers {
        $driver swapMaster $master
    }
    estimate_parasitics -placement
    foreach tip_net $tip_nets {
        dict set trial_latest $tip_net $master_name \
            [lindex [sink_arrivals [dict get $tip_sinks $tip_net]] 0]
        dict set trial_slew $tip_net $master_name [load_slew $tip_net]
    }
}
dict for {tip_net driver} $tip_drivers {
    set best_master [lindex $tip_buffers 0]
    set best_latest [dict get $trial_latest $tip_net $best_master]
    foreach master_name [lrange $tip_buffers 1 end] {
        set latest [dict get $trial_latest $tip_net $master_name]
        if {[dict get $trial_slew $tip_net $master_name] > $tip_slew_limit_ns} continue
        if {$latest <= $target + $tip_tolerance_ns && $latest > $best_latest} {
            set best_master $master_name
            set best_latest $latest
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $best_master]
}
estimate_parasitics -placement

foreach tip_net $tip_nets {
    set driver [[[$block findNet $tip_net] getFirstOutput] getInst]
    lassign [sink_arrivals [dict get $tip_sinks $tip_net]] latest earliest
    utl::info FLW 221 [format "%-16s %4d sinks, %-26s latest %.3f earliest %.3f ns, %.3f before sizing" \
        $tip_net [llength [dict get $tip_sinks $tip_net]] [[$driver getMaster] getName] \
        $latest $earliest [dict get $tip_latest $tip_net]]
}
utl::info FLW 222 [format "pix_clk tips balanced to %.3f ns, %d second stages" $target $added_stages]
