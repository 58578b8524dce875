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

# Register arrays
# The unpacked arrays are mapped to flip-flops here, a word per element, since the memory passes of synthesis
# otherwise widen some of them and the flip-flops lose the element names that the RTL comparison matches on.
memory_collect
memory_map
