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
