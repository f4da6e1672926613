# ============================================================================
# extract_wires.tcl : test wires extracted with kit and new rules
# ============================================================================

# New over kit capacitance (ground and coupling) by layer, and the
# tolerance on each ratio
set expected_ratio {
    li1  1.00
    met1 1.10
    met2 1.10
    met3 1.10
    met4 1.00
    met5 1.00
}
set tolerance 0.001

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_def $::env(KIT_TEST_DEF)
set block [ord::get_db_block]

# Extraction
set figures {}
foreach corner {min nom max} {
    foreach rules {kit new} {
        set rules_dir [expr {$rules eq "kit" ? $::env(KIT_RULES_DIR) : $::env(NEW_RULES_DIR)}]
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner.calibre
        # getTotalCapacitance leaves out the coupling, so it is added
        foreach net [$block getNets] {
            set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
            dict set figures $corner [$net getName] $rules \
                [list $capacitance [$net getTotalCouplingCap] [$net getTotalResistance]]
        }
    }
}

# Ratios
set failures 0
puts [format "%-6s %-15s %9s %9s %9s %7s %7s %9s" \
    corner net kit_fF new_fF new_cc_fF ratio expect res_ratio]
dict for {corner nets} $figures {
    dict for {name values} $nets {
        set layer [lindex [split $name _] 1]
        lassign [dict get $values kit] kit_capacitance kit_coupling kit_resistance
        lassign [dict get $values new] new_capacitance new_coupling new_resistance
        set expected [dict get $expected_ratio $layer]
        if {$kit_capacitance <= 0 || $kit_resistance <= 0} {
            set ratio 0
            set resistance_ratio 0
        } else {
            set ratio [expr {$new_capacitance / $kit_capacitance}]
            set resistance_ratio [expr {$new_resistance / $kit_resistance}]
        }
        set verdict PASS
        if {abs($ratio - $expected) > $tolerance || abs($resistance_ratio - 1.0) > $tolerance
            || ([string match pair_* $name] && $kit_coupling <= 0)} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-6s %-15s %9.4f %9.4f %9.4f %7.4f %7.2f %9.4f %s" $corner $name \
            $kit_capacitance $new_capacitance $new_coupling $ratio $expected $resistance_ratio $verdict]
    }
}

if {[dict size $figures] != 3 || [llength [$block getNets]] != 8} {
    puts "kit_rules_scaling incomplete FAIL"
    exit 1
}
if {$failures} {
    puts "kit_rules_scaling $failures FAIL"
    exit 1
}
puts "kit_rules_scaling 0 PASS"
