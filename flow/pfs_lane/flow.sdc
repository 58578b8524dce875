# Flow constraints: the functional ones with scan_en left open
set ::pfs_scan_free 1
source constraints/pfs_lane.func.sdc

# scan_en changes only while the clocks are stopped, so its paths to the scan flops and clock gates
# get the shift budget rather than the core period.
set_max_delay 5000 -from [get_ports scan_en]
