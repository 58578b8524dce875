# pfs_engine parasitic estimates, read at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires
# On the global route of engine_grt_21 the signal nets' wire ran 31.5 ohm and 0.185 fF per um on the horizontal
# layers and 29.5 ohm and 0.159 fF per um on the vertical ones, averaged over length.
set_wire_rc -signal -h_resistance 3.15e-02 -h_capacitance 1.85e-01 -v_resistance 2.95e-02 -v_capacitance 1.59e-01

# Clock wires
# Every clock net, leaves included, is estimated with the clock values. Taken as the mean of M5 to M7
# (MIN_CLK_ROUTING_LAYER), 14.6 ohm and 0.165 fF per um, they gave the tree half the wire that its nets route
# with: on the global route of engine_cts_13 (engine_probe_1) the leaf nets carried 1.88 times their estimated
# wire capacitance, the trunk nets 2.09 times and the delay stages' nets 1.84 times, since the routes climb to
# M5 and back down to every pin and bend round the spine's macros. The tree then balanced delays that the route
# did not give (leaves 530 to 555 ps on the estimate, 610 to 754 ps on the route). The estimate takes 1.9 times
# the layers' mean, in resistance as in capacitance, since the extra wire is length.
set_wire_rc -clock -resistance 2.77e-02 -capacitance 3.13e-01

# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
