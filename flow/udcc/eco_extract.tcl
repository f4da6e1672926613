# ============================================================================
# eco_extract.tcl : extraction with the next revision's rules
# ============================================================================

# A session of its own, as route_extract.tcl, so that the wires of the
# session that routes again stay as the router wrote them.  EXTRACT_FROM
# is a database path and EXTRACT_TO the stem of the SPEF files in
# BUILD_DIR; EXTRACT_CORNERS defaults to all three corners (the repair rounds read
# the typical one for the clock pins' slew).

source flow/common.tcl
source flow/udcc/setup.tcl
source flow/udcc/repair.tcl
source flow/udcc/eco_setup.tcl
set_thread_count $thread_count

read_kit_views
read_db $::env(EXTRACT_FROM)

set corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : "ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"}]
foreach corner $corners {
    extract_parasitics -ext_model_file [eco_rules $corner]
    write_spef $build_dir/$::env(EXTRACT_TO)_$corner.spef
}
