# Skalica-RUA routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 4_cts
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Time the built tree with clock wires estimated on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the scan enable
# Case analysis holds scan_en constant in both modes, so repair after
# placement left its 27,000 loads on one net. Freed for this step, it is
# buffered like any other net over its slew and capacitance limits.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
detailed_placement
global_connect
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/constraints/rua_func.sdc

# Split the high-fanout nets by location
# The router strings the loads of a large net into long chains on M2 and M3.
# On route-4 a BUFx12f with 90 loads in a 9 x 21 um box, the key register
# file's read data, read 135 ps of slew on the placement estimate and 371 ps
# once extracted, and the repair stage had to split it after routing. Every
# signal net of over 50 loads here gets one driver for each 30 of its loads,
# each at the centre of a group of neighbouring loads. A buffer or inverter
# driver is cloned, so the path keeps its depth; any other driver feeds new
# buffers. The scan enable's tree is left to repair, since both modes hold it
# constant.
set fanout_limit 50
set fanout_group 30
set fanout_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set split_nets 0
set split_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads [loads_of $net]
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set enables 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    if {$enables == [llength $loads]} {
        continue
    }
    set span [net_span $net]
    set groups [group_loads $loads [expr {int(ceil(double([llength $loads]) / $fanout_group))}]]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)x} $driver_master]} {
        set added [llength [clone_driver $net $groups fanout]]
    } else {
        set added 0
        foreach group $groups {
            set name fanout_[incr ::clone_count]
            set buffer [odb::dbInst_create $block $fanout_buffer $name]
            set branch [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            lassign [group_centre $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    incr split_nets
    incr split_cells $added
    puts [format "net %s: %d loads over %.1f um from %s, %d new drivers" \
        [$net getName] [llength $loads] $span $driver_master $added]
}
puts "$split_nets high-fanout nets split, $split_cells new drivers"
detailed_placement
global_connect
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/constraints/rua_func.sdc

# Routing layers
# Signals use M2 to M7, and clock nets start on M4 to stay off the crowded
# lower layers. Every layer keeps a quarter of its tracks back for the
# detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Global route
pin_access
tee -file $reports/5_global_route.txt {
    global_route -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 \
        -congestion_report_file $reports/5_congestion.rpt -verbose
}

# Stop before detailed routing on any overflow
set overflow ""
set text [exec cat $reports/5_global_route.txt]
foreach line [split $text \n] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> count]} {
        set overflow $count
    }
}
if {$overflow eq ""} {
    error "no congestion total in the global route report"
}
set out [open $reports/5_overflow.txt w]
puts $out "global route overflow $overflow"
close $out
puts "global route overflow $overflow"
if {$overflow > 0} {
    write_db $build_dir/5_1_grt_overflow.odb
    error "global route overflows by $overflow, see $reports/5_congestion.rpt"
}

# Repair on global-route parasitics
# Each repair runs on the global-route estimates, and the nets that it or
# legalization touched are routed again, as the stock flow does. Slew and
# capacitance come first: on route-3, setup repair cloned a gate behind a
# 62-load buffer after the last slew repair, which left 135 to 175 pins over
# the slew limit and the worst setup path (-39.9 ps, signoff-D). Setup repair
# aims 10 ps above zero, since extraction read 9 to 25 ps worse than global
# routing on route-2 and route-3. The scan inputs get their shift-mode hold
# check for hold repair. Slew repair runs once more after timing repair.
proc reroute_touched {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    global_connect
    estimate_parasitics -global_routing
}

set route_setup_margin 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Derate the wires of the remaining wide nets
# On route-4 the global-route estimate read the worst 30 setup paths 23.6 ps
# better than extraction on average, and 29 of them ran through one net of 31
# to 90 loads whose far loads the detailed router reached by chains with 25 to
# 72% more resistance. The layer values correlate within 10% (run rc-1). The
# nets over 50 loads are split above; the nets of 31 to 50 loads take a late
# wire derate of 1.25 on the SDC's 1.05, which brought the estimate of those
# paths within 0.1 ps of extraction on average in rc-1.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [loads_of $net]] > $fanout_group} {
        lappend wide_nets [sta::find_net [string map {\\ {}} [$net getName]]]
    }
}
set_timing_derate -late -net_delay [expr {1.05 * 1.25}] $wide_nets
puts "[llength $wide_nets] nets of over $fanout_group loads take a late wire derate of 1.25"
repair_design -verbose
reroute_touched $reports/5_congestion_design.rpt
repair_timing -setup -setup_margin $route_setup_margin -max_iterations 1000 -verbose
reroute_touched $reports/5_congestion_setup.rpt
repair_design -verbose
reroute_touched $reports/5_congestion_design2.rpt
time_scan_heads
repair_hold 3
reroute_touched $reports/5_congestion_repair.rpt

# Report timing on global-route parasitics
estimate_parasitics -global_routing
set out $reports/5_global_route_slack.txt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
puts [exec cat $out]
report_check_types -max_slew -max_capacitance -violators > $reports/5_global_route_drv.txt
puts "slew and capacitance violators on global-route parasitics:"
puts [exec head -40 $reports/5_global_route_drv.txt]
write_db $build_dir/5_1_grt.odb
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)] && $::env(STOP_AFTER_GLOBAL_ROUTE)} {
    puts "stopped after global routing, as STOP_AFTER_GLOBAL_ROUTE asks"
    exit
}

# Detailed route
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1

# Repair antennas
# ASAP7's technology LEF gives no antenna rules, so this normally finds
# nothing and the router does not run again.
if {[check_antennas -report_file $reports/5_antennas.txt]} {
    repair_antennas
    detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    check_antennas -report_file $reports/5_antennas.txt
}

# Count the router's remaining violations
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_route_drc.rpt]]
}
set out [open $reports/5_route_drc_count.txt w]
puts $out "detailed route violations $violations"
close $out
puts "detailed route violations $violations"

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

write_stage 5_route
