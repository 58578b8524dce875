# pfs_engine synthesis hook, after the sources are read

# The lanes stay black boxes. The HDL frontend leaves every lane parameter on their instances, which the
# netlist readers downstream refuse, so we drop them: the lane is hardened with its defaults.
set lane_parameters {}
foreach line [split [tee -q -s result.string dump t:pfs_lane] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend lane_parameters $name
  }
}
foreach name [lsort -unique $lane_parameters] {
  setparam -unset $name t:pfs_lane
}
