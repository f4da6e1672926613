# ============================================================================
# handoff.tcl : abstract, timing model and constraints of the block
# ============================================================================

# One session for each corner, since with several corners loaded a timing
# model takes the slow corner's delays at the fast one too.
source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

set corner   $::env(HANDOFF_CORNER)
set view     $::env(HANDOFF_VIEW)
set handoff  $build_dir/handoff
set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set sdc      $::env(SDC_FILE)
set mode     [string map {udcc_ "" .sdc ""} [file tail $sdc]]
file mkdir $handoff

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/6_final.odb

# A timing model would count the ports' driving cell into every arc, which
# hides that much hold at the top, so the model reads the constraints
# without it.
if {$view eq "model"} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set kept {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend kept $line
        }
    }
    set sdc $handoff/model_$mode.sdc
    set copy [open $sdc w]
    puts $copy [join $kept "\n"]
    close $copy
}

# The parasitics come before the constraints, whose port budgets count
# from the register nearest the mean clock arrival: read before them, on
# H1f's routed database, that register's clock came 0.147 ns earlier than
# on the extracted wires (run record, section 26).
read_spef $build_dir/6_final_$::env(HANDOFF_SPEF_CORNER).spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $view {
    model {
        write_timing_model -library_name udcc_$corner -cell_name udcc $handoff/udcc_$corner.lib
        file delete $sdc
    }
    constraints {
        # Every value resolved, so that the file reads without the
        # sign-off command's procedures
        write_sdc -no_timestamp $handoff/udcc_$mode.sdc
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff/udcc.lef
        write_verilog $handoff/udcc.v
    }
    default {
        utl::error FLW 600 "unknown hand-off view $view"
    }
}
