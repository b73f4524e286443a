# Skalica-RUA timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 5_route
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_eco_start.spef
read_spef -corner slow $build_dir/5_eco_start.spef
read_spef -corner fast $build_dir/5_eco_start.spef
source $::env(PROJECT_ROOT)/constraints/rua_func.sdc

proc report_slack {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    puts [exec cat $file]
}
report_slack $reports/5_eco_start_slack.txt

# Note every cell's place and master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted parasitics
# Global routing is started again so that the changed nets get new guides.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations 500 -verbose
repair_hold 3
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Route the changed nets and fill the rows again
detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_eco_drc.rpt]]
}
puts "detailed route violations after the ECO $violations"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_stage 5_eco
