# Skalica-RUA extraction of the routed database
#
# Writes build/.../5_route.spef for the repair stage. Extraction drops the
# router's patches from the database in memory, so the database is not
# written here, and the repair stage reads the routed database afresh. The
# extraction is the one that the timing ECO and the final stage run; on
# route-4 with eco-3 the final stage's slack on it equalled sign-off's.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 5_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_route.spef.tmp
file rename -force $build_dir/5_route.spef.tmp $build_dir/5_route.spef
puts "extract after [expr {[clock seconds] - $stage_start}] s"
