# Skalica-RUA slew, shift hold and setup repair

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
# corner. Setup paths whose data cells are all SLVT already get useful skew:
# their capturing registers take a later clock. Only the new cells move in
# legalization, and only the nets whose pins changed are routed again.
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
set tree_slew_mark 80.0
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

# The worst SS slew at the inputs of the tree cells and gates on a clock net
proc worst_tree_input_slew {net} {
    set worst 0.0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            set slew [get_property [sta_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Find the nets over the marks, all before any edit
set signal_nets {}
set clock_nets {}
set tree_nets {}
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
        if {!$leaf && [tree_cell [$driver getInst]]} {
            set tree_worst [worst_tree_input_slew $net]
            if {$tree_worst > $tree_slew_mark} {
                lappend tree_nets $net $tree_worst
            }
        }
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

# Setup at SS on the extraction: registers to clock later
# The timing ECO after this stage swaps LVT cells for SLVT twins, which
# cannot speed a path whose data cells are SLVT already. On route-6 the key
# register files' reads into u_dispatch g_bank[*].head were such paths, 111
# endpoints down to -15.8 ps at SS, with the register file clocked 66 ps
# after the head registers (318.9 against 252.9 ps). repair_timing, tried
# here on repair-3, made them worse (-26.5 ps once extracted), since the
# nets it changed had no parasitics when it judged them. Here a register at
# such an endpoint takes its clock later, through a delay buffer fed from its
# leaf net, where the paths it launches have room for the delay at SS and its
# D pin keeps the hold mark after the delay at FF. The delays are measured
# once the buffers are in, from the clock arrivals at the moved registers.
# Registers are chosen here, on the extraction, before any edit. The scan and
# lane pins take the shift mode's hold checks, as in the ECO.
set setup_mark 5e-12
set skew_hold_mark 5e-12
set skew_master [$db findMaster BUFx2_ASAP7_75t_L]
set worst_setup [sta::worst_slack_cmd max]
note [format "worst setup %.1f ps at SS on the extraction" [expr {1e12 * $worst_setup}]]
unset_case_analysis [get_ports scan_en]
time_scan_heads

# Scan heads short of the shift hold mark
# Nothing after the routing stage's hold repair mends the scan ports. trial-4
# read -0.7 ps of shift hold at scan_in[7] on this extraction, where the
# routing stage had left +10.0 ps on global-route estimates.
set short_heads {}
foreach port [get_ports {scan_in[*]}] {
    set slack [get_property $port slack_min]
    if {$slack eq ""} {
        error "no hold slack at [get_full_name $port]"
    }
    if {$slack < $lane_hold_mark} {
        lappend short_heads [get_full_name $port] $slack
    }
}

# Data cells on a path that the ECO's swaps could speed: LVT cells with an
# SLVT twin, outside the clock trees, clock gates and hold cells
proc swappable_cells {path_end} {
    set count 0
    foreach pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$db_pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match clk* [$inst getName]] || [regexp {^(ICG|HB)} $master]} {
            continue
        }
        if {[string match *_ASAP7_75t_L $master]} {
            incr count
        }
    }
    return $count
}

# Room on the paths that a register launches, in s: the worst slack less
# the setup mark, and 4 ps for each LVT cell that the ECO could swap on that
# path. A swap to SLVT takes about a fifth off a cell's delay at SS, and the
# cells on these paths take 25 to 130 ps, so 4 ps is the least a swap gains.
proc launch_room {inst} {
    set paths [find_timing_paths -from [sta_pin [$inst findITerm CLK]] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1.0
    }
    set path_end [lindex $paths 0]
    return [expr {[$path_end slack] - $::setup_mark + 4e-12 * [swappable_cells $path_end]}]
}

# Worst hold slack at a pin over the corners, in s; 1 s where untimed
proc hold_slack {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return 1.0
    }
    set slack [get_property [sta_pin $iterm] slack_min]
    if {![string is double -strict $slack]} {
        return 1.0
    }
    return [expr {1e-12 * $slack}]
}

# Clock arrival at a register's clock pin at one corner, in s
proc clock_pin_arrival {inst corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin [$inst findITerm CLK]] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $found {
        return [dict get $corners $corner]
    }
    error "no clock arrival at [$inst getName]/CLK"
}

