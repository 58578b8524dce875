# pfs_engine, settings shared by both modes (ps, fF)

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs ship a typical view only, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Lane OCV
# The lane views hold the lane's input paths and clock insertion inside their setup and hold checks, which
# the derates above never reach. Each lane clock pin takes their 5% as uncertainty on top of the clock's own
# (Specification, section Lane OCV margin); the lane views' session checks that these cover every lane input.
set lane_ocv_setup 44
set lane_ocv_hold 44
set lane_clock_pins [get_pins u_lane*/clk]
set_clock_uncertainty -setup [expr {28 + $lane_ocv_setup}] $lane_clock_pins
set_clock_uncertainty -hold [expr {8 + $lane_ocv_hold}] $lane_clock_pins

# Port groups
set west_in [get_ports {s_vec_tdata* s_vec_tuser* s_vec_tlast s_vec_tvalid s_attr_data* s_attr_user* s_attr_valid m_gather_credit}]
set west_out [get_ports {s_vec_tready s_attr_ready m_gather_data* m_gather_valid}]
set east_in [get_ports m_res_tready]
set east_out [get_ports {m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid}]
set ring_in [get_ports {ring_in_* scan_in[10]}]
set ring_out [get_ports {ring_out_* scan_out[10]}]
set core_scan_in [get_ports [concat scan_en [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat scan_in\[$bit\]}]]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat scan_out\[$bit\]}]]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports m_res_*]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins. Each reaches only the first stage of its own
# synchronizer, within one core period, and has no hold check. The zero input delay only gives the timer
# a start for that bound.
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports rst_n]
set_input_delay 0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]
set core_reset_sync [get_cells u_core_reset.u_sync.meta*]
set ring_reset_sync [get_cells u_ring_reset.u_sync.meta*]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 943 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# Ring and core crossings
# The clocks are asynchronous. Every crossing enters a synchronizer's first stage, or is data held stable
# until a synchronized handshake (the register address into the core, the read data into the ring).
# We bound each to one core period and drop its hold check.
set ring_to_core [get_cells {u_core_regs.u_request_sync.meta* u_core_regs.u_depth_sync.meta* u_core_regs.address_q*}]
set core_to_ring [get_cells {u_ring_node.u_core_reset_sync.meta* u_ring_node.u_acknowledge_sync.meta* u_ring_node.context_data_q* u_ring_node.context_error_q*}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
