# Skalica-RUA time units of the flow's timing commands

set root [file normalize [file join [file dirname [info script]] ../..]]
set case_dir [file normalize $::env(CASE_DIR)]
source $case_dir/flow_vars.tcl
foreach library $::env(WC_NLDM_LIB_FILES) {
    read_liberty $library
}
read_db $case_dir/rua.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/rua_func.sdc
puts [format "sta units: %s at SS, session time unit %.0e s" $case_dir/rua.odb [sta::unit_scale time]]

set checks 0
set failed 0
proc check {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failed
    }
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Count the setup or hold paths to one pin under a slack bound
proc paths_to {pin side args} {
    return [llength [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]]
}

# One path: rx_data0[0] into the falling-edge capture flop of lane 0
# A search for paths deletes the path ends of the one before, so every
# figure of a path end is read before the next search.
set pin [get_pins lane0_fall0/D]
set clock_pin [get_pins lane0_fall0/CLK]
set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
set setup_slack [$setup_end slack]
set setup_clock [$setup_end target_clk_delay]
set start [[$setup_end path] start_path]
set input_arrival [expr {[$start arrival] - [[sta::find_clock rx_clk0] time rise]}]
set hold_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
set hold_slack [$hold_end slack]
set hold_clock [$hold_end target_clk_delay]
set slack_ps [expr {1e12 * $setup_slack}]
set hold_ps [expr {1e12 * $hold_slack}]
puts [format "sta units: setup slack %.2f ps, hold slack %.2f ps at lane0_fall0/D" $slack_ps $hold_ps]

# Figures returned in seconds
check "path slack in s" [expr {$setup_slack > 1e-11 && $setup_slack < 1e-9}] \
    [format "setup path slack reads %.4g" $setup_slack]
set worst [sta::worst_slack_cmd max]
check "sta::worst_slack_cmd in s" [expr {$worst > 1e-11 && $worst < 1e-9 && $worst <= $setup_slack}] \
    [format "worst setup slack reads %.4g" $worst]
check "clock edge time in s" [near [[sta::find_clock rx_clk0] time fall] 500e-12 1e-15] \
    [format "rx_clk0 falls at %.4g" [[sta::find_clock rx_clk0] time fall]]
set vertex [lindex [$clock_pin vertices] 0]
set midway [dict get [::clock_arrival::at_vertex $vertex fall] rx_clk0 default]
check "clock_arrival latencies in s" [near $midway [expr {($setup_clock + $hold_clock) / 2}] 1e-15] \
    [format "midway arrival at CLK %.4g, mean of the two views %.4g" $midway [expr {($setup_clock + $hold_clock) / 2}]]
set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
check "vertex slew in s" [expr {$slew > 1e-12 && $slew < 1e-9}] [format "slew at CLK reads %.4g" $slew]

# Figures returned in the session unit
set property [get_property $pin slack_max]
check "get_property slack_max in ps" [near $property $slack_ps] "reads $property against [format %.3f $slack_ps] ps"
set property [get_property $pin slack_min]
check "get_property slack_min in ps" [near $property $hold_ps] "reads $property against [format %.3f $hold_ps] ps"
set property [get_property $clock_pin slew_max]
check "get_property slew_max in ps" [near $property [expr {1e12 * $slew}]] \
    "reads $property against [format %.3f [expr {1e12 * $slew}]] ps"
set text [string trim [$vertex slew_scenes_string fall [list [sta::find_scene default]] max 0 3]]
check "slew_scenes_string in ps" [near $text [expr {1e12 * [$vertex slew fall max]}] 0.001] \
    "reads $text against [format %.3f [expr {1e12 * [$vertex slew fall max]}]] ps"

# Values the commands take in the session unit
check "set_input_delay in ps" [expr {$input_arrival >= 350e-12 && $input_arrival < 360e-12}] \
    [format "-max 350 puts rx_data0\[0\] at %.2f ps after the clock edge" [expr {1e12 * $input_arrival}]]
set above [expr {$slack_ps + 1}]
set below [expr {$slack_ps - 1}]
check "find_timing_paths -slack_max in ps" \
    [expr {[paths_to $pin max -slack_max $above] == 1 && [paths_to $pin max -slack_max $below] == 0}] \
    [format "the path is found under %.2f and not under %.2f" $above $below]
check "find_timing_paths -slack_max in s misses" [expr {[paths_to $pin max -slack_max [expr {1e-12 * $above}]] == 0}] \
    [format "-slack_max %.4g finds no path" [expr {1e-12 * $above}]]
