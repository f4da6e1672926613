# ============================================================================
# common.tcl : kit views, corners and database handling
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir    $::env(BUILD_DIR)
set kit_dir      $build_dir/kit
file mkdir $build_dir/reports

# Setup is judged at the slow corner and hold at the fast one.  The SRAM has
# only a typical view, so the run-time copy stands in at both corners and the
# constraints derate it by 10%.
set corner_libs [dict create \
    ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib    $kit_dir/$sram_master.lib
set sram_lef    $kit_dir/$sram_master.lef

# Probe and low-power cells stay out of synthesis and repair
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

proc read_kit_views {} {
    global platform_dir corner_libs sram_lib sram_lef
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef

    define_corners {*}[dict keys $corner_libs]
    dict for {corner lib} $corner_libs {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $sram_lib
    }
}

# Wire RC by corner (kohm/um, pF/um).  Resistance is the kit's extraction
# rules' own (maximum at the slow corner, minimum at the fast one), and
# capacitance a fit to 19,300 extracted nets of run F4br.  The platform's
# single set has 0.89 ohm/um on met1 and met2 and 0.157 on met3 and met4,
# where the maximum rules give 1.665 and 0.232, so estimates at the slow
# corner ran faster than the extracted layout.  Vias keep the platform's
# values, which the extraction matches.
set layer_rc {
    ss_100C_1v60 {
        li1  {9.098e-02 1.499e-04}
        met1 {1.665e-03 1.79e-04}
        met2 {1.665e-03 1.76e-04}
        met3 {2.322e-04 2.25e-04}
        met4 {2.322e-04 2.08e-04}
        met5 {2.416e-05 1.541e-04}
    }
    ff_n40C_1v95 {
        li1  {5.114e-02 1.499e-04}
        met1 {9.367e-04 1.50e-04}
        met2 {9.367e-04 1.39e-04}
        met3 {1.270e-04 1.84e-04}
        met4 {1.270e-04 1.70e-04}
        met5 {1.436e-05 1.541e-04}
    }
}

# Layer RC and routing layers, after the design is in
proc set_layer_settings {} {
    global platform_dir signal_layers clock_layers layer_rc
    source $platform_dir/setRC.tcl
    dict for {corner layers} $layer_rc {
        dict for {layer values} $layers {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -corner $corner -signal -layer met1
        set_wire_rc -corner $corner -clock -layer met3
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read an SDC and stop on any object that it names and the design lacks.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc -echo $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $log]
    if {$unmatched} {
        utl::error FLW 2 "$sdc names $unmatched objects that the design lacks"
    }
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 10 "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 11 "macro [$inst getName] lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::error FLW 12 "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                utl::error FLW 13 "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    utl::info FLW 14 "[llength $macros] macros placed, fixed and apart"
}

# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 20 "$open supply pins are not on a supply net"
    }
    utl::info FLW 21 "every supply pin is on a supply net"
}

# check_setup must find no unconstrained endpoint, unclocked register or loop
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        utl::error FLW 30 "check_setup reports problems"
    }
    utl::info FLW 31 "check_setup is clean"
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_stage {name} {
    global build_dir
    set reports $build_dir/reports
    file mkdir $reports
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -digits 3
    tee -file $reports/$name.timing.rpt -quiet {eval {
        report_tns -digits 3
        report_wns -digits 3
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3
    }}
    tee -file $reports/$name.endpoints.rpt -quiet {eval {
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
    }}
    tee -file $reports/$name.area.rpt -quiet {eval {
        report_design_area
        report_cell_usage -verbose
    }}
}
