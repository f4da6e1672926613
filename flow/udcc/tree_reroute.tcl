# ============================================================================
# tree_reroute.tcl : detoured pix_clk spine nets routed again
# ============================================================================

# Met3 is full across the central band, where the pipeline's buses run from
# west to east, so the router can take a spine net of the tree around it.
# On the first real run with the south gap pin, the two halves of column
# 3's spine (a quarter buffer stood midway up to run G1) were routed 1,076
# and 1,056 um for spans of 625 and 658 um, which made column 3 0.26 ns
# late.  Neither a same-width
# non-default rule (routed first) nor -resistance_aware changed their routes.
# A detoured net is therefore taken off with every signal net that runs on
# met3 through its box, routed alone, and the signal nets are routed after
# it.  The router reroutes only nets whose pins change, hence the pins are
# disconnected and put back rather than the nets marked.
set reroute_ratio     1.25
set reroute_margin_um 50.0

set reroute_block [ord::get_db_block]
set gcell_dbu [expr {round(6.9 * [$reroute_block getDbUnitsPerMicron])}]

proc reroute_guide_length {net} {
    global gcell_dbu
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {met3 met4}} continue
        set box [$guide getBox]
        set length [expr {$length + max(0, [$box dx] - $gcell_dbu) + max(0, [$box dy] - $gcell_dbu)}]
    }
    return $length
}

proc reroute_pin_box {net} {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    list $x_min $y_min $x_max $y_max
}

# ----------------------------------------------------------------------------
# Detoured nets and their corridors
# ----------------------------------------------------------------------------

set dbu [$reroute_block getDbUnitsPerMicron]
set detoured {}
foreach net [$reroute_block getNets] {
    if {![regexp {^pix_clk_spine_\d+$} [$net getName]]} continue
    lassign [reroute_pin_box $net] x_min y_min x_max y_max
    set span [expr {($x_max - $x_min) + ($y_max - $y_min)}]
    set routed [reroute_guide_length $net]
    if {$routed > $reroute_ratio * $span + $reroute_margin_um * $dbu} {
        lappend detoured $net
        utl::info FLW 232 [format "%s routed %.0f um for a span of %.0f um" [$net getName] \
            [expr {$routed / double($dbu)}] [expr {$span / double($dbu)}]]
    }
}

# Horizontal met3 runs of signal nets inside the box, one gcell taller
set corridor_pins [dict create]
foreach net $detoured {
    lassign [reroute_pin_box $net] x_min y_min x_max y_max
    set y_min [expr {$y_min - $gcell_dbu}]
    set y_max [expr {$y_max + $gcell_dbu}]
    foreach other [$reroute_block getNets] {
        if {[$other isSpecial] || [$other getSigType] eq "CLOCK" || [llength [$other getBTerms]]} continue
        if {[dict exists $corridor_pins [$other getName]]} continue
        foreach guide [$other getGuides] {
            if {[[$guide getLayer] getName] ne "met3"} continue
            set box [$guide getBox]
            if {[$box dx] > $gcell_dbu && [$box xMax] > $x_min && [$box xMin] < $x_max &&
                [$box yMax] > $y_min && [$box yMin] < $y_max} {
                dict set corridor_pins [$other getName] [$other getITerms]
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Routes: off together, the tree nets back first
# ----------------------------------------------------------------------------

if {[llength $detoured]} {
    set tree_pins [dict create]
    foreach net $detoured {
        dict set tree_pins [$net getName] [$net getITerms]
    }

    global_route -start_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations
    foreach pin_sets [list $corridor_pins $tree_pins] {
        dict for {name iterms} $pin_sets {
            foreach iterm $iterms {
                $iterm disconnect
            }
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations

    foreach pin_sets [list $tree_pins $corridor_pins] {
        global_route -start_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations
        dict for {name iterms} $pin_sets {
            set net [$reroute_block findNet $name]
            foreach iterm $iterms {
                $iterm connect $net
            }
        }
        global_route -end_incremental -allow_congestion -congestion_iterations $grt_overflow_iterations
    }

    foreach net $detoured {
        utl::info FLW 233 [format "%s routed %.0f um after rerouting, %d signal nets routed after it" \
            [$net getName] [expr {[reroute_guide_length $net] / double($dbu)}] [dict size $corridor_pins]]
    }
}
