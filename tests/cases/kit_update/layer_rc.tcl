# ============================================================================
# layer_rc.tcl : frozen flow's layer RC against the kit update's
# ============================================================================

# New over frozen capacitance by layer.  Resistance stays, and the signal
# and clock wires (met1 and met3 in the flow) follow their layers.
set expected_ratio {
    li1  1.00
    met1 1.10
    met2 1.10
    met3 1.10
    met4 1.00
    met5 1.00
}
set wire_ratio 1.10
set tolerance  0.001

source flow/common.tcl
source flow/udcc/setup.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_def $::env(KIT_TEST_DEF)
define_corners {*}[dict keys $corner_libs]

# set_routing_layers in set_layer_settings wants tracks
make_tracks

proc layer_figures {} {
    global expected_ratio
    set tech [ord::get_db_tech]
    set figures {}
    foreach scene [sta::scenes] {
        dict for {name ratio} $expected_ratio {
            set layer [$tech findLayer $name]
            dict set figures $scene $name \
                [list [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]]
        }
        dict set figures $scene signal_wire \
            [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
        dict set figures $scene clock_wire \
            [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
    }
    return $figures
}

# Frozen and updated settings
set_layer_settings
set frozen [layer_figures]
source $::env(KIT_LAYER_RC)
set updated [layer_figures]

# Ratios
set failures 0
puts [format "%-13s %-12s %11s %11s %7s %7s %9s" corner layer frozen_cap new_cap ratio expect res_ratio]
dict for {scene layers} $frozen {
    dict for {name values} $layers {
        lassign $values frozen_resistance frozen_capacitance
        lassign [dict get $updated $scene $name] new_resistance new_capacitance
        set expected [expr {[dict exists $expected_ratio $name] ? [dict get $expected_ratio $name] : $wire_ratio}]
        set ratio 0
        set resistance_ratio 0
        if {$frozen_capacitance > 0 && $frozen_resistance > 0} {
            set ratio [expr {$new_capacitance / $frozen_capacitance}]
            set resistance_ratio [expr {$new_resistance / $frozen_resistance}]
        }
        set verdict PASS
        if {abs($ratio - $expected) > $tolerance || abs($resistance_ratio - 1.0) > $tolerance} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-13s %-12s %11.4e %11.4e %7.4f %7.2f %9.4f %s" $scene $name \
            $frozen_capacitance $new_capacitance $ratio $expected $resistance_ratio $verdict]
    }
}

if {[dict size $frozen] != [dict size $corner_libs]} {
    puts "kit_layer_rc incomplete FAIL"
    exit 1
}
if {$failures} {
    puts "kit_layer_rc $failures FAIL"
    exit 1
}
puts "kit_layer_rc 0 PASS"
