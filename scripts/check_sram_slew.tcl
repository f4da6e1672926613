# ============================================================================
# check_sram_slew.tcl : slew at the SRAM address and mask pins
# ============================================================================

# Every other input of the macro is held to the view's default_max_transition
# of 0.5 ns. The run's copy of the view drops the 0.04 ns limit of the address
# and mask buses and the constraints allow 1.5 ns there, so the same 0.5 ns is
# judged here.
set slew_limit_ns  0.5
set sram_master    sky130_sram_2kbyte_1rw1r_32x512_8
set judged_pins    {addr0* addr1* wmask0*}
set default_corner ss_100C_1v60
set default_pins   220

set failed 0
set suffix ""

proc figure {key value verdict} {
    global failed
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts "$key $value $verdict"
}

proc give_up {reason} {
    puts "sram_slew$::suffix unreadable FAIL ($reason)"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        give_up "$name is not set"
    }
    return $default
}

proc judge {value limit} {
    expr {$value <= $limit ? "PASS" : "FAIL"}
}

# ----------------------------------------------------------------------------
# Design, corner and parasitics
# ----------------------------------------------------------------------------

# A gate netlist (.v) may stand in for the database, with CHECK_TOP and
# CHECK_LEFS, as the failing cases do.
set design        [setting CHECK_DB]
set sdc           [setting CHECK_SDC]
set spef          [setting CHECK_SPEF]
set corner        [setting CHECK_CORNER $default_corner]
set expected_pins [setting CHECK_SRAM_PINS $default_pins]
set cell_lib      [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set libs          [concat [list $cell_lib] [setting CHECK_MACRO_LIBS]]
set suffix        _$corner

if {![string is integer -strict $expected_pins] || $expected_pins <= 0} {
    give_up "CHECK_SRAM_PINS is not a pin count: $expected_pins"
}
foreach file [concat [list $design $sdc $spef] $libs] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}

figure corner $corner INFO

define_corners $corner
foreach lib $libs {
    if {[catch {read_liberty -corner $corner $lib} message]} {
        give_up "$lib: $message"
    }
}
if {![llength [get_lib_cells -quiet */$sram_master]]} {
    give_up "no Liberty view of $sram_master among $libs"
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [setting CHECK_LEFS] {
        read_lef $lef
    }
    read_verilog $design
    link_design [setting CHECK_TOP]
}

# The constraints propagate their clocks once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
}
set_propagated_clock [all_clocks]

if {[catch {read_spef -corner $corner $spef} message]} {
    give_up "$spef: $message"
}

# ----------------------------------------------------------------------------
# Address and mask pins
# ----------------------------------------------------------------------------

set instances [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {![llength $instances]} {
    give_up "no instance of $sram_master"
}

# An open pin reads as zero slew, so it cannot be judged and fails
set pins {}
set unconnected 0
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set judged 0
        foreach pattern $judged_pins {
            if {[string match $pattern [get_name $pin]]} {
                set judged 1
            }
        }
        if {!$judged} continue
        lappend pins $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            puts "[get_full_name $pin] is not connected"
            incr unconnected
        }
    }
}

figure sram_instances$suffix [llength $instances] INFO
figure sram_pins$suffix [llength $pins] [expr {[llength $pins] == $expected_pins ? "PASS" : "FAIL"}]
figure sram_pins_expected$suffix $expected_pins INFO
figure sram_pins_unconnected$suffix $unconnected [expr {$unconnected ? "FAIL" : "PASS"}]
if {$unconnected} {
    give_up "$unconnected SRAM address or mask pins are not connected"
}

# ----------------------------------------------------------------------------
# Parasitics of the pin nets
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    give_up "unreadable parasitic annotation report"
}
array set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
        set unannotated($driver) 1
    }
}

set missing 0
foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set drivers [sta::net_driver_pins $net]
    if {![llength $drivers]} {
        give_up "net [get_full_name $net] at [get_full_name $pin] has no driver"
    }
    foreach driver $drivers {
        if {[info exists unannotated([get_full_name $driver])]} {
            if {$missing < 5} {
                puts "no parasitics on the net of [get_full_name $pin]"
            }
            incr missing
            break
        }
    }
}
figure sram_pins_without_parasitics$suffix $missing [expr {$missing ? "FAIL" : "PASS"}]
if {$missing} {
    give_up "$spef leaves $missing SRAM address or mask pins without parasitics"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set measured {}
foreach pin $pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    foreach value [list $rise $fall] {
        if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
            give_up "unreadable slew $value at [get_full_name $pin]"
        }
    }
    lappend measured [list [get_full_name $pin] [expr {max($rise, $fall)}]]
}
set measured [lsort -real -decreasing -index 1 $measured]

set over 0
puts [format "%-48s %8s" pin slew_ns]
foreach entry $measured {
    lassign $entry name slew
    set mark ""
    if {$slew > $slew_limit_ns} {
        set mark over
        incr over
    }
    puts [string trimright [format "%-48s %8.3f  %s" $name $slew $mark]]
}

lassign [lindex $measured 0] worst_pin worst_slew
figure sram_pin_slew_limit_ns $slew_limit_ns INFO
figure sram_pin_slew_worst_pin$suffix $worst_pin INFO
figure sram_pin_slew_max_ns$suffix [format %.3f $worst_slew] [judge $worst_slew $slew_limit_ns]
figure sram_pin_slew_violations$suffix $over [expr {$over ? "FAIL" : "PASS"}]

exit $failed
