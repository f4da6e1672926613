# ============================================================================
# place_global.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/2_floorplan.odb
read_constraints $::env(SDC_FILE)
set_layer_settings

# The flow leaves the scan and test inputs free, so that repair buffers the
# scan enable tree and sees the shift paths; sign-off holds them per mode.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_dont_use $dont_use_cells

# Checks held in CI, ahead of the long step
check_constrained
check_macros

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# ----------------------------------------------------------------------------
# R1 against the west pins
# ----------------------------------------------------------------------------

# The stream input registers (R1) and the window and enable copies that
# load with R1 are laid out in a strip along the west edge ahead of global
# placement, because their load enable comes from the input pins.  They are
# held there through global placement and freed for repair and
# legalization.  Region fences stopped global placement with a diverged
# step length (GPL-0304 and GPL-0305).  The 1,584 active degamma knots also
# load with R1, but in the strip their fanout overflowed global routing by
# 43,012 (run F2), so they are left to the placer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
}
set margin  [expr {round($inner_face_keepout * $dbu)}]
set band_y0 [expr {$band_y0 + $margin}]
set band_y1 [expr {$band_y1 - $margin}]

set strip_members {}
foreach inst [$block getInsts] {
    set member [string match "u_pixel_path.u_input.*" [$inst getName]]
    foreach pin {CLK GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [[$iterm getNet] getName]
        if {[string match "u_registers.settings_r1_clock" $net]} {
            set member 1
        }
    }
    if {$member} {
        lappend strip_members [list [$inst getName] $inst]
    }
}

# Every second row, in columns, in name order so that the words of a knot
# stand together
set row_pitch    [expr {round(2 * 2.72 * $dbu)}]
set column_pitch [expr {round($r1_strip_column_um * $dbu)}]
set columns      [expr {round($r1_strip_width * $dbu) / $column_pitch}]
set rows         [expr {($band_y1 - $band_y0) / $row_pitch}]
if {$rows * $columns < [llength $strip_members]} {
    utl::error FLW 131 "the R1 strip holds [expr {$rows * $columns}] of [llength $strip_members] instances"
}
set index 0
foreach item [lsort -index 0 $strip_members] {
    set inst [lindex $item 1]
    set column [expr {$index / $rows}]
    set row    [expr {$index % $rows}]
    set y [expr {$band_y0 + $row * $row_pitch}]
    $inst setLocation [expr {[$core xMin] + $column * $column_pitch}] [expr {$y - ($y - [$core yMin]) % round(2.72 * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
}
utl::info FLW 130 "[llength $strip_members] instances in the R1 strip, $columns columns of $rows rows"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Wirelength-driven placement.  Each timing-driven pass of this OpenROAD
# also rebuffers the critical pins (88,000 on this netlist) at about 1,200 a
# minute, so timing is left to the repair of the placement step.
set_placement_padding -masters $npc_padding_masters -left 1 -right 1
global_placement -density $place_density
foreach item $strip_members {
    [lindex $item 1] setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

check_supply_pins
report_stage 3_place_global

save_stage 3_place_global
