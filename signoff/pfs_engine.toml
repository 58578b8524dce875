include = "signoff/pfs_engine.limits.toml"
design = "design.json"

# The lane's views and GDS, from its routed layout
[vars]
lane_views = "build/pfs_lane/views"
lane_gds = "build/pfs_lane/results/asap7/pfs_lane/timing_eco/6_final.gds"

[files]
synth = "build/pfs_engine/results/asap7/pfs_engine/base/1_2_yosys.v"
odb = "build/pfs_engine/results/asap7/pfs_engine/base/6_final.odb"
gds = "build/pfs_engine/results/asap7/pfs_engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfs_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfs_engine.shift.sdc"]

# Hardened lane partition, with the views and GDS of its own layout
[[macro]]
name = "pfs_lane"
lef = "$lane_views/pfs_lane.lef"
lib = { slow = "$lane_views/pfs_lane_slow.lib", typical = "$lane_views/pfs_lane_typ.lib", fast = "$lane_views/pfs_lane_fast.lib" }
gds = "$lane_gds"

# Input registers clocked ahead of the mean
# An input's hold check takes the reference register's clock early and the capturing register's clock late,
# which costs a tenth of the clock latency. These registers are clocked about 110 ps ahead of the mean at the
# slow corner by their clock gates' place in the tree (flow/pfs_engine/cts.tcl).
[[timing.offset]]
name = ["u_ingress.u_buffer.g_entry*.value_q*", "u_attr_steer.u_buffer.g_entry*.value_q*"]
reason = "the vector and attribute input registers are clocked ahead of the mean arrival so that their inputs meet hold without delay cells, and the 380 ps input budget still leaves them over 300 ps of setup slack"

