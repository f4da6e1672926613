# ============================================================================
# udcc_eco.toml : sign-off configuration of the kit-update ECO
# ============================================================================

include = "signoff/udcc_eco.limits.toml"
design = "design.json"

# About 160,000 instances with taps: every tool gets three times its time-out
patience = 3

# The ECO's folder and final stage, and the frozen block's folder.  The
# cost of the kit update on the frozen layout is judged with
# -D results=build/udcc -D final=6_final
[vars]
results = "build/udcc_eco"
final   = "7_final"
frozen  = "build/udcc"
kit     = "build/udcc_eco/kit"

[files]
synth = "$frozen/1_synth.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ----------------------------------------------------------------------------
# Next kit revision
# ----------------------------------------------------------------------------

# Extraction rules with met1 to met3 wire capacitance raised by 10%,
# written by make eco-kit from the kit's own rules
[[corner]]
name = "ss_100C_1v60"
rcx  = "$kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "$kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "$kit/rules.openrcx.sky130A.min.calibre"

# Macros, pins, pin order and outline stay as frozen.  Logic is not kept:
# every mux4, xor3 and xnor3 is split into two-input cells, which equiv and
# rtl prove against the RTL.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update bans cells that the frozen netlist uses, so its logic is rebuilt from allowed cells around unchanged macros, pins and outline"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/udcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udcc_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The layout is made with a copy of the kit's LEF that gives every input a
# gate area, so that antenna repair protects the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of slew, which no sky130_fd_sc_hd cell drives over a placed net, and its setup and hold tables of these pins do not depend on slew; sign-off holds them to the SDC's 1.5 ns, the frozen mending stage (mend.tcl) and each ECO repair round (eco_repair.tcl) buffer them to 0.5 ns, the view's limit for its other inputs, and the own check make check-sram-slew fails any of them above 0.5 ns at any corner"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level_reg"]
reason = "request level of the four-phase bridge handshake, register clock to pixel clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_responder.acknowledge_level_reg"]
reason = "acknowledge level of the bridge handshake, pixel clock to register clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset_sync.stage2_reg"]
modes = ["func"]
reason = "pixel reset status, synchronized into the register clock so that the bridge answers with an error while the pixel logic is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write_reg", "u_reg_bridge.held_address*", "u_reg_bridge.held_write_data*"]
reason = "request fields held without reset from before the request level rises until it falls, copied only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_responder.response_error_reg", "u_reg_responder.response_read_data*"]
reason = "response held from before the acknowledge level rises until the next request, taken only once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Registers that synthesis merges
# ----------------------------------------------------------------------------

# Synthesis merges registers that load the same value from reset on with
# their twins (second copies of a regamma triple, of the pending match
# words and of the low column bit) and drops bounds that are constant.  The
# RTL's copies have no partner, so what they feed is judged by the random
# runs of the rtl check.
[[retimed]]
registers = [
    "u_pixel_path.g_lane[*].u_regamma_corrected.triple_r8[1]",
    "u_pixel_path.g_lane[*].u_regamma_original.triple_r8[1]",
    "u_registers.match_pending[1][*]",
    "u_registers.match_pending[2][*]",
    "u_gain_update.rise_bound[0]",
    "u_gain_update.rise_bound[16]",
    "u_gain_update.rise_bound[17]",
    "u_gain_update.rise_bound[18]",
    "u_gain_update.rise_bound[19]",
    "u_pixel_path.u_input.next_loaded_column[0]",
    "u_pixel_path.u_input.next_column[0]",
    "u_pixel_path.u_input.next_active_column[0]",
]
reason = "synthesis merged these RTL registers into registers of equal value or removed them as constant, so they have no partner in the netlist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the plain flops after the floorplan and are stitched into eight chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where scan chain 0 passes from the reg_clk registers to the pix_clk registers, open while reg_clk is low"
