# Skalica-RUA slew and shift hold repair

source [file join [file dirname [info script]] common.tcl]

# Read the routed database with its extraction
# Three kinds of miss showed only on extracted parasitics of route-4: signal
# slew on high-fanout nets that the router strings into long chains, clock-pin
# slew on leaves whose registers spread wide, and shift hold at the lane data
# pins. The routing stage now splits large nets by location and the tree
# stage splits wide leaves and pads the lanes, so this stage is the scripted
# ECO for whatever still passes a mark, and it reports every edit. With
# nothing over a mark, the routed database goes on unchanged. The clock pin
# limit holds at TT, so this stage reads the typical libraries as a third
# corner. Only the new cells move in legalization, and only the nets whose
# pins changed are routed again.
set ::clock_tree_built 1
define_corners slow typ fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner typ $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $build_dir/5_route.odb
read_sdc $::env(PROJECT_ROOT)/constraints/rua_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
file mkdir $reports
foreach corner {slow typ fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}

# Marks, in ps. Signals: 300 ps at any corner, against Liberty's 320 ps.
# Clock pins of registers, clock gates and macros: 58 ps at TT, against
# 60 ps. The extraction here is the one whose slack equalled sign-off's, so
# the marks leave room only for the new wires and their neighbours. Shift
# hold at the lane data pins: 5 ps.
set signal_slew_mark 300.0
set clock_slew_mark 58.0
set lane_hold_mark 5.0
# Loads a split buffer drives at most
set split_loads 30
set signal_buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
set lane_buffer [$db findMaster BUFx2_ASAP7_75t_L]

set log [open $reports/5_2_repair.txt w]
proc note {text} {
    puts $::log $text
    puts $text
}






# A new buffer at a location, its input on feed, its output on a new net
set added 0
set new_insts {}
set touched {}
proc add_buffer {master feed location prefix sig_type} {
    set name ${prefix}_$::added
    incr ::added
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType $sig_type
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    dict set ::touched [$feed getName] $feed
    dict set ::touched [$net getName] $net
    return $net
}

proc move_loads {group net} {
    foreach iterm $group {
        set old [$iterm getNet]
        dict set ::touched [$old getName] $old
        $iterm disconnect
        $iterm connect $net
    }
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [loads_of $net] {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Slew at one corner, in ps, the worse edge
proc slew_at {pin corner} {
    set worst 0.0
    set scenes [list [sta::find_scene $corner]]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [string trim [$vertex slew_scenes_string $edge $scenes max 0 3]]
            if {![string is double -strict $text]} {
                error "no $corner slew at [get_full_name $pin]: '$text'"
            }
            set worst [expr {max($worst, $text)}]
        }
    }
    return $worst
}

# Cells of the trees themselves, whose input pins the clock pin limit
# does not count
proc tree_cell {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The worst TT slew at the clock pins of registers, gates and macros on a
# clock net, and whether every load is such a pin
proc worst_clock_pin_slew {net} {
    set worst 0.0
    set leaf 1
    foreach iterm [loads_of $net] {
        if {[tree_cell [$iterm getInst]]} {
            set leaf 0
            continue
        }
        set worst [expr {max($worst, [slew_at [sta_pin $iterm] typ])}]
    }
    return [list $worst $leaf]
}

# Find the nets over the marks, all before any edit
set signal_nets {}
set clock_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getBTermCount] > 0} {
        continue
    }
    if {$type eq "CLOCK" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lassign [worst_clock_pin_slew $net] worst leaf
        if {$worst > $clock_slew_mark} {
            if {$leaf} {
                lappend clock_nets $net $worst
            } else {
                note [format "clock net %s: worst register pin slew %.1f ps at TT, left alone, since tree cells share it" \
                    [$net getName] $worst]
            }
        }
    } else {
        set worst [worst_load_slew $net]
        if {$worst > $signal_slew_mark} {
            lappend signal_nets $net $worst
        }
    }
}

# Lane capture flops short of the shift hold margin
# The shift constraints time rx_data from 0 ps after the lane's mean clock
# arrival; this adds that as a second minimum input delay for the search.
time_lane_shift
set short_flops {}
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[\d\]\.u_lane_rx/(rise|fall)_data\[} $plain]} {
        continue
    }
    set slack [get_property [sta_pin [$inst findITerm D]] slack_min]
    if {$slack eq ""} {
        error "no hold slack at $plain/D"
    }
    if {$slack < $lane_hold_mark} {
        lappend short_flops $inst $slack
    }
}

# Setup at SS on the extraction
# The timing ECO after this stage swaps LVT cells for SLVT twins, which
# cannot help a path whose cells are SLVT already. A register file read into
# dispatch read -22.9 ps at global routing on route-5 with every data cell
# SLVT but the capturing flop. Below the mark, this stage sizes and buffers
# on the extracted parasitics and routes the changed nets again.
set setup_mark 0.0
set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
note [format "worst setup %.1f ps at SS on the extraction" $worst_setup]
set repair_setup [expr {$worst_setup < $setup_mark}]

