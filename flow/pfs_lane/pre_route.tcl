# pfs_lane before global routing

# Slew and load margins of the flow's repair on global-route wires
# Sign-off read 41 signal pins over the 320 ps limit at SS on the routed lane (lane_signoff_3), 25 of them at FF
# too, where the drivers are strongest. Those are long or heavily loaded wires, which a faster flavour of the
# driver cannot mend after the route, so the repair after the global route buffers them with a 20% margin.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
