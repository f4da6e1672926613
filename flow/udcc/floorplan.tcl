# ============================================================================
# floorplan.tcl : outline, macros, keep-outs, pins, scan flops, grid
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set row_height 2.72
set site_width 0.46
set core_area   [expr {($macro_area + $cell_area_um2) / $utilization_target}]
set core_height [expr {round(sqrt($core_area / 2.0) / $row_height) * $row_height}]
# The width is rounded up: a core a hair under twice its height made global
# placement take 256 x 256 bins (16.8 x 8.4 um) in place of 512 x 256, and
# its wire length grew by 9% (run F4).
set core_width  [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
utl::info FLW 100 [format "macro area %.0f um2, core %.2f x %.2f um" $macro_area $core_width $core_height]

# The core starts on the site and row grid, the die margin rounded up to it
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two rows of five, the gain columns west and the stress columns east, with
# the south gap between them and the rest of the width shared out between
# the other channels.
set sram_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
# Every column's west face lies on a gcell edge, like the row faces below,
# and the SRAM is 99 gcells wide, so its east face does too.  A gcell that
# a side face cuts had no vertical capacity, and global routing overflowed
# there at the corners of the south gap (run G0, section 23 of the run
# record).  Gcell edges are on the site grid, since the core starts 22 sites
# from the die's origin and a gcell is 15 sites wide.
set x0      [expr {ceil(($core_x0 + $edge_channel) / $gcell_pitch) * $gcell_pitch}]
set gap     [expr {ceil($south_gap / $gcell_pitch) * $gcell_pitch}]
set channel [expr {floor(($core_x1 - $edge_channel - $x0 - 5 * $sram_width - $gap) / 3.0 / $gcell_pitch) * $gcell_pitch}]
if {$channel < $macro_gap} {
    utl::error FLW 103 [format "channels of %.2f um are narrower than %.1f um" $channel $macro_gap]
}
set column_x {}
set x $x0
for {set column 0} {$column < 5} {incr column} {
    set x [expr {ceil($x / $gcell_pitch - 1e-6) * $gcell_pitch}]
    set sites [expr {($x - $core_x0) / $site_width}]
    if {abs($sites - round($sites)) > 1e-6} {
        utl::error FLW 105 [format "column %d at %.3f um is off the site grid" $column $x]
    }
    lappend column_x $x
    set x [expr {$x + $sram_width + ($column == 1 ? $gap : $channel)}]
}
set east_channel [expr {$core_x1 - ($x - $channel)}]
if {$east_channel < $edge_channel} {
    utl::error FLW 106 [format "the east channel of %.2f um is narrower than %.1f um" $east_channel $edge_channel]
}
utl::info FLW 104 [format "channels of %.2f um, south gap of %.2f um" $channel $gap]

set south_top [expr {ceil(($core_y0 + $edge_channel + $sram_height - $macro_top_offset) / $gcell_pitch) * $gcell_pitch + $macro_top_offset}]
set north_top [expr {floor(($core_y1 - $edge_channel - $macro_top_offset) / $gcell_pitch) * $gcell_pitch + $macro_top_offset}]
set row_y      [dict create south [expr {$south_top - $sram_height}] north [expr {$north_top - $sram_height}]]
set row_orient [dict create south R0 north MX]

set placed {}
foreach inst $macros {
    set name [$inst getName]
    set slot ""
    dict for {pattern candidate} $macro_slots {
        if {[string match $pattern $name]} {
            set slot $candidate
            break
        }
    }
    if {$slot eq "" || $slot in $placed} {
        utl::error FLW 101 "macro $name has no free slot in the floorplan"
    }
    lappend placed $slot
    lassign $slot row column
    set x [lindex $column_x $column]
    set y [dict get $row_y $row]
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 102 [format "%-28s %-5s %2s at %9.3f %9.3f" $name $row [dict get $row_orient $row] $x $y]
}
check_macros

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

# ----------------------------------------------------------------------------
# Soft keep-outs
# ----------------------------------------------------------------------------

# The placer fills the channels with logic, and global routing then
# overflows at their mouths, so the channels and a strip along the inner
# faces of both rows are kept free for global placement only.
proc soft_blockage {x0 y0 x1 y1} {
    global block dbu
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set south_y0 [dict get $row_y south]
set north_y0 [dict get $row_y north]
set south_face [expr {$south_y0 + $sram_height + $inner_face_keepout}]
set north_face [expr {$north_y0 - $inner_face_keepout}]
# The south gap follows the second column, where it was put in above.  The
# widest gap is not always it: F4b's channels came out 2.3 um wider, which
# put the south pins and the pix_clk trunk's start 885 um west of the gap.
set south_gap_column 1
set south_gap_x0 [expr {[lindex $column_x $south_gap_column] + $sram_width}]
set south_gap_x1 [lindex $column_x [expr {$south_gap_column + 1}]]

# channels to the core edge, the south gap left open
soft_blockage $core_x0 $core_y0 $south_gap_x0 $south_y0
soft_blockage $south_gap_x1 $core_y0 $core_x1 $south_y0
soft_blockage $core_x0 [expr {$north_y0 + $sram_height}] $core_x1 $core_y1

# end channels and channels between neighbours, out to the inner faces
set column_edges [list $core_x0]
foreach x $column_x {
    lappend column_edges $x [expr {$x + $sram_width}]
}
lappend column_edges $core_x1
for {set index 0} {$index < [llength $column_edges]} {incr index 2} {
    set x0 [lindex $column_edges $index]
    set x1 [lindex $column_edges [expr {$index + 1}]]
    if {$index / 2 != $south_gap_column + 1} {
        soft_blockage $x0 $south_y0 $x1 $south_face
    }
    soft_blockage $x0 $north_face $x1 [expr {$north_y0 + $sram_height}]
}

# strips along the inner faces
foreach x $column_x {
    soft_blockage $x [expr {$south_y0 + $sram_height}] [expr {$x + $sram_width}] $south_face
    soft_blockage $x $north_face [expr {$x + $sram_width}] $north_y0
}

# ----------------------------------------------------------------------------
# Pins, scan flops and grid
# ----------------------------------------------------------------------------

source flow/udcc/pins.tcl

# Plain flops become mux-D scan flops here, ahead of the grid; the chains
# are stitched by location after global placement.
scan_replace

# Until the chains are stitched, each scan flop takes its own output as scan
# data and the scan enable pin as its select, so that no input floats.
set scan_enable_net [$block findNet scan_enable]
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set scan_select [$inst findITerm SCE]
    set output [$inst findITerm Q]
    if {$scan_data eq "NULL" || $output eq "NULL" || [$scan_data getNet] ne "NULL"} continue
    if {[$output getNet] eq "NULL"} continue
    $scan_select connect $scan_enable_net
    $scan_data connect [$output getNet]
    incr scan_flops
}
utl::info FLW 120 "$scan_flops scan flops, not yet stitched"

source flow/udcc/power_grid.tcl
check_supply_pins

save_stage 2_floorplan
