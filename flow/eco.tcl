# Skalica-RUA timing ECO on the routed and repaired database
#
# Setup at SS is judged on extracted parasitics, which read 9 to 25 ps worse
# than the global-route estimates that the routing stage repairs on (route-2,
# route-3). This stage extracts the routed database, and swaps the LVT cells
# on every path short of the setup margin at SS for their SLVT twins. A twin
# has the same footprint, pins and blockages, so no cell moves and no wire
# changes; only the GDS differs. Clock gates, hold cells and clock tree cells
# are left alone. Registers on the paths are swapped too: on route-4 the last
# four endpoints (-1.5 ps) ran from a register file read through SLVT logic
# alone. Swaps that a hold path at either corner, in either mode, runs
# through are taken back. The stage writes the swap list, which the final
# stage applies to the routed database; the database read here is not
# written, since extraction drops the router's patches.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 5_2_repair
set reports $build_dir/reports
file mkdir $reports
set swap_file $build_dir/5_eco_swaps.txt
file delete -force $swap_file

# Extract both corners, as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_eco.spef
read_spef -corner slow $build_dir/5_eco.spef
read_spef -corner fast $build_dir/5_eco.spef
source $::env(PROJECT_ROOT)/constraints/rua_func.sdc

# Time the shift mode's hold paths as well
# A swap speeds up every path through the cell, and the shift mode's scan
# steps and lane pins hold with the least margin, so the functional mode
# alone would let a swap break shift hold unseen. With the scan enable free,
# the scan steps are timed, and the scan and lane pins take the shift mode's
# minimum input delays, at SS and FF alike.
unset_case_analysis [get_ports scan_en]
time_scan_heads
time_lane_shift

proc slack_line {label} {
    return [format "%s: setup %.1f ps, setup TNS %.1f ps, hold %.1f ps" $label \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Instances on a timing path that a swap may touch
proc path_instances {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
            continue
        }
        set inst [$db_pin getInst]
        if {$inst eq "NULL" || [string match clk* [$inst getName]]} {
            continue
        }
        lappend found $inst
    }
    return $found
}

# Setup margin in ps, rounds of swaps
set setup_margin 5
set rounds 4
set db [ord::get_db]
set before [slack_line "before"]
puts $before
set swapped {}

# Clock the latest core registers earlier
# On the 54% outline the directory columns of bank 0 and bank 2 farthest
# from the tree's centre were the latest core sinks, close to the 350 ps
# limit on insertion delay at SS. Every clock gate and delay chain buffer on
# the clock path of a core sink later than the mark takes its SLVT twin, which
# keeps every cell and wire. The tree buffers are SLVT already. On the tree
# stage's database with placement estimates this swapped 105 cells and took
# the latest sink from 339.6 to 333.8 ps, with hold unchanged.
proc core_sink_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set found $pin [dict get $corners slow]
    }
    return $found
}

proc clock_path_cells {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            break
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input A
        } else {
            break
        }
        lappend cells $inst
        set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/$input]]
    }
    return $cells
}

proc latest_core_sink {latencies} {
    return [tcl::mathfunc::max {*}[dict values $latencies]]
}

set clock_mark 330e-12
set latencies [core_sink_latencies]
set clock_before [latest_core_sink $latencies]
set clock_swapped {}
dict for {pin time} $latencies {
    if {$time <= $clock_mark} {
        continue
    }
    foreach inst [clock_path_cells $pin] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_swapped $name] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            continue
        }
        $inst swapMaster $twin_master
        dict set clock_swapped $name [list $master $twin]
    }
}
set clock_after [latest_core_sink [core_sink_latencies]]
puts [format "clock cells to SLVT on sinks later than %.0f ps: %d, latest core sink %.1f ps before, %.1f ps after" \
    [expr {1e12 * $clock_mark}] [dict size $clock_swapped] [expr {1e12 * $clock_before}] [expr {1e12 * $clock_after}]]
puts [slack_line "after the clock cells"]

