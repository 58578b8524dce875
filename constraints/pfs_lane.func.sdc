# pfs_lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/pfs_lane.common.sdc

# Scan enable held off
# The flow sets pfs_scan_free to leave scan_en open, so that hold repair also sees the scan shift paths.
if {![info exists ::pfs_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Spine ports
# The top's spine owns all but 343 ps of each cycle across the lane boundary, and both sides register the signal.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
