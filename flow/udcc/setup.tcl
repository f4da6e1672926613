# ============================================================================
# setup.tcl : settings of the udcc block by flow stage
# ============================================================================

set design_name udcc
set thread_count 6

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
# The cell area below is that of the first placement of the full RTL:
#   mapped cells            916,100 um2
#   scan flops              +85,100 (13,593 x 6.26 um2, sdfxtp_1 over dfxtp_1)
#   taps                   +103,000 (82,320 tapvpwrvgnd_1)
#   port and repair buffers +154,900
# which gives a core of about 4,281 x 2,141 um.  The clock tree and hold
# buffers will add a few tenths of a point on top.
set cell_area_um2      1040000
set utilization_target 0.448
set die_margin         10.0

# Macro rows: 40 um to the core edge and a gap of 200 um in the south row
# between the gain and stress columns for the south pins.  The other three
# channels between neighbours share the rest of the width, at least 60 um.
set edge_channel     40.0
set south_gap        200.0
set macro_gap        60.0
set macro_top_pitch  6.9
set macro_top_offset 0.8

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
set place_density 0.60
