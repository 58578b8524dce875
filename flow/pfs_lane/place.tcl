# pfs_lane scan chains, stitched by location after global placement

source $::env(PFS_FLOW)/common/scan.tcl
stitch_scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
