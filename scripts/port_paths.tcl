# ============================================================================
# port_paths.tcl : port buffers and repeaters with slack
# ============================================================================

# Lists, for every signal port, the buffers between the port and its first
# logic cell (an input's repeaters, an output's driver and repeaters), the
# port's worst setup slack in the functional mode at the slow corner, and
# whether a banned cell stands on that stretch.  Settings: CHECK_DB,
# CHECK_SDC, CHECK_SPEF, CHECK_MACRO_LIBS and BANNED_CELLS (a list file).

set corner ss_100C_1v60

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_paths unreadable FAIL ($name is not set)"
        exit 1
    }
    return $::env($name)
}

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list [setting CHECK_DB] [setting CHECK_SDC] [setting CHECK_SPEF] [setting CHECK_MACRO_LIBS] [setting BANNED_CELLS] $cell_lib] {
    if {![file readable $file]} {
        puts "port_paths unreadable FAIL (missing $file)"
        exit 1
    }
}

set banned {}
set stream [open $::env(BANNED_CELLS) r]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend banned $line
    }
}
close $stream

define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $::env(CHECK_MACRO_LIBS)
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(CHECK_SPEF)
set_case_analysis 0 [get_ports scan_enable]

proc is_repeater {cell} {
    regexp {__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$} [get_property $cell ref_name]
}

# Buffers on the way from a port into the block, breadth first
proc input_repeaters {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_repeater $cell]} {
                lappend found $cell
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $found
}

# Buffers from the first logic cell out to a port
proc output_repeaters {net} {
    set found {}
    while {1} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects $drivers]
        if {![is_repeater $cell]} break
        lappend found $cell
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $found
}

# The functional mode holds these by case analysis, so they time no path
set constant_ports {scan_enable test_mode}

set listed 0
set with_banned 0
puts [format "%-22s %-4s %9s  %s" port dir "slack ns" "buffers (banned marked *)"]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set port [get_ports [$bterm getName]]
    set name [get_full_name $port]
    if {[string match *clk $name]} continue
    set direction [get_property $port direction]
    set net [get_nets [[$bterm getNet] getName]]
    set cells [expr {$direction eq "input" ? [input_repeaters $net] : [output_repeaters $net]}]
    set slack [get_property $port slack_max]
    if {$name in $constant_ports} {
        set slack constant
    } elseif {[string is double -strict $slack]} {
        set slack [format %.3f $slack]
    }
    set names {}
    set marked 0
    foreach cell $cells {
        set master [get_property $cell ref_name]
        set short [string map {sky130_fd_sc_hd__ ""} $master]
        if {$master in $banned} {
            append short *
            set marked 1
        }
        lappend names "[get_full_name $cell]:$short"
    }
    incr listed
    incr with_banned $marked
    puts [format "%-22s %-4s %9s  %s" $name [string range $direction 0 2] $slack [join $names " "]]
}
puts "ports_listed $listed INFO"
puts "ports_with_banned_buffers $with_banned INFO"
