# Skalica-RUA final layout

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 5_2_repair
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Apply the timing ECO's swaps to SLVT twins
# Each line names an instance, its routed master and its new one, apart by
# single spaces; the names keep the netlist's escapes. A twin has the routed
# cell's footprint and pins, so the wires stay as routed.
set swaps 0
set in [open $build_dir/5_eco_swaps.txt]
foreach line [split [read $in] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name from to]} {
        error "unreadable swap line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "swap list does not match the routed database at $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr swaps
}
close $in
puts "$swaps cells swapped to SLVT by the timing ECO"

# Write the database, the DEF and the netlist
# They are written ahead of extraction, which drops the router's patches.
write_stage 6_final
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Stream the GDS
# The technology file's LEF paths are relative to the DEF's folder, else the
# vias are lost with only a warning. The register file macros have no layout
# and are allowed to stay empty.
set lyt $build_dir/final.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $lyt \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $build_dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts "stream final.gds"
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$build_dir/final.def \
    -rd in_files=$::env(GDSOAS_FILES) \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/final.gds]} {
    error "final.gds was not written"
}

# Extract parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
source $::env(PROJECT_ROOT)/constraints/rua_func.sdc

# Report the trees at the slow corner
set out [open $reports/6_final_clock_tree.txt w]
puts $out [format "%-10s %7s %7s %7s %7s %7s" clock sinks min_ps max_ps mean_ps skew_ps]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {1e12 * [dict get $corners slow]}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-10s %7d %7.1f %7.1f %7.1f %7.1f" $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}
close $out
puts [exec cat $reports/6_final_clock_tree.txt]

# Report timing on extracted parasitics
set out $reports/6_final_slack.txt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
puts [exec cat $out]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end > $reports/6_final_setup_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    -format full_clock -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end > $reports/6_final_hold_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -format full_clock -digits 1 > $reports/6_final_hold.txt
report_design_area
puts "final after [expr {[clock seconds] - $stage_start}] s"
