# pfs_lane, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock at the tester rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/pfs_lane.common.sdc

# Scan enable held on
# In shift mode every flop takes its scan input, so the chains and the port paths are what is timed.
set_case_analysis 1 [get_ports scan_en]

# Tester ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