set skew_candidates {}
# The marks here are in s, as path slacks are, but find_timing_paths takes
# its slack bound in the session unit (ps), so the mark is converted for it.
set skew_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $setup_mark] -sort_by_slack]
set skew_swappable 0
set skew_no_room 0
set skew_found {}
foreach path_end $skew_ends {
    if {[swappable_cells $path_end]} {
        incr skew_swappable
        continue
    }
    set db_pin [sta::sta_to_db_pin [lindex [[$path_end path] pins] 0]]
    if {$db_pin eq "NULL" || [[$db_pin getMTerm] getName] ne "D"} {
        incr skew_no_room
        continue
    }
    set inst [$db_pin getInst]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [[$clock_iterm getNet] getFirstOutput] eq "NULL"} {
        incr skew_no_room
        continue
    }
    lappend skew_found $inst [expr {$setup_mark - [$path_end slack]}]
}
# A search for paths deletes the path ends of the one before, so the paths
# each register launches are found once the endpoints are read
foreach {inst need} $skew_found {
    set out_room [launch_room $inst]
    set hold_room [expr {[hold_slack $inst D] - $skew_hold_mark}]
    dict set skew_candidates [$inst getName] [list $inst $need $out_room $hold_room]
}
note [format "%d endpoints under the %.0f ps setup mark: %d with LVT cells left to the ECO, %d registers with SLVT paths, %d not at a register D pin" \
    [llength $skew_ends] [expr {1e12 * $setup_mark}] $skew_swappable [dict size $skew_candidates] $skew_no_room]
set repair_setup [expr {[dict size $skew_candidates] > 0}]

