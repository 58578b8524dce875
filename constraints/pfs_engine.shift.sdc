# pfs_engine, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Both clocks at the tester rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source constraints/pfs_engine.common.sdc

# Scan enable held on
# In shift mode every flop takes its scan input, so the chains and the port paths are what is timed.
set_case_analysis 1 [get_ports scan_en]

# Tester ports
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_in [concat $west_in $east_in $core_scan_in]
set core_out [concat $west_out $east_out $core_scan_out]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
