# ============================================================================
# place.tcl : electrical and setup repair, detailed placement
# ============================================================================

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $build_dir/3_place_global.odb
read_constraints $::env(SDC_FILE)
set_layer_settings

# The flow leaves the scan and test inputs free, so that repair buffers the
# scan enable tree and sees the shift paths; sign-off holds them per mode.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]

# Delay cells are kept for hold repair after the clock tree
set_dont_use [concat $dont_use_cells \
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]
# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Scan enable reaches every flop. repair_design stalls on a net of that
# size, so its loads are first split by location: one buffer drives the
# loads of each square bin, and repair_design then only drives the bins.
proc buffer_loads_by_bin {port_name bin_um buffer_master} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set bin    [expr {round($bin_um * [$block getDbUnitsPerMicron])}]

    # The net behind the port's input buffer
    set net ""
    foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
    }

    set bins [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
    }

    set index 0
    dict for {key iterms} $bins {
        set name   ${port_name}_bin_$index
        set buffer [odb::dbInst_create $block $master $name]
        set loads  [odb::dbNet_create $block ${name}_net]
        set sum_x  0
        set sum_y  0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $loads
        }
        set count [llength $iterms]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $loads
        incr index
    }
    return $index
}

# 200 um bins give about 85 buf_8 buffers with some 170 flops each
buffer_loads_by_bin scan_enable 200 sky130_fd_sc_hd__buf_8
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners, setup bound by ss_100C_1v60
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters $npc_padding_masters -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supply_pins
report_stage 4_place

save_stage 4_place
