# ============================================================================
# pins.tcl : pin table and placement by edge and order
# ============================================================================

# West and east run south to north, south runs west to east.  A bus is
# placed in its declared bit order, most significant bit first.
set pin_table {
    west {
        in_valid in_line_start in_frame_start
        in_red0[9:0] in_green0[9:0] in_blue0[9:0]
        in_red1[9:0] in_green1[9:0] in_blue1[9:0]
    }
    east {
        out_valid out_line_start out_frame_start
        out_red0[9:0] out_green0[9:0] out_blue0[9:0]
        out_red1[9:0] out_green1[9:0] out_blue1[9:0]
    }
    south {
        pix_clk pix_rst_n reg_clk reg_rst_n reg_req reg_write
        reg_address[15:0] reg_write_data[31:0] reg_ack reg_read_data[31:0]
        reg_error scan_enable test_mode scan_in[7:0] scan_out[7:0]
    }
}

proc expand_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend pins "$base\[$bit\]"
            }
        } else {
            lappend pins $name
        }
    }
    return $pins
}

# Centre of the track nearest to a coordinate, in microns
proc snap_to_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set die_box [$block getDieArea]
set die_x1  [expr {[$die_box xMax] / double($dbu)}]

# West and east pins over the central band, between the keep-out strips
set band_y0 $south_face
set band_y1 $north_face
foreach side {west east} {
    set pins  [expand_pins [dict get $pin_table $side]]
    set pitch [expr {($band_y1 - $band_y0) / [llength $pins]}]
    set x     [expr {$side eq "west" ? $pin_length / 2.0 : $die_x1 - $pin_length / 2.0}]
    set index 0
    foreach pin $pins {
        set y [snap_to_track [expr {$band_y0 + ($index + 0.5) * $pitch}] 0.34 0.68]
        place_pin -pin_name $pin -layer $pin_layer_side -location [list $x $y] \
            -pin_size [list $pin_length 0.30] -force_to_die_boundary
        incr index
    }
}

# South pins across the gap of the south row, pix_clk first
set pins  [expand_pins [dict get $pin_table south]]
set pitch [expr {($south_gap_x1 - $south_gap_x0) / [llength $pins]}]
set index 0
foreach pin $pins {
    set x [snap_to_track [expr {$south_gap_x0 + ($index + 0.5) * $pitch}] 0.23 0.46]
    place_pin -pin_name $pin -layer $pin_layer_south -location [list $x [expr {$pin_length / 2.0}]] \
        -pin_size [list 0.28 $pin_length] -force_to_die_boundary
    incr index
}
utl::info FLW 110 [format "south pins at a pitch of %.2f um between x %.1f and %.1f" $pitch $south_gap_x0 $south_gap_x1]
