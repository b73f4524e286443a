# Skalica-RUA constraints shared by both modes

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}
set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup $lane_setup_uncertainty [get_clocks $lane_clocks]
set_clock_uncertainty -hold 8 [get_clocks $lane_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift enable, held by mode
# scan_en selects the scan input of every flop and opens every clock gate, so
# each mode holds it to the value it has on the tester.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Lane FIFOs into the core domain
# Write pointers cross as Gray code through two-flop synchronizers, and the
# FIFO words are read only after the pointer that covers them has crossed, so
# the bound is one functional core period (1 ns, also in shift mode) and hold
# is not a constraint.
foreach lane $lanes {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

# Register port handshake
# Request fields and read data are held stable while the request and the
# acknowledge cross through synchronizers, so the bound is one functional core
# period (1 ns, also in shift mode) and hold is not a constraint.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# The resets are asserted asynchronously and released through a synchronizer
# in every domain, so they are bounded to one functional core period (1 ns,
# also in shift mode) with no hold check.
set reset_ports [get_ports {core_rst_n rx_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
