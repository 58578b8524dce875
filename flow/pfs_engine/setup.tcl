# pfs_engine parasitic estimates, read at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is that of thin layers. The tree routes on M4 to M7, so we estimate it as M5.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
