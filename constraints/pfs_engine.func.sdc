# pfs_engine, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source constraints/pfs_engine.common.sdc

# Scan enable held off
# The flow sets pfs_scan_free to leave scan_en open, so that hold repair also sees the scan shift paths.
if {![info exists ::pfs_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# West edge, gather fabric, and the scan ports of chains 0 to 9
set_input_delay {*}$core -max 380 [concat $west_in $core_scan_in]
set_input_delay {*}$core -min 0 [concat $west_in $core_scan_in]
set_output_delay {*}$core -max 380 [concat $west_out $core_scan_out]
set_output_delay {*}$core -min 0 [concat $west_out $core_scan_out]

# East edge, host fabric
set_input_delay {*}$core -max 470 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 470 $east_out
set_output_delay {*}$core -min 0 $east_out

# Control ring and its scan chain
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
