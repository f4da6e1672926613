# ============================================================================
# eco_setup.tcl : kit-update ECO settings and next-revision views
# ============================================================================

# Sourced after common.tcl, setup.tcl and repair.tcl.  BUILD_DIR is the
# ECO's own folder and FROZEN_DIR the frozen block's.
set frozen_dir [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/udcc"}]
set eco_kit_dir $build_dir/kit

# ----------------------------------------------------------------------------
# Next kit revision
# ----------------------------------------------------------------------------

# Banned cells, one name a line, as the kit-update script found them in
# the kit's Liberty
proc read_banned_cells {} {
    global eco_kit_dir
    set file $eco_kit_dir/dont_use.txt
    if {![file readable $file]} {
        utl::error FLW 600 "$file is missing: make eco-kit writes it"
    }
    set stream [open $file r]
    set cells {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend cells $line
    }
    close $stream
    if {![llength $cells]} {
        utl::error FLW 601 "$file lists no cell"
    }
    return $cells
}
set banned_cells [read_banned_cells]

# The frozen layer RC with met1 to met3 capacitance of the next revision
proc set_eco_layer_settings {} {
    global eco_kit_dir
    set_layer_settings
    set file $eco_kit_dir/layer_rc.tcl
    if {![file readable $file]} {
        utl::error FLW 602 "$file is missing: make eco-kit writes it"
    }
    source $file
}

# Extraction rules of the next revision by corner
proc eco_rules {corner} {
    global eco_kit_dir
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set file $eco_kit_dir/rules.openrcx.sky130A.$rules.calibre
    if {![file readable $file]} {
        utl::error FLW 603 "$file is missing: make eco-kit writes it"
    }
    return $file
}

# The frozen flow's sizing steps up to buf_16 and clkbuf_16; here the next
# larger drive is the next one that the new revision allows
proc next_drive_cell {master} {
    global banned_cells
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
    foreach bigger {2 4 6 8 12 16} {
        if {$bigger <= $size} continue
        set cell [get_lib_cells -quiet */$stem$bigger]
        if {![llength $cell]} continue
        set name [get_name [lindex $cell 0]]
        if {$name ni $banned_cells} {
            return $name
        }
    }
    return ""
}

# Banned instances by master
proc banned_instances {block} {
    global banned_cells
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned_cells} {
            dict lappend found $master $inst
        }
    }
    return $found
}

proc report_banned {block tag} {
    set total 0
    dict for {master insts} [banned_instances $block] {
        utl::info FLW 604 [format "%s: %6d %s" $tag [llength $insts] $master]
        incr total [llength $insts]
    }
    utl::info FLW 605 "$tag: $total banned instances"
    return $total
}

# ----------------------------------------------------------------------------
# SRAM address and mask pins
# ----------------------------------------------------------------------------

# As in the frozen mending stage: pins held to 0.5 ns, the SRAM view's
# limit for its other inputs, within the limit margin, by a buffer beside
# each group of slow pins of one net at one macro
set sram_pin_slew_limit 0.5
set sram_pin_buffer     sky130_fd_sc_hd__buf_4

proc eco_slow_sram_pins {limit} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"]] {
        set name [get_full_name $pin]
        if {![regexp {/(addr0|addr1|wmask0)\[} $name]} continue
        if {[get_property $pin slew_max] > $limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            set macro [get_full_name [get_cells -of_objects $pin]]
            dict lappend found [list $net $macro] $name
        }
    }
    return $found
}

proc eco_buffer_sram_pins {block groups cell stem} {
    set inserted 0
    dict for {key pins} $groups {
        set sx 0.0
        set sy 0.0
        foreach name $pins {
            lassign [pin_location $block $name] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $pins]
        insert_buffer -net [lindex $key 0] -load_pins [get_pins $pins] -buffer_cell $cell \
            -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
            -buffer_name ${stem}_sram_buffer_$inserted -net_name ${stem}_sram_net_$inserted
        incr inserted
    }
    return $inserted
}
