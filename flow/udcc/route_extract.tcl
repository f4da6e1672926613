# ============================================================================
# route_extract.tcl : extraction of the routed block for the routed repair
# ============================================================================
#
# The extraction runs in a session of its own, which saves no database.
# extract_parasitics reorders each net's routed wire, and the reordered
# wires hold paths that turn into a point with an extension: on H1's
# route, 0 such nets before the extraction and 5,314 after it.  The
# detailed router misreads those paths as non-orthogonal wires (DRT-1010),
# so in the session that routes again the wires have to stay as the
# router wrote them (run record, section 25).
#
# The first repair round extracts the detailed route (6_2_route.odb) into
# 6_3_route_repair_CORNER.spef; the second (mend.tcl) sets EXTRACT_FROM=6_3_route_repair and
# EXTRACT_TO=6_4_mend.

source flow/common.tcl
source flow/udcc/setup.tcl
set_thread_count $thread_count

read_kit_views
set extract_from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "6_2_route"}]
set extract_to   [expr {[info exists ::env(EXTRACT_TO)] ? $::env(EXTRACT_TO) : "6_3_route_repair"}]
read_db $build_dir/$extract_from.odb

set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {
    ss_100C_1v60 max
    ff_n40C_1v95 min
} {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/${extract_to}_$corner.spef
}