# Clock the earliest core sinks later
# Core clock skew at SS must stay within 80 ps. On trial-6 the router port's
# output registers, behind the flit gate, came 80.2 ps before the latest
# directory row, whose clock cells were SLVT already. While the skew exceeds
# the mark, the SLVT clock cells on the path of a sink earlier than the
# latest minus the mark take their LVT twins, if every sink that they clock
# comes at least 30 ps before the latest. Of each path the cell nearest the
# root that qualifies is taken, so that whole branches move together. A
# round that does not lower the skew is taken back and ends the step: tried
# on the tree stage's database of 9b47967, where the latest branch itself
# was late, rounds of such swaps took the skew from 87.5 to 100.3 ps.
proc core_skew {latencies} {
    set times [dict values $latencies]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set skew_mark 77e-12
set skew_room 30e-12
set skew_before [core_skew [core_sink_latencies]]
set skew_swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set latencies [core_sink_latencies]
    set latest [latest_core_sink $latencies]
    if {[core_skew $latencies] <= $skew_mark} {
        break
    }

    # Find the latest sink behind each clock cell
    set reach {}
    set paths {}
    dict for {pin time} $latencies {
        set cells [clock_path_cells $pin]
        dict set paths $pin $cells
        foreach inst $cells {
            set name [$inst getName]
            if {![dict exists $reach $name] || [dict get $reach $name] < $time} {
                dict set reach $name $time
            }
        }
    }

    # Slow the highest qualifying cell on each early path
    set skew_round_before [core_skew $latencies]
    set round_swapped {}
    set count 0
    dict for {pin time} $latencies {
        if {$time >= $latest - $skew_mark} {
            continue
        }
        set chosen ""
        foreach inst [dict get $paths $pin] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict get $reach $name] > $latest - $skew_room} {
                break
            }
            if {[string match *_ASAP7_75t_SL $master] && ![dict exists $clock_swapped $name]} {
                set chosen $inst
            }
        }
        if {$chosen eq "" || [dict exists $skew_swapped [$chosen getName]]} {
            continue
        }
        set master [[$chosen getMaster] getName]
        regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            continue
        }
        $chosen swapMaster $twin_master
        dict set round_swapped [$chosen getName] [list $master $twin]
        incr count
    }
    set skew_round_after [core_skew [core_sink_latencies]]
    puts [format "skew round %d: %d clock cells to LVT, core skew %.1f ps" \
        $round $count [expr {1e12 * $skew_round_after}]]
    if {$count == 0} {
        break
    }
    if {$skew_round_after > $skew_round_before - 0.5e-12} {
        dict for {name masters} $round_swapped {
            [[ord::get_db_block] findInst $name] swapMaster [$db findMaster [lindex $masters 0]]
        }
        puts "skew round $round taken back"
        break
    }
    set skew_swapped [dict merge $skew_swapped $round_swapped]
}
set skew_after [core_skew [core_sink_latencies]]
puts [slack_line "after the early clock cells"]
for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack]
    set count 0
    foreach path_end $ends {
        foreach inst [path_instances $path_end] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $swapped $name] || [regexp {^(ICG|HB)} $master]} {
                continue
            }
            if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
                continue
            }
            set twin_master [$db findMaster $twin]
            if {$twin_master eq "NULL"} {
                continue
            }
            $inst swapMaster $twin_master
            dict set swapped $name [list $master $twin]
            incr count
        }
    }
    puts [format "round %d: %d endpoints under %s ps, %d cells to SLVT, worst setup %.1f ps" \
        $round [llength $ends] $setup_margin $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$count == 0} {
        break
    }
}

# Take back the swaps on failing hold paths
set hold_ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set restored 0
foreach path_end $hold_ends {
    foreach inst [path_instances $path_end] {
        set name [$inst getName]
        if {![dict exists $swapped $name]} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex [dict get $swapped $name] 0]]
        dict unset swapped $name
        incr restored
    }
}
puts "$restored swaps taken back on [llength $hold_ends] failing hold paths"

# Take back the clock cells that clock a failing hold path
# An earlier launch clock shortens the hold paths from the registers behind
# the cell, the scan steps among them.
set hold_ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set clock_restored 0
foreach path_end $hold_ends {
    set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
    if {$start eq "NULL"} {
        continue
    }
    set clock_pin [[$start getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    foreach inst [clock_path_cells [sta_pin $clock_pin]] {
        set name [$inst getName]
        if {![dict exists $clock_swapped $name]} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex [dict get $clock_swapped $name] 0]]
        dict unset clock_swapped $name
        incr clock_restored
    }
}
puts "$clock_restored clock cell swaps taken back on [llength $hold_ends] failing hold paths"
set swapped [dict merge $clock_swapped $skew_swapped $swapped]