# Register and macro inputs short of the data hold mark
# The routing stage repairs hold on global-route estimates. On trial-5 this
# extraction read -5.4 to -0.1 ps at FF on twelve endpoints, victim FIFO entry
# words and a key register file's inputs, whose capturing clocks came later
# once routed. Each such pin gets delay cells ahead of it, about 15 ps each at
# FF, where its setup slack at SS has room for 40 ps a cell and the setup
# mark. The lane capture flops have their own step above.
set data_hold_mark 5.0
set data_hold_cell_setup 40.0
set data_hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {1e-12 * $data_hold_mark}]] -sort_by_slack] {
    set db_pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$db_pin ne "NULL"} {
        lappend data_hold_ends $db_pin [expr {1e12 * [$path_end slack]}]
    }
}
set short_data {}
set data_no_room 0
foreach {iterm slack} $data_hold_ends {
    set plain [string map {\\ {}} [[$iterm getInst] getName]]
    if {[regexp {^g_lane\[\d\]\.u_lane_rx/(rise|fall)_data\[} $plain]} {
        continue
    }
    set count [expr {int(ceil(($data_hold_mark - $slack) / 15.0))}]
    set setup [get_property [sta_pin $iterm] slack_max]
    if {![string is double -strict $setup] || $setup < $count * $data_hold_cell_setup + 1e12 * $setup_mark} {
        incr data_no_room
        note [format "data hold %s/%s: hold slack %.1f ps, setup slack %s ps leaves no room for %d delay cells" \
            $plain [[$iterm getMTerm] getName] $slack $setup $count]
        continue
    }
    lappend short_data $iterm $slack $count
}

# Leave the routed database as it is when nothing is over a mark
if {![llength $signal_nets] && ![llength $clock_nets] && ![llength $tree_nets] && ![llength $short_flops] && ![llength $short_heads] && ![llength $short_data] && !$repair_setup} {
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

# Tree nets: twins of the driver for the far groups of its loads
# On the tree stage of 9b47967 one level-4 buffer of the core tree drove 54
# leaf buffers (65 fF) across banks 0 and 1, whose inputs saw up to 167 ps at
# SS, and its branches held the latest core sinks at 367 ps against the
# 350 ps limit. A tree net whose buffer and gate inputs see more than the mark
# at SS is split by location into two to four groups, and its driver takes a
# twin at the centre of each group but the nearest, fed from its own input
# net. On that stage's placement estimate the two nets over 80 ps, split so,
# took the latest sink from 367.0 to 345.4 ps and the core skew from 95.6 to
# 74.0 ps.
set tree_twins 0
foreach {net worst} $tree_nets {
    set count [expr {$worst > 150.0 ? 4 : ($worst > 110.0 ? 3 : 2)}]
    set loads [loads_of $net]
    set input_net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    dict set touched [$net getName] $net
    dict set touched [$input_net getName] $input_net
    set twins [clone_driver $net [group_loads $loads $count] clktree]
    foreach twin $twins {
        lappend new_insts $twin
        set twin_net [[$twin findITerm Y] getNet]
        dict set touched [$twin_net getName] $twin_net
        incr tree_twins
    }
    note [format "tree net %s: worst input slew %.1f ps at SS on %d loads, %d twins of %s" \
        [$net getName] $worst [llength $loads] [llength $twins] [[[[$net getFirstOutput] getInst] getMaster] getName]]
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

# Scan heads: delay cells ahead of the first scan step where shift hold is short
set head_cell [$db findMaster HB1xp67_ASAP7_75t_L]
set head_pads 0
foreach {name slack} $short_heads {
    set net [[$block findBTerm $name] getNet]
    set loads [loads_of $net]
    lassign [group_centre $loads] x y
    set location [list [expr {$x - [$head_cell getWidth] / 2}] [expr {$y - [$head_cell getHeight] / 2}]]
    set count [expr {int(ceil(($lane_hold_mark - $slack) / 15.0))}]
    for {set index 0} {$index < $count} {incr index} {
        set net [add_buffer $head_cell $net $location headpad SIGNAL]
        move_loads $loads $net
        incr head_pads
    }
    note [format "scan head %s: shift hold slack %.1f ps, %d %s ahead of its loads" \
        $name $slack $count [$head_cell getName]]
}

# Data hold: delay cells ahead of each short register or macro input
set data_pads 0
foreach {iterm slack count} $short_data {
    set inst [$iterm getInst]
    set location [centre $inst]
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set box [$iterm getBBox]
        set location [list [expr {[$box xMin] - 2 * [$head_cell getWidth]}] [$box yMin]]
    }
    for {set index 0} {$index < $count} {incr index} {
        set branch [add_buffer $head_cell [$iterm getNet] $location holdpad SIGNAL]
        move_loads [list $iterm] $branch
        incr data_pads
    }
    note [format "data hold %s/%s: hold slack %.1f ps, %d %s ahead of it" \
        [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] $slack $count [$head_cell getName]]
}
note [format "data hold: %d pins under the %.0f ps mark, %d padded with %d delay cells, %d without setup room" \
    [expr {[llength $data_hold_ends] / 2}] $data_hold_mark [expr {[llength $short_data] / 3}] $data_pads $data_no_room]
note [format "%d signal nets split, %d clock leaves given a twin, %d tree nets split with %d twins, %d lane capture flops padded, %d scan head delay cells, %d buffers" \
    [expr {[llength $signal_nets] / 2}] [expr {[llength $clock_nets] / 2}] [expr {[llength $tree_nets] / 2}] $tree_twins $padded $head_pads $added]

# Setup: the chosen registers take their clock through a delay buffer
# Registers on one leaf net share a buffer beside them, up to 24 of them.
# The largest delay that any moved register sees, at SS and at FF, is the
# one each register's room is held against: a register without room for it
# on its launched paths or at D goes back to its leaf net, as does one whose
# D pin then misses the hold mark. A scan step into a moved register that
# misses the mark gets delay cells ahead of SI, 15 ps each at FF.
if {$repair_setup} {
    set by_leaf {}
    dict for {name entry} $skew_candidates {
        set inst [lindex $entry 0]
        dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $entry
    }
    set before_arrival {}
    dict for {name entry} $skew_candidates {
        set inst [lindex $entry 0]
        dict set before_arrival $name [list [clock_pin_arrival $inst slow] [clock_pin_arrival $inst fast]]
    }
    set moved {}
    set skew_buffers {}
    dict for {leaf entries} $by_leaf {
        set net [$block findNet $leaf]
        set pins {}
        foreach entry $entries {
            lappend pins [[lindex $entry 0] findITerm CLK]
        }
        set groups [group_loads $pins [expr {int(ceil([llength $pins] / 24.0))}]]
        foreach group $groups {
            lassign [group_centre $group] gx gy
            set location [list [expr {$gx - [$skew_master getWidth] / 2}] [expr {$gy - [$skew_master getHeight] / 2}]]
            set branch [add_buffer $skew_master $net $location clkskew CLOCK]
            lappend skew_buffers [lindex $new_insts end]
            move_loads $group $branch
            foreach iterm $group {
                lappend moved [[$iterm getInst] getName]
            }
        }
    }
    # Delays the moved registers see
    set slow_delays {}
    set fast_delays {}
    foreach name $moved {
        set inst [$block findInst $name]
        lassign [dict get $before_arrival $name] slow fast
        lappend slow_delays [expr {[clock_pin_arrival $inst slow] - $slow}]
        lappend fast_delays [expr {[clock_pin_arrival $inst fast] - $fast}]
    }
    set slow_delay [tcl::mathfunc::max {*}$slow_delays]
    set fast_delay [tcl::mathfunc::max {*}$fast_delays]
    note [format "%d registers on %d delay buffers %s: clock later by %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
        [llength $moved] [llength $skew_buffers] [$skew_master getName] \
        [expr {1e12 * [tcl::mathfunc::min {*}$slow_delays]}] [expr {1e12 * $slow_delay}] \
        [expr {1e12 * [tcl::mathfunc::min {*}$fast_delays]}] [expr {1e12 * $fast_delay}]]
    # Back to the leaf net where the room is short, or D hold now misses
    set returned 0
    foreach name $moved {
        set entry [dict get $skew_candidates $name]
        lassign $entry inst need out_room hold_room
        set clock_iterm [$inst findITerm CLK]
        set reason ""
        if {$out_room < $slow_delay} {
            set reason [format "launched paths have %.1f ps of room" [expr {1e12 * $out_room}]]
        } elseif {$hold_room < $fast_delay || [hold_slack $inst D] < $skew_hold_mark} {
            set reason [format "D hold slack %.1f ps after the delay" [expr {1e12 * [hold_slack $inst D]}]]
        }
        if {$reason ne ""} {
            set buffer_net [$clock_iterm getNet]
            set leaf [[[[$buffer_net getFirstOutput] getInst] findITerm A] getNet]
            $clock_iterm disconnect
            $clock_iterm connect $leaf
            incr returned
            note "register $name stays on its leaf: $reason"
        }
    }
    # Buffers left with no load go
    set kept {}
    foreach buffer $skew_buffers {
        set out_net [[$buffer findITerm Y] getNet]
        if {[llength [loads_of $out_net]] == 0} {
            set name [$buffer getName]
            set new_insts [lsearch -all -inline -not -exact $new_insts $buffer]
            dict unset touched [$out_net getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
        } else {
            lappend kept $buffer
        }
    }
    # Scan steps into moved registers that now miss hold
    set hold_cell [$db findMaster HB1xp67_ASAP7_75t_L]
    set scan_pads 0
    foreach buffer $kept {
        foreach iterm [loads_of [[$buffer findITerm Y] getNet]] {
            set inst [$iterm getInst]
            set slack [hold_slack $inst SI]
            if {$slack >= $skew_hold_mark} {
                continue
            }
            set count [expr {int(ceil(($skew_hold_mark - $slack) / 15e-12))}]
            set si [$inst findITerm SI]
            for {set index 0} {$index < $count} {incr index} {
                set branch [add_buffer $hold_cell [$si getNet] [centre $inst] skewpad SIGNAL]
                move_loads [list $si] $branch
                incr scan_pads
            }
            note [format "scan step into %s: hold slack %.1f ps, %d delay cells ahead of SI" \
                [$inst getName] [expr {1e12 * $slack}] $count]
        }
    }
    note [format "useful skew: %d registers clocked later on %d buffers, %d back on their leaf, %d scan delay cells; worst setup %.1f ps, hold %.1f ps estimated" \
        [expr {[llength $moved] - $returned}] [llength $kept] $returned $scan_pads \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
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

# Route every net again from its guide
# With the untouched nets' wires left in place, trial-2's router read every
# guide, met 108 violations (74 shorts, M2 to M5) between the
# new nets and their neighbours within the first 30% of its first pass,
# and still had all 108 after 64 passes, before and after the DRT-1231 stop
# below. With every wire gone and the guides kept, the router has the whole
# design free, as in the routing stage, which ended with none.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
note "$unrouted nets lose their wires and are routed again from their guides"

# Free the pins that the router finds no access point for, and route again
# The incremental route can stop with DRT-1231 on a pin beside a new buffer,
# on a net that no edit touched (trial-2, bands-4): the wires already there
# cover its access points. The signal nets of every cell within 2 um of such
# a pin lose their wires and take new guides, up to four times.
proc nets_near {inst margin} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [um $margin]}]
    set y0 [expr {[$box yMin] - [um $margin]}]
    set x1 [expr {[$box xMax] + [um $margin]}]
    set y1 [expr {[$box yMax] + [um $margin]}]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set found [$net getName] $net
            }
        }
    }
    return $found
}

set route_tries 0
while {1} {
    utl::teeStringBegin
    set route_failed [catch {
        detailed_route \
            -output_drc $reports/5_2_repair_drc.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -drc_report_iter_step 5 \
            -verbose 1
    } route_error]
    set route_log [utl::teeStringEnd]
    if {!$route_failed} {
        break
    }
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $blocked] || [incr route_tries] > 4} {
        error $route_error
    }
    global_route -start_incremental
    set freed {}
    foreach {match pin_name} $blocked {
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 on $pin_name, whose cell is not in the database"
        }
        set freed [dict merge $freed [nets_near $inst 2.0]]
    }
    dict for {name net} $freed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "detailed route stopped at DRT-1231 on [expr {[llength $blocked] / 2}] pins: [dict size $freed] nets near them routed again"
    global_route -end_incremental -congestion_report_file $reports/5_2_repair_congestion.rpt
}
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