# SRAM macros, the lane's among them
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Resets and the ring-core crossings
# Each reset pin reaches only the first stage of its own domain's synchronizer. In shift mode every flop
# takes its scan input, so the resets and handshakes cross nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through the synchronizer of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_request*", "u_ring_node.u_regs.gather_depth*"]
to = ["u_core_regs.u_request_sync.meta*", "u_core_regs.u_depth_sync.meta*"]
reason = "the ring's read request toggle, and GATHER_DEPTH, which the core loads only when its reset releases"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ring_acknowledge*", "u_core_reset.rst_n_out*"]
to = ["u_ring_node.u_acknowledge_sync.meta*", "u_ring_node.u_core_reset_sync.meta*"]
reason = "the core's acknowledge toggle, and the core's synchronized reset, which the ring reads as a level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_address*"]
to = ["u_core_regs.address_q*"]
reason = "the ring holds the address from before the request toggles until the acknowledge returns, and the core takes it when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ring_data*", "u_core_regs.ring_error*"]
to = ["u_ring_node.context_data_q*", "u_ring_node.context_error_q*"]
reason = "the core holds the value and its error flag from before the acknowledge toggles, and the ring takes them once the synchronized acknowledge matches its request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Bumps
# One feed point per bump on the M9 strap of its rail, 50 um apart on each rail, as scripts/engine_bumps.tcl
# places them on the routed grid.
[power]
sources.VDD = [["M9", 9.560, 12.500], ["M9", 9.560, 62.500], ["M9", 9.560, 112.500], ["M9", 9.560, 162.500], ["M9", 9.560, 212.500], ["M9", 9.560, 262.500], ["M9", 59.560, 12.500], ["M9", 59.560, 62.500], ["M9", 59.560, 112.500], ["M9", 59.560, 162.500], ["M9", 59.560, 212.500], ["M9", 59.560, 262.500], ["M9", 109.560, 12.500], ["M9", 109.560, 62.500], ["M9", 109.560, 112.500], ["M9", 109.560, 162.500], ["M9", 109.560, 212.500], ["M9", 109.560, 262.500], ["M9", 159.560, 12.500], ["M9", 159.560, 62.500], ["M9", 159.560, 112.500], ["M9", 159.560, 162.500], ["M9", 159.560, 212.500], ["M9", 159.560, 262.500], ["M9", 209.560, 12.500], ["M9", 209.560, 62.500], ["M9", 209.560, 112.500], ["M9", 209.560, 162.500], ["M9", 209.560, 212.500], ["M9", 209.560, 262.500], ["M9", 259.560, 12.500], ["M9", 259.560, 62.500], ["M9", 259.560, 112.500], ["M9", 259.560, 162.500], ["M9", 259.560, 212.500], ["M9", 259.560, 262.500], ["M9", 309.560, 12.500], ["M9", 309.560, 62.500], ["M9", 309.560, 112.500], ["M9", 309.560, 162.500], ["M9", 309.560, 212.500], ["M9", 309.560, 262.500], ["M9", 359.560, 12.500], ["M9", 359.560, 62.500], ["M9", 359.560, 112.500], ["M9", 359.560, 162.500], ["M9", 359.560, 212.500], ["M9", 359.560, 262.500], ["M9", 409.560, 12.500], ["M9", 409.560, 62.500], ["M9", 409.560, 112.500], ["M9", 409.560, 162.500], ["M9", 409.560, 212.500], ["M9", 409.560, 262.500], ["M9", 459.560, 12.500], ["M9", 459.560, 62.500], ["M9", 459.560, 112.500], ["M9", 459.560, 162.500], ["M9", 459.560, 212.500], ["M9", 459.560, 262.500], ["M9", 509.560, 12.500], ["M9", 509.560, 62.500], ["M9", 509.560, 112.500], ["M9", 509.560, 162.500], ["M9", 509.560, 212.500], ["M9", 509.560, 262.500], ["M9", 559.560, 12.500], ["M9", 559.560, 62.500], ["M9", 559.560, 112.500], ["M9", 559.560, 162.500], ["M9", 559.560, 212.500], ["M9", 559.560, 262.500]]
sources.VSS = [["M9", 32.160, 37.500], ["M9", 32.160, 87.500], ["M9", 32.160, 137.500], ["M9", 32.160, 187.500], ["M9", 32.160, 237.500], ["M9", 32.160, 287.500], ["M9", 82.160, 37.500], ["M9", 82.160, 87.500], ["M9", 82.160, 137.500], ["M9", 82.160, 187.500], ["M9", 82.160, 237.500], ["M9", 82.160, 287.500], ["M9", 132.160, 37.500], ["M9", 132.160, 87.500], ["M9", 132.160, 137.500], ["M9", 132.160, 187.500], ["M9", 132.160, 237.500], ["M9", 132.160, 287.500], ["M9", 182.160, 37.500], ["M9", 182.160, 87.500], ["M9", 182.160, 137.500], ["M9", 182.160, 187.500], ["M9", 182.160, 237.500], ["M9", 182.160, 287.500], ["M9", 232.160, 37.500], ["M9", 232.160, 87.500], ["M9", 232.160, 137.500], ["M9", 232.160, 187.500], ["M9", 232.160, 237.500], ["M9", 232.160, 287.500], ["M9", 282.160, 37.500], ["M9", 282.160, 87.500], ["M9", 282.160, 137.500], ["M9", 282.160, 187.500], ["M9", 282.160, 237.500], ["M9", 282.160, 287.500], ["M9", 332.160, 37.500], ["M9", 332.160, 87.500], ["M9", 332.160, 137.500], ["M9", 332.160, 187.500], ["M9", 332.160, 237.500], ["M9", 332.160, 287.500], ["M9", 382.160, 37.500], ["M9", 382.160, 87.500], ["M9", 382.160, 137.500], ["M9", 382.160, 187.500], ["M9", 382.160, 237.500], ["M9", 382.160, 287.500], ["M9", 432.160, 37.500], ["M9", 432.160, 87.500], ["M9", 432.160, 137.500], ["M9", 432.160, 187.500], ["M9", 432.160, 237.500], ["M9", 432.160, 287.500], ["M9", 482.160, 37.500], ["M9", 482.160, 87.500], ["M9", 482.160, 137.500], ["M9", 482.160, 187.500], ["M9", 482.160, 237.500], ["M9", 482.160, 287.500], ["M9", 532.160, 37.500], ["M9", 532.160, 87.500], ["M9", 532.160, 137.500], ["M9", 532.160, 187.500], ["M9", 532.160, 237.500], ["M9", 532.160, 287.500], ["M9", 582.160, 37.500], ["M9", 582.160, 87.500], ["M9", 582.160, 137.500], ["M9", 582.160, 187.500], ["M9", 582.160, 237.500], ["M9", 582.160, 287.500]]
