# pfs_lane parasitic estimates, read at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is that of thin layers. The tree routes on M4 to M6, so we estimate it as M5.
set_wire_rc -clock -layer M5
