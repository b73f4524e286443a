# Skalica-RUA lane test case

# Read the case settings
# CASE_BRANCH holds one list of clock buffers for each lane, from the rx_clk
# pin to the capture flops.
set case_dir [file normalize $::env(CASE_DIR)]
set branches $::env(CASE_BRANCH)
set bits [expr {[info exists ::env(CASE_BITS)] ? $::env(CASE_BITS) : 16}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $case_dir

# Write the settings the project's scripts read
proc corner_libraries {corner} {
    set found {}
    foreach vt {LVT SLVT} {
        foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            set file $::platform/lib/NLDM/asap7sc7p5t_$pattern
            if {![file exists $file]} {
                error "no library $file"
            }
            lappend found $file
        }
    }
    return $found
}
set out [open $case_dir/flow_vars.tcl w]
puts $out "set env(PLATFORM_DIR) \"$platform\""
foreach {name corner} {WC_NLDM_LIB_FILES SS TC_NLDM_LIB_FILES TT BC_NLDM_LIB_FILES FF} {
    puts $out "set env($name) \"[corner_libraries $corner]\""
}
puts $out "set env(ADDITIONAL_LIBS) \"\""
close $out
source $case_dir/flow_vars.tcl

# Write the netlist
# The netlist has every port of rua, so that each port the functional
# constraints name exists. Each data bit goes through an input buffer to one
# rising-edge and one falling-edge capture flop.
set out [open $case_dir/rua.v w]
puts $out "module rua (core_clk, core_rst_n, rx_clk0, rx_clk1, rx_clk2, rx_clk3,"
puts $out "  rx_data0, rx_data1, rx_data2, rx_data3, rx_rst_n, rtr_valid, rtr_head, rtr_data, rtr_credit,"
puts $out "  cfg_clk, cfg_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata,"
puts $out "  scan_en, scan_in, scan_out);"
puts $out "  input core_clk, core_rst_n, rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_rst_n, rtr_credit;"
puts $out "  input \[[expr {$bits - 1}]:0\] rx_data0, rx_data1, rx_data2, rx_data3;"
puts $out "  input cfg_clk, cfg_rst_n, cfg_req, cfg_write, scan_en;"
puts $out "  input \[7:0\] cfg_addr;"
puts $out "  input \[31:0\] cfg_wdata;"
puts $out "  input \[12:0\] scan_in;"
puts $out "  output rtr_valid, rtr_head, cfg_ack;"
puts $out "  output \[127:0\] rtr_data;"
puts $out "  output \[31:0\] cfg_rdata;"
puts $out "  output \[12:0\] scan_out;"
if {[llength $branches] != 4} {
    error "CASE_BRANCH needs a list of buffers for each of the four lanes"
}
set lane 0
foreach branch $branches {
    set net rx_clk$lane
    set index 0
    foreach master $branch {
        set next lane${lane}_clk$index
        puts $out "  wire $next;"
        puts $out "  $master lane${lane}_clkbuf$index (.A($net), .Y($next));"
        set net $next
        incr index
    }
    for {set bit 0} {$bit < $bits} {incr bit} {
        set data lane${lane}_d$bit
        puts $out "  wire $data, lane${lane}_rq$bit, lane${lane}_fq$bit;"
        puts $out "  BUFx2_ASAP7_75t_L lane${lane}_inbuf$bit (.A(rx_data$lane\[$bit\]), .Y($data));"
        puts $out "  SDFHx1_ASAP7_75t_L lane${lane}_rise$bit (.CLK($net), .D($data), .SE(scan_en), .SI(scan_in\[$lane\]), .QN(lane${lane}_rq$bit));"
        puts $out "  SDFLx1_ASAP7_75t_L lane${lane}_fall$bit (.CLK($net), .D($data), .SE(scan_en), .SI(scan_in\[$lane\]), .QN(lane${lane}_fq$bit));"
    }
    incr lane
}
puts $out "endmodule"
close $out
puts "lane case: netlist with [llength $branches] lanes of $bits bits written to $case_dir/rua.v"

# Read and link
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach library $::env(WC_NLDM_LIB_FILES) {
    read_liberty $library
}
read_verilog $case_dir/rua.v
link_design rua

# Floorplan and pins
# Lane k sits in its own 12 um band from the south, its pins on the west edge
# at the band's middle. The other pins go to the east edge.
set band 12.0
set height [expr {4 * $band + 4.0}]
initialize_floorplan -die_area [list 0 0 30 $height] -core_area [list 1.08 1.08 28.92 [expr {$height - 1.08}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}
set east_y 2.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rx_(clk|data)(\d)} $name -> kind lane]} {
        set y [expr {$lane * $band + 2.0 + $band / 2}]
        if {$kind eq "data"} {
            regexp {\[(\d+)\]} $name -> bit
            set y [expr {$lane * $band + 2.0 + 0.5 + $bit * $band / $bits}]
        }
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.1 0.05}
    } else {
        place_pin -pin_name $name -layer M4 -location [list 30 $east_y] -pin_size {0.1 0.05}
        set east_y [expr {$east_y + 0.2 < $height - 2.0 ? $east_y + 0.2 : 2.0}]
    }
}

# Place the cells
# Capture flops stand in rows at their pins, and the branch buffers at the
# centre of the lane's flops, as the clock tree stage places them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^lane(\d)_(rise|fall|inbuf)(\d+)$} $name -> lane kind bit]} {
        set x [dict get {inbuf 1.5 rise 2.5 fall 4.5} $kind]
        set y [expr {$lane * $band + 2.0 + 0.5 + $bit * $band / $bits}]
    } elseif {[regexp {^lane(\d)_clkbuf} $name -> lane]} {
        set x 7.0
        set y [expr {$lane * $band + 2.0 + $band / 2}]
    } else {
        error "unexpected instance $name"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
write_db $case_dir/rua.odb
puts "lane case: [llength [$block getInsts]] cells placed, database $case_dir/rua.odb"
