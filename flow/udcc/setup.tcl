# ============================================================================
# setup.tcl : settings of the udcc block by flow stage
# ============================================================================

set design_name udcc
# Runs repeat exactly at a fixed thread count; THREADS overrides it for
# side runs only.
set thread_count 12
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 12500

# ABC maps for a 10 ns target, because wires, OCV, setup and the 0.375 ns
# uncertainty take about 2.5 ns of a placed rank at the slow corner.
set abc_delay_target_ps 10000
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff     5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the standard-cell area of the placed design (cells,
# taps, scan flops and repair buffers; no fill or decap) so that it and the
# ten macros (10 x 683.1 x 416.54 = 2,845,375 um2) fill 44.8% of a core twice
# as wide as tall.  This leaves room inside the 44.5% to 45.5% band for the
# larger cells of a later ECO.
#   core area   = (2,845,375 + cell area) / 0.448
#   core height = sqrt(core area / 2), width = 2 x height
# The cell area is that of the first clock-tree run of the full RTL (run
# F1a), whose core was sized for 1,040,000 um2 and came out at 46.0%:
#   placed cells and taps    1,089,800 um2 (run P3)
#   clock tree, cloned gates
#   and hold buffers         1,144,400 um2 after the tree
# The routed layout of run F3c held 1,228,800 um2 of cells and taps (45.37%
# on a 4,238.0 x 2,118.9 um core).  Run G1r, with the rebuilt pixel tree,
# the repair on the global routes and 17,963 antenna diodes, held 1,384,643
# um2 and came out at 45.69% on a core sized for 1,300,000 um2, over the
# band.  The core is now sized for G1r's cell area: about 4,347 x 2,173 um.
set cell_area_um2      1385000
set utilization_target 0.448
set die_margin         10.0

# Macro rows: 40 um to the core edge and a gap of 200 um in the south row
# between the gain and stress columns for the south pins.  The other three
# channels between neighbours share the rest of the width, at least 60 um.
set edge_channel     40.0
set south_gap        200.0
set macro_gap        60.0
# Each row's top face lies on a global-routing gcell edge (6.9 um, 15
# met2 tracks).  With
# the face 0.8 um above an edge, the met4 pins of that face (port 0 in the
# north row, port 1 in the south row) reach 0.26 um into the gcell below,
# which the macro fills, and global routing overflowed there on every pin
# net: 494 in all after 10 iterations on the netlist and placement of run
# K6.  With the face on the edge, the same route left 202, none of them at
# a macro face (run G0, section 23 of the run record).
set gcell_pitch      6.9
set macro_top_offset 0.0

# Macro slots by instance name: row (south R0, north MX) and column from west
set macro_slots {
    *gain_bank0_low*     {north 0}
    *gain_bank0_high*    {north 1}
    *gain_bank1_low*     {south 0}
    *gain_bank1_high*    {south 1}
    *stress_red_even*    {north 2}
    *stress_green_even*  {north 3}
    *stress_blue_even*   {north 4}
    *stress_red_odd*     {south 2}
    *stress_green_odd*   {south 3}
    *stress_blue_odd*    {south 4}
}

# Soft keep-outs for the placer, over channels and along the inner faces
set inner_face_keepout 10.0

# Taps: every cell within 14 um of a tap along its wells
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_halo     2.0

# Pins: the west and east buses on met3 across the central band, the south
# group on met2 in the south row's gap between the gain and stress columns
set pin_layer_side     met3
set pin_layer_south    met2
set pin_length         1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_power  VPWR
set supply_ground VGND
set rail_width        0.48
set stripe_met4_width 1.6
set stripe_met4_pitch 27.14
set strap_met5_width  1.6
set strap_met5_pitch  27.2

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

# Signals use met1 to met4 and met5 carries only the grid straps
set signal_layers met1-met4
set clock_layers  met3-met4
# Wirelength-driven placement at 0.60 packed the logic into a 1.5 mm blob
# that global routing could not clear (run F1a).  At 0.40 the blob was
# 2.1 mm wide, and detailed routing of run F2b still began with 105,062
# violations, 45,738 of them met1 shorts.  At 0.30 the logic covers more
# of the band.  Repair, scan and the tree then add about a third to the
# cell area, so that K6's placement after the tree stood at 45% to 57% in
# the 100 um bins of the register bridge and the band's middle, where the
# overflow of run G0 lies, while the east 1.1 mm of the band stayed empty.
# At 0.25 the logic takes more of the band.
set place_density 0.25

# Cells kept one site from their neighbours at every legalisation, since
# abutting some others breaks the nitride poly cut spacing (npc.2): conb_1
# (tie cells), and and2_0, whose cut meets the standard band of an
# a311oi_1 in the one npc.2 of run F3c.
set npc_padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Strip along the west edge for R1 and the window and enable copies that
# load with it, one every second row and 16 um
set r1_strip_width      150.0
set r1_strip_column_um  16.0

# ----------------------------------------------------------------------------
# Clock trees and repair after them
# ----------------------------------------------------------------------------

set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Clock gates are cloned so that none clocks more than a leaf's registers
set clock_gate_master_pattern sky130_fd_sc_hd__sdlclkp_*
set clock_gate_max_loads      16

# Setup is repaired towards the ECO's margin and hold with a little room
# for the difference between estimated and extracted parasitics.
set setup_repair_margin 0.2
set hold_repair_margin  0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back from global routing by layer, most on met1 and met2
# where pin access needs the room.  With 0.45 and 0.35 on met1 and met2 the
# packed register file of run F1c overflowed by 2 to 3 tracks a gcell; with
# 0.30 and 0.20, detailed routing of F2b met 45,738 met1 shorts in its
# first iteration.  The spread placement takes more room on met1 again.
set grt_layer_adjustments {
    met1 0.45
    met2 0.30
    met3 0.10
    met4 0.05
}
# Overflow fell from 590 after 5 iterations to 425 after 30 (run F1c), at
# about a minute each, so the route is taken after 10
set grt_overflow_iterations 10
# Antenna diodes go in on the global routes (grt_repair.tcl) and, for the
# nets that the routed wires still break, in the routed repair
# (route_repair.tcl), each with this margin on the rule's ratio.  The routed repair's first
# round shares its detailed route with the timing repair; ANTENNA_ROUNDS
# sets the number of rounds after it, each with a detailed route of its
# own, and the run record says where a run changed it.
set antenna_margin          30
set antenna_rounds          1
if {[info exists ::env(ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(ANTENNA_ROUNDS)
}
set drt_end_iteration 64

# ----------------------------------------------------------------------------
# Routed repair and fill
# ----------------------------------------------------------------------------

# The routed block is repaired only where it misses these slacks.  The
# setup target keeps 0.05 ns for the reference pin of the port budgets,
# which the repair picks with both corners loaded and sign-off at each
# corner alone.
set setup_route_target 0.05
set hold_route_target  0.02
# Every endpoint that misses is repaired: H1f's repair, bounded to the
# worst 10% (8 of 82 endpoints), left 38 at sign-off.
set route_repair_tns   100
# Slews and capacitances on the extracted wires within this margin (in
# percent) of their limits are mended after repair_design, with this
# buffer where a wire is cut
set route_limit_margin 10
set route_limit_buffer sky130_fd_sc_hd__buf_8
# Useful skew on the clock gates whose enable misses the setup target: a
# clkbuf_2 on a gate's CLK pin adds 0.19 ns (probe on H1f), up to two in a
# chain, where the gate's registers launch with 0.1 ns to spare
set route_skew_cell     sky130_fd_sc_hd__clkbuf_2
set route_skew_delay    0.19
set route_skew_buffers  2
set route_skew_spare    0.1
# A wire cut by that buffer takes with it the antenna diodes within this
# distance (um, in x plus y) of its loads
set antenna_diode_cell  sky130_fd_sc_hd__diode_2
set antenna_diode_reach 25.0
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
