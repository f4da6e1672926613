# ============================================================================
# eco_finish.tcl : ECO fill, final views and parasitics
# ============================================================================

# FINISH_FROM names the last ECO stage's database in BUILD_DIR

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
source flow/udcc/eco_setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_eco_layer_settings
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_macros
if {[report_banned [ord::get_db_block] "final"]} {
    utl::error FLW 640 "banned instances are left"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Nets named like an instance take a suffix, as in the frozen final stage
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 500 "$renamed nets renamed apart from instances"

save_stage 7_final
write_verilog $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final_power.v

foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    extract_parasitics -ext_model_file [eco_rules $corner]
    write_spef $build_dir/7_final_$corner.spef
}
report_stage 7_final
