# pfs_engine power grid: rails and M5/M6 straps for the top's own cells, M7 straps over everything,
# and an M8/M9 mesh that the bumps feed

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and the upper mesh
# The via arrays need explicit cut pitches: pdngen's default V6 cuts stand 34 nm apart against a 45 nm rule,
# and its V8 arrays break the GDS checks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 7.2 -offset 1.0

# M8 and M9 carry no signals, so they are nearly as wide as the 2 um width rule allows. Under each column of
# bumps (VDD at x = 12.5 + 50k um, VSS 25 um further on) four M9 straps 4.4 um apart lie within the 16 um pad.
# With straps 2.8 or 3 um apart pdngen connected only every other one to M8 and dropped the rest.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
foreach offset {3.74 8.14 12.54 16.94} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 23.2 -pitch 50.0 -offset $offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pfs_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, fed from the M5 straps that cross their M4 supply bars
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