# Leave the routed database as it is when nothing is over a mark
if {![llength $signal_nets] && ![llength $clock_nets] && ![llength $short_flops] && !$repair_setup} {
    note "0 signal nets split, 0 clock leaves given a twin, 0 lane capture flops padded, 0 buffers"
    note "nothing over the marks, no routing"
    close $log
    write_stage 5_2_repair
    exit
}

# Open the routed database for incremental routing
# The fill cells come out so that the new buffers find room; the layers and
# their adjustment are the routing stage's.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Signal nets: loads split between new buffers
foreach {net worst} $signal_nets {
    set loads [loads_of $net]
    set count [expr {[llength $loads] < 8 ? 1 : max(2, int(ceil(double([llength $loads]) / $split_loads)))}]
    set groups [group_loads $loads $count]
    lassign [centre [[$net getFirstOutput] getInst]] dx dy
    foreach group $groups {
        lassign [group_centre $group] gx gy
        if {[llength $loads] < 8} {
            # A few far loads: the buffer goes midway, as a repeater
            set location [list [expr {($gx + $dx) / 2}] [expr {($gy + $dy) / 2}]]
        } else {
            set location [list $gx $gy]
        }
        set branch [add_buffer $signal_buffer $net $location slewsplit SIGNAL]
        move_loads $group $branch
    }
    note [format "signal net %s: %d loads, worst slew %.1f ps, split between %d buffers" \
        [$net getName] [llength $loads] $worst [llength $groups]]
}

# Clock leaves: a twin of the driver for the farther half of the registers
# The twin, a buffer or a clock gate of the driver's type, takes every input
# from the driver's nets, so that its registers see the same clock and, for
# a gate, the same enable.
foreach {net worst} $clock_nets {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set output [[$net getFirstOutput] getMTerm]
    set loads [loads_of $net]
    set groups [group_loads $loads 2]
    lassign [centre $driver] dx dy
    set far_group {}
    set far_distance -1
    foreach group $groups {
        lassign [group_centre $group] gx gy
        set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_group $group
        }
    }
    set name clksplit_$added
    incr added
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        set twin_pin [$twin findITerm [[$iterm getMTerm] getName]]
        if {[$iterm getMTerm] eq $output} {
            $twin_pin connect $twin_net
        } else {
            $twin_pin connect $pin_net
            dict set touched [$pin_net getName] $pin_net
        }
    }
    $twin setLocation {*}[group_centre $far_group]
    $twin setPlacementStatus PLACED
    lappend new_insts $twin
    dict set touched [$twin_net getName] $twin_net
    move_loads $far_group $twin_net
    note [format "clock net %s: worst register pin slew %.1f ps at TT, %d of %d loads moved to a twin %s" \
        [$net getName] $worst [llength $far_group] [llength $loads] [$master getName]]
}

# Lane capture flops: a buffer ahead of D where shift hold is short
set padded 0
foreach {inst slack} $short_flops {
    set iterm [$inst findITerm D]
    set branch [add_buffer $lane_buffer [$iterm getNet] [centre $inst] lanepad SIGNAL]
    move_loads [list $iterm] $branch
    incr padded
    note [format "lane capture flop %s: shift hold slack %.1f ps, one %s ahead of D" \
        [string map {\\ {}} [$inst getName]] $slack [$lane_buffer getName]]
}
note [format "%d signal nets split, %d clock leaves given a twin, %d lane capture flops padded, %d buffers" \
    [expr {[llength $signal_nets] / 2}] [expr {[llength $clock_nets] / 2}] $padded $added]

# Setup: sizing and buffering, with every change found by comparing the
# netlist before and after
if {$repair_setup} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set net_pins {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set net_pins [$net getName] [lsort $pins]
    }
    # Buffer removal stays off: the tree stage's scan hop buffers and lane
    # pads are hold cells that setup repair would see as spare buffers.
    repair_timing -setup -setup_margin 5 -max_iterations 300 -skip_buffer_removal -verbose
    set new_cells 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend new_insts $inst
            incr new_cells
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend new_insts $inst
            incr resized
        }
    }
    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
            dict set touched $name $net
            incr changed
        }
    }
    note [format "setup repair: %d new cells, %d cells resized, %d nets changed, worst setup %.1f ps estimated" \
        $new_cells $resized $changed [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

# Legalize the new buffers alone
set fresh {}
foreach inst $new_insts {
    dict set fresh [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}

# Route the touched nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_2_repair_congestion.rpt
detailed_route \
    -output_drc $reports/5_2_repair_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1
set violations 0
if {[file exists $reports/5_2_repair_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_2_repair_drc.rpt]]
}
note "detailed route violations $violations"
close $log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

write_stage 5_2_repair
