# Skalica-RUA scan chain tail test case

# Write the case netlist
# Chain 0 runs scan_in[0] -> first -> last -> scan_out[0]. The last flop's
# output reaches scan_out[0] through two repeaters, and the first repeater
# also drives an inverter to the output logic_out, as a timing repair can
# leave it. Only the second repeater may move with the chain's tail.
set case_dir [file normalize $::env(CASE_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $case_dir
set out [open $case_dir/flow_vars.tcl w]
puts $out "set env(PLATFORM_DIR) \"$platform\""
close $out
set ::env(BUILD_DIR) $case_dir
set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/common.tcl
source $root/flow/scan_order.tcl

set out [open $case_dir/scan_tail.v w]
puts $out "module scan_tail (clk, scan_en, data_in, logic_out, scan_in, scan_out);"
puts $out "  input clk, scan_en, data_in;"
puts $out "  input \[0:0\] scan_in;"
puts $out "  output logic_out;"
puts $out "  output \[0:0\] scan_out;"
puts $out "  wire first_q, last_q, shared, tail;"
puts $out "  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in\[0\]), .QN(first_q));"
puts $out "  SDFHx1_ASAP7_75t_L last (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(last_q));"
puts $out "  BUFx2_ASAP7_75t_L repair_buffer (.A(last_q), .Y(shared));"
puts $out "  INVx1_ASAP7_75t_L logic (.A(shared), .Y(logic_out));"
puts $out "  BUFx2_ASAP7_75t_L tail_buffer (.A(shared), .Y(tail));"
puts $out "  assign scan_out\[0\] = tail;"
puts $out "endmodule"
close $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $case_dir/scan_tail.v
link_design scan_tail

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

# Find the tail that the chain order would move
set block [ord::get_db_block]
lassign [scan_trace 0] flops tail
lassign $tail kind pin
set names {}
foreach flop $flops {
    lappend names [$flop getName]
}
check "chain trace" [expr {$names eq {first last}}] "flops $names"
set tail_name [expr {$kind eq "iterm" ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [$pin getName]}]
check "tail below the shared repeater" [expr {$tail_name eq "tail_buffer/A"}] "tail entry $tail_name"

# Tell scan-only pins from pins that also reach logic
set shared_pin [[$block findInst repair_buffer] findITerm A]
set tail_pin [[$block findInst tail_buffer] findITerm A]
set si_pin [[$block findInst last] findITerm SI]
set d_pin [[$block findInst last] findITerm D]
check "shared repeater refused" [expr {![scan_only $shared_pin]}] "repair_buffer/A scan only: [scan_only $shared_pin]"
check "tail repeater taken" [scan_only $tail_pin] "tail_buffer/A scan only: [scan_only $tail_pin]"
check "scan input taken" [scan_only $si_pin] "last/SI scan only: [scan_only $si_pin]"
check "data input refused" [expr {![scan_only $d_pin]}] "last/D scan only: [scan_only $d_pin]"

puts "scan tail: [expr {$checks - $failed}] of $checks checks pass"
