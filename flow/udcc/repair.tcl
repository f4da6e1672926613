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

# Location of every instance by name
proc location_by_instance {block} {
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

# Signal nets with a pin on an instance that is new, resized or moved since
# the two records were taken
proc touched_nets {block masters locations} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $locations $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Nets whose routed wire has a point with an extension.  The detailed
# router writes such points at some pin jogs (5,929 nets of F4b's route),
# and reading them back it stops with DRT-1010 (non-orthogonal wire) on
# the first one that a worker touches, so an incremental route has to
# route these nets anew.
proc extended_point_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Destroys the wires of the nets given and of the nets with extended points,
# ahead of an incremental detailed route, and returns how many it destroyed
proc destroy_wires_for_reroute {block nets} {
    set chosen [dict create]
    foreach net [concat $nets [extended_point_nets $block]] {
        dict set chosen [$net getName] $net
    }
    set destroyed 0
    foreach net [dict values $chosen] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
