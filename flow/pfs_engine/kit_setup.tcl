# pfs_engine parasitic estimates after the kit update, from the raised copy of the platform's values

source $::env(PFS_KIT)/setRC.tcl

# Signal wires
# The frozen top's estimate, the RC that engine_grt_21 routed its signal nets at, with the raised capacitance.
set factor $::pfs_kit_capacitance_factor
set_wire_rc -signal -h_resistance 3.15e-02 -h_capacitance [expr {1.85e-01 * $factor}] \
  -v_resistance 2.95e-02 -v_capacitance [expr {1.59e-01 * $factor}]

# Clock wires at the frozen top's routed estimate, with the raised capacitance
set_wire_rc -clock -resistance 2.77e-02 -capacitance [expr {3.13e-01 * $factor}]

# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