check "find_timing_paths -slack_max from s" \
    [expr {[paths_to $pin max -slack_max [sta::time_sta_ui [expr {1e-12 * $above}]]] == 1}] \
    [format "-slack_max \[sta::time_sta_ui %.4g\] finds the path" [expr {1e-12 * $above}]]
# Another launch edge reaches the pin with more slack, so a bound over the
# worst path finds that one.
set low_end [lindex [find_timing_paths -to $pin -path_delay max -slack_min $below] 0]
set low_slack [expr {$low_end eq "" ? "none" : [format %.2f [expr {1e12 * [$low_end slack]}]]}]
set high_end [lindex [find_timing_paths -to $pin -path_delay max -slack_min $above] 0]
set high_slack [expr {$high_end eq "" ? "none" : [format %.2f [expr {1e12 * [$high_end slack]}]]}]
check "find_timing_paths -slack_min in ps" \
    [expr {$low_slack ne "none" && [near $low_slack $slack_ps] && ($high_slack eq "none" || $high_slack >= $above)}] \
    [format "over %.2f it finds %s ps, over %.2f it finds %s ps" $below $low_slack $above $high_slack]
sta::redirect_string_begin
report_checks -to $pin -path_delay max -format end -slack_max $above
set found [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -to $pin -path_delay max -format end -slack_max $below
set missed [sta::redirect_string_end]
check "report_checks -slack_max in ps" \
    [expr {[string match *lane0_fall0* $found] && ![string match *lane0_fall0* $missed]}] \
    [format "the path is reported under %.2f and not under %.2f" $above $below]

# Which arrival each view takes at the capture clock pin
# A setup check times the capture clock early and a hold check late.
set early [dict get [::clock_arrival::edges $vertex fall min] {rx_clk0 default fall}]
set late [dict get [::clock_arrival::edges $vertex fall max] {rx_clk0 default fall}]
check "setup view takes the early clock" [near $setup_clock $early 1e-15] \
    [format "target_clk_delay %.2f ps, early arrival %.2f ps" [expr {1e12 * $setup_clock}] [expr {1e12 * $early}]]
check "hold view takes the late clock" [expr {[near $hold_clock $late 1e-15] && $late > $early}] \
    [format "target_clk_delay %.2f ps, late arrival %.2f ps" [expr {1e12 * $hold_clock}] [expr {1e12 * $late}]]

# Print the two views without derates
# The constraints, sourced again, set the derates back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain {}
foreach side {max min} {
    lappend plain [expr {1e12 * [[lindex [find_timing_paths -to $pin -path_delay $side] 0] target_clk_delay]}]
}
puts [format "sta units: without derates the setup view takes %.2f ps and the hold view %.2f ps at CLK" {*}$plain]
source $root/constraints/rua_func.sdc

# Repair margins
# Each kind is called with the margin in seconds, then just under the worst
# slack and just over it. Only the last call finds a violation, so only it
# may edit the database.
proc repair_finds {side margin} {
    set option [dict get {setup -setup_margin hold -hold_margin} $side]
    tee -quiet -variable text [list repair_timing -$side $option $margin]
    set found [regexp {RSZ-00(94|46)\]} $text]
    set clean [regexp {RSZ-00(98|33)\]} $text]
    if {$found == $clean} {
        error "repair_timing -$side $option $margin said neither: $text"
    }
    return $found
}
foreach {side view} {setup max hold min} {
    set worst [expr {1e12 * [sta::worst_slack_cmd $view]}]
    set seconds [repair_finds $side [expr {1e-12 * ($worst + 1)}]]
    set under [repair_finds $side [expr {$worst - 1}]]
    set over [repair_finds $side [expr {$worst + 1}]]
    check "repair_timing -${side}_margin in ps" [expr {!$seconds && !$under && $over}] \
        [format "worst %s slack %.2f ps: a margin of %.2f finds %s, %.2f finds %s, %.4g finds %s" $side $worst \
            [expr {$worst - 1}] [expr {$under ? "violations" : "none"}] [expr {$worst + 1}] \
            [expr {$over ? "violations" : "none"}] [expr {1e-12 * ($worst + 1)}] [expr {$seconds ? "violations" : "none"}]]
}

puts "sta units: [expr {$checks - $failed}] of $checks checks pass"
if {$failed} {
    exit 1
}