# Mend the hold paths that still fail
# The repair stage pads hold on the routing stage's extraction, before every
# net is routed again, so a path can still read a little short here. On
# trial-5, before that step, seven functional paths at FF read -4.5 to
# -0.5 ps, into victim FIFO entries and a key macro's inputs.
# On each failing path the SLVT data cells go back to LVT, and the LVT clock
# gates and delay buffers ahead of the capturing register or macro take SLVT,
# so that its clock comes earlier. Swaps on a setup path that then fails are
# taken back.
proc clock_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} {
            lappend found $iterm
        }
    }
    return $found
}

proc hold_swap {inst from to} {
    global db swapped hold_swapped
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
        return 0
    }
    if {[dict exists $swapped $name]} {
        $inst swapMaster [$db findMaster [lindex [dict get $swapped $name] 0]]
        dict unset swapped $name
        return 1
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        return 0
    }
    $inst swapMaster $twin_master
    dict set hold_swapped $name [list $master $twin]
    return 1
}

set hold_swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set hold_ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    if {![llength $hold_ends]} {
        break
    }
    set count 0
    foreach path_end $hold_ends {
        foreach inst [path_instances $path_end] {
            if {![regexp {^(ICG|HB)} [[$inst getMaster] getName]]} {
                incr count [hold_swap $inst SL L]
            }
        }
        set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
        if {$end eq "NULL"} {
            continue
        }
        foreach iterm [clock_iterms [$end getInst]] {
            foreach inst [clock_path_cells [sta_pin $iterm]] {
                incr count [hold_swap $inst L SL]
            }
        }
    }
    puts [format "hold round %d: %d failing hold paths, %d swaps, worst hold %.1f ps" \
        $round [llength $hold_ends] $count [expr {1e12 * [sta::worst_slack_cmd min]}]]
    if {$count == 0} {
        break
    }
}

# Take back the hold swaps on failing setup paths
set setup_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set hold_restored 0
foreach path_end $setup_ends {
    set cells [path_instances $path_end]
    set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$end ne "NULL"} {
        foreach iterm [clock_iterms [$end getInst]] {
            set cells [concat $cells [clock_path_cells [sta_pin $iterm]]]
        }
    }
    foreach inst $cells {
        set name [$inst getName]
        if {![dict exists $hold_swapped $name]} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex [dict get $hold_swapped $name] 0]]
        dict unset hold_swapped $name
        incr hold_restored
    }
}
puts "[dict size $hold_swapped] hold swaps kept, $hold_restored taken back on [llength $setup_ends] failing setup paths"
set swapped [dict merge $swapped $hold_swapped]

# Speed up the drivers of nets whose slew came out over the mark
# The repair stage splits nets over its 300 ps slew mark on the routing
# stage's extraction, and then routes every net again. On trial-7 a
# directory net of bank 2 then read 330.5 ps at a load pin at SS, against the
# 320 ps limit. The LVT driver of each signal net whose worst load slew at
# SS exceeds 300 ps takes its SLVT twin, which keeps every cell and wire, and
# goes back if a hold path through it then reads under 5 ps. Slews and
# slacks of pins are in ps.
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

set slew_mark 300.0
set slew_swapped {}
set slew_left 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set worst [worst_load_slew $net]
    if {$worst <= $slew_mark} {
        continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} {
        puts [format "slew net %s: %.1f ps, driver %s left as %s" [$net getName] $worst $name $master]
        incr slew_left
        continue
    }
    $inst swapMaster [$db findMaster $twin]
    set hold_slack [get_property [sta_pin $driver] slack_min]
    if {$hold_slack ne "" && $hold_slack < 5.0} {
        $inst swapMaster [$db findMaster $master]
        puts [format "slew net %s: %.1f ps, driver %s kept as %s for hold %.1f ps" [$net getName] $worst $name $master $hold_slack]
        incr slew_left
        continue
    }
    dict set slew_swapped $name [list $master $twin]
    puts [format "slew net %s: %.1f ps before, %.1f ps with driver %s as %s" [$net getName] $worst \
        [worst_load_slew $net] $name $twin]

    # A driver's output slew also follows its input slew, so while the net
    # stays within 5 ps of the 320 ps limit the LVT drivers of the driver's
    # inputs take their SLVT twins too, under the same hold rule
    if {[worst_load_slew $net] <= $slew_mark + 15.0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set up_driver [[$iterm getNet] getFirstOutput]
        if {$up_driver eq "NULL"} {
            continue
        }
        set up [$up_driver getInst]
        set up_name [$up getName]
        set up_master [[$up getMaster] getName]
        if {[dict exists $slew_swapped $up_name] || [regexp {^(ICG|HB)} $up_master]
                || ![regsub {_ASAP7_75t_L$} $up_master {_ASAP7_75t_SL} up_twin] || [$db findMaster $up_twin] eq "NULL"} {
            continue
        }
        $up swapMaster [$db findMaster $up_twin]
        set hold_slack [get_property [sta_pin $up_driver] slack_min]
        if {$hold_slack ne "" && $hold_slack < 5.0} {
            $up swapMaster [$db findMaster $up_master]
            continue
        }
        dict set slew_swapped $up_name [list $up_master $up_twin]
        puts [format "slew net %s: %.1f ps with the driver of its driver's input, %s, as %s" [$net getName] \
            [worst_load_slew $net] $up_name $up_twin]
    }
}
set swapped [dict merge $swapped $slew_swapped]

