# ============================================================================
# finish.tcl : fill, final views and parasitics
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/6_9_close.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_layer_settings
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# A net named like an instance makes the netlist illegal Verilog, so such a
# net takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 500 "$renamed nets renamed apart from instances"

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 6_final
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# One SPEF for each corner, from the kit's maximum, nominal and minimum
# extraction rules
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
} {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/6_final_$corner.spef
}
report_stage 6_final
