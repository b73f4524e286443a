# Skalica-RUA placement

source [file join [file dirname [info script]] common.tcl]

read_stage 2_3_scan
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give every tie load its own tie cell
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

proc is_flop {inst} {
    return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# Flops fed by a port, through at most two gates
# A gate can stand before the flop where the flop has a synchronous reset.
proc port_load_flops {port} {
    set found {}
    set nets [list [$port getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {$depth < 2 && ![$master isSequential] && ![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The flop that drives a port, through buffers and inverters
proc port_driver_flop {port} {
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc pin_center {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a row of cells at a pin's height, starting at an edge
# The cells stay fixed through global placement, so that the rest of the
# logic is placed around them, and are legalized with everything else.
proc place_row_at_pin {port insts edge} {
    set row_height [um 0.27]
    lassign [pin_center $port] x y
    set core [$::block getCoreArea]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {$edge eq "west"} {
        set x [expr {[$core xMin] + [um 0.432]}]
    } else {
        set x [expr {[$core xMax] - [um 0.432]}]
    }
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$edge eq "east"} {
            set x [expr {$x - $width}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::pinned $inst
        if {$edge eq "west"} {
            set x [expr {$x + $width}]
        }
    }
}

# Place the lane capture flops at their west pins
set pinned {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^rx_data\d} $name]} {
        set flops [port_load_flops $port]
        if {[llength $flops] != 2} {
            error "$name feeds [llength $flops] capture flops, expected a rising and a falling one"
        }
        place_row_at_pin $port [lsort -command {apply {{a b} {
            string compare [[$b getMaster] getName] [[$a getMaster] getName]
        }}} $flops] west
    }
}

# Place the flit register and the credit flop at the east pins
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^rtr_(data|valid|head)} $name]} {
        set flop [port_driver_flop $port]
        if {$flop eq ""} {
            error "$name is not driven by a flop"
        }
        place_row_at_pin $port [list $flop] east
    } elseif {$name eq "rtr_credit"} {
        set flops [port_load_flops $port]
        if {[llength $flops] != 1} {
            error "rtr_credit feeds [llength $flops] flops, expected one"
        }
        place_row_at_pin $port $flops east
    }
}
puts "[llength $pinned] port flops placed at their pins"

# Global placement
# CI's placement leaves out the timing-driven rounds, which take 14 of the 16
# minutes of global placement. Its checks read constraints, supplies, macros,
# utilization and chains, and give the same verdicts on either placement.
set timing_options {-timing_driven}
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
    set timing_options {}
}
global_placement {*}$timing_options -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
puts "place: global placement after [expr {[clock seconds] - $stage_start}] s"
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

# Find the clock port behind a clock pin, through gates and repeaters
proc clock_source {net} {
    if {[dict exists $::clock_of $net]} {
        return [dict get $::clock_of $net]
    }
    set source ""
    foreach port [$net getBTerms] {
        set source [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[is_repeater $inst]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        }
    }
    dict set ::clock_of $net $source
    return $source
}
set clock_of [dict create]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {flops} {
    return [lsort -integer -command {apply {{a b} {
        expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
    }}} $flops]
}

proc by_y {flops} {
    return [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
    }}} $flops]
}

# A synchronizer's first stage takes its D from another clock or a port
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return 0
    }
    set own [clock_source [[$flop findITerm CLK] getNet]]
    set other [clock_source [[$inst findITerm CLK] getNet]]
    return [expr {$own ne $other}]
}

proc connect_chain {chain flops} {
    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $flop]
    }

    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # Move the scan output off its tie cell
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {[$tied getITermCount] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [[$tied getFirstOutput] getInst]
        odb::dbNet_destroy $tied
    }
    odb::dbIntProperty_create $::block scan_chain_${chain}_length [llength $flops]
    puts "scan chain $chain: [llength $flops] flops"
}

# Stitch the scan chains by location
# Lane k's flops form chain 8 + k with the falling-edge flops first, so that
# shift steps only from a falling edge to a rising one. The register port's
# flops form chain 12. The core's flops take chains 0 to 7.
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        dict lappend domain_flops [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}
foreach source [dict keys $domain_flops] {
    if {$source ni {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk}} {
        error "[llength [dict get $domain_flops $source]] scan flops have no known clock ($source)"
    }
}

foreach lane {0 1 2 3} {
    set falling {}
    set rising {}
    foreach flop [dict get $domain_flops rx_clk$lane] {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    connect_chain [expr {8 + $lane}] [concat [by_y $falling] [lreverse [by_y $rising]]]
}

connect_chain 12 [by_x [dict get $domain_flops cfg_clk]]

# Keep the flops behind large clock gates on chains of their own
# A large gate's registers are clocked about 100 ps after the free-running
# ones, so a shift step from a free flop into a gated one missed hold by up to
# 81 ps after the tree (cts-2). Small gates drive their registers directly and
# are brought to the mean arrival, so their flops count as free. The gated
# chains are rounded up, so that none is longer than a free one and the
# gated flops keep chains 6 and 7 (4,512 of 24,886 flops gave 1.45 chains).
proc gate_of {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set net [$driver getNet]
    if {[$net getITermCount] - 1 <= 20} {
        return ""
    }
    return [$driver getInst]
}

set free_flops {}
set gated_flops {}
foreach flop [dict get $domain_flops core_clk] {
    if {[gate_of $flop] eq ""} {
        lappend free_flops $flop
    } else {
        lappend gated_flops $flop
    }
}
set total [expr {[llength $free_flops] + [llength $gated_flops]}]
set gated_chains [expr {max(1, int(ceil(8.0 * [llength $gated_flops] / $total)))}]
set free_chains [expr {8 - $gated_chains}]
puts "[llength $free_flops] free and [llength $gated_flops] gated core flops on $free_chains and $gated_chains chains"

# Stitch each group in stripes west to east
# Each chain runs north up the west half of its stripe and back down the east
# half.
proc stitch_stripes {first chains flops} {
    set flops [by_x $flops]
    set count [llength $flops]
    for {set index 0} {$index < $chains} {incr index} {
        set stripe [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set west [by_y [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lreverse [by_y [lrange $stripe $half end]]]
        connect_chain [expr {$first + $index}] [concat $west $east]
    }
}
stitch_stripes 0 $free_chains $free_flops
stitch_stripes $free_chains $gated_chains $gated_flops
puts "place: scan stitching after [expr {[clock seconds] - $stage_start}] s"

# Free the scan enable for repair
# Case analysis holds scan_en in both modes, which would leave its 27,000
# loads on one unbuffered net and the shift paths without hold repair.
unset_case_analysis [get_ports scan_en]

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
puts "place: port buffers and design repair after [expr {[clock seconds] - $stage_start}] s"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legalization after [expr {[clock seconds] - $stage_start}] s"

# Stop here for the checks of a legal placement
# CI holds the constraints, supplies and floorplan to their targets on this
# database and needs no timing repair.
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
    global_connect
    write_stage 3_1_global
    exit
}

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "place: setup and hold repair after [expr {[clock seconds] - $stage_start}] s"
detailed_placement

# Repair what hold buffers and legalization took back from setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Connect the supplies of every cell that repair added
global_connect

# Report
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/3_place_slack.txt
report_tns -digits 1 >> $reports/3_place_slack.txt
report_worst_slack -min -digits 1 >> $reports/3_place_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end > $reports/3_place_setup_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 > $reports/3_place_hold.txt
report_design_area
puts [exec cat $reports/3_place_slack.txt]

write_stage 3_place