# Speed up the hold pads on the setup paths that still fail
# The repair stage pads hold on the routing stage's extraction and then
# routes every net again, so a pad can come out longer than its path needs.
# On trial-7 two HB1xp67 pads ahead of a key macro's read address left setup
# at -11.2 ps at SS, with hold at +50.1 ps at FF. Each LVT pad on a setup
# path that still fails takes its SLVT twin, which keeps every cell and
# wire, and goes back if a hold path through it then reads under the repair
# stage's 5 ps mark at either corner. A pin's slack property is in ps.
set hold_mark 5
set pad_swapped {}
set setup_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
foreach path_end $setup_ends {
    foreach inst [path_instances $path_end] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $swapped $name] || [dict exists $pad_swapped $name] || ![regexp {^HB} $master]} {
            continue
        }
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            continue
        }
        $inst swapMaster $twin_master
        dict set pad_swapped $name [list $master $twin]
    }
}
set pad_restored 0
dict for {name masters} $pad_swapped {
    set inst [[ord::get_db_block] findInst $name]
    set hold_slack 1e6
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set slack [get_property [sta_pin $iterm] slack_min]
            if {$slack < $hold_slack} {
                set hold_slack $slack
            }
        }
    }
    if {$hold_slack < $hold_mark} {
        $inst swapMaster [$db findMaster [lindex $masters 0]]
        dict unset pad_swapped $name
        incr pad_restored
        puts [format "hold pad %s back to %s: hold %.1f ps" $name [lindex $masters 0] $hold_slack]
    } else {
        puts [format "hold pad %s to %s: hold %.1f ps" $name [lindex $masters 1] $hold_slack]
    }
}
set swapped [dict merge $swapped $pad_swapped]
set after [slack_line "after"]
puts $after

# Write the swap list: instance, routed master, new master
set out [open $swap_file.tmp w]
dict for {name masters} $swapped {
    puts $out "$name [join $masters { }]"
}
close $out
file rename -force $swap_file.tmp $swap_file

set out [open $reports/5_eco.txt w]
puts $out $before
puts $out [format "%d clock cells swapped to SLVT for the latest core sinks (%.1f ps before, %.1f ps after), %d taken back for hold" \
    [dict size $clock_swapped] [expr {1e12 * $clock_before}] [expr {1e12 * $clock_after}] $clock_restored]
puts $out [format "%d clock cells swapped to LVT for the earliest core sinks (core skew %.1f ps before, %.1f ps after)" \
    [dict size $skew_swapped] [expr {1e12 * $skew_before}] [expr {1e12 * $skew_after}]]
puts $out "[dict size $swapped] cells swapped to SLVT, $restored taken back for hold"
puts $out "[dict size $hold_swapped] cells swapped for the hold paths that still failed, $hold_restored taken back for setup"
puts $out "[dict size $slew_swapped] drivers swapped to SLVT for slew over $slew_mark ps, $slew_left left"
puts $out "[dict size $pad_swapped] hold pads swapped to SLVT on failing setup paths, $pad_restored taken back for hold"
puts $out $after
puts $out [format "core skew at SS %.1f ps, latest core sink %.1f ps" \
    [expr {1e12 * [core_skew [core_sink_latencies]]}] [expr {1e12 * [latest_core_sink [core_sink_latencies]]}]]
close $out
puts [exec cat $reports/5_eco.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end > $reports/5_eco_setup_endpoints.txt
puts "eco after [expr {[clock seconds] - $stage_start}] s"
