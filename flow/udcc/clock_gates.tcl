# ============================================================================
# clock_gates.tcl : clock gates cloned and placed by their loads
# ============================================================================

# Synthesis keeps one gate for each enable, and its registers lie spread
# over the band: a gate of a dozen registers may span 300 um.  Each gate's
# registers are cut into clusters of neighbours, and every cluster gets its
# own copy of the gate beside it, so that a gate becomes a leaf of the
# tree.  A cluster is halved across its longer side until it holds at most
# the setting's registers and its estimated load stays under
# clock_gate_load_pf, where an sdlclkp_4 gives 0.12 ns of slew at the
# typical corner against the 0.15 ns limit.  Clusters of 16 registers on
# 250 um of wire reached 0.22 ns on the global routes of run F3.  A gate
# that drives an SRAM clock pin moves next to that pin.

set clock_gate_load_pf   0.036
set clock_pin_pf         0.0018
set clock_wire_pf_per_um 0.00021

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Points {x y iterm} halved until each part is small enough.  The wire is
# the half perimeter, grown by 8% for each load past the third.
proc split_points {points max_loads max_load_pf} {
    global clock_pin_pf clock_wire_pf_per_um
    set x_values {}
    set y_values {}
    foreach point $points {
        lappend x_values [lindex $point 0]
        lappend y_values [lindex $point 1]
    }
    set count  [llength $points]
    set span_x [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set span_y [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set wire   [expr {($span_x + $span_y) * (1.0 + 0.08 * max(0, $count - 3))}]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set load   [expr {$count * $clock_pin_pf + $wire / double($dbu) * $clock_wire_pf_per_um}]
    if {$count == 1 || ($count <= $max_loads && $load <= $max_load_pf)} {
        return [list $points]
    }
    set axis    [expr {$span_x >= $span_y ? 0 : 1}]
    set ordered [lsort -integer -index $axis $points]
    set middle  [expr {$count / 2}]
    concat [split_points [lrange $ordered 0 [expr {$middle - 1}]] $max_loads $max_load_pf] \
        [split_points [lrange $ordered $middle end] $max_loads $max_load_pf]
}

proc load_clusters {loads max_loads max_load_pf} {
    set points {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set clusters {}
    foreach part [split_points $points $max_loads $max_load_pf] {
        set members {}
        foreach point $part {
            lappend members [lindex $point 2]
        }
        lappend clusters $members
    }
    return $clusters
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gates_before 0
set clones 0
foreach gate [$block getInsts] {
    if {![string match $clock_gate_master_pattern [[$gate getMaster] getName]]} continue
    incr gates_before
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    set macro_pin ""
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }

    # SRAM port gate beside its clock pin
    if {$macro_pin ne ""} {
        $gate setLocation {*}[centroid [list $macro_pin]]
        continue
    }

    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set group 0
    foreach members [load_clusters $loads $clock_gate_max_loads $clock_gate_load_pf] {
        if {$group == 0} {
            $gate setLocation {*}[centroid $members]
            incr group
            continue
        }
        set name  "[$gate getName]_clone_$group"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        dict for {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "${name}_clock"]
        [$clone findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centroid $members]
        $clone setPlacementStatus PLACED
        incr clones
        incr group
    }
}
utl::info FLW 210 "$gates_before clock gates, $clones clones added"

# ----------------------------------------------------------------------------
# Leaf buffers of the free registers
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm pix_clk] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm SCD] ne "NULL"} {
        lappend free $iterm
    }
}
# A clkbuf_4 follows the gate's delay about 0.05 ns ahead from one to
# sixteen registers, where a clkbuf_2 runs from 0.1 ns ahead to 0.1 ns
# behind, so it replaces the setting's clkbuf_2.
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set leaves 0
foreach members [load_clusters $free $clock_gate_max_loads $clock_gate_load_pf] {
    set name   "pix_clk_leaf_$leaves"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net    [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation {*}[centroid $members]
    $buffer setPlacementStatus PLACED
    incr leaves
}
utl::info FLW 211 "[llength $free] free pix_clk registers behind $leaves leaf buffers"
