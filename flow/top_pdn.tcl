# dtc power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps in the spine and bands, M6 to M9 over all
# M8 and M9 carry power only; the bumps will land on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# Straps that run the die's length need 1 um of spacing on M8 and M9.
# At a 12.5 um pitch every 16 um bump pad lands on at least one strap of its
# rail, and a feed point spreads over twice the metal of a 25 um pitch.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's via rules want these cut pitches between the thick straps.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M6 straps on each slice's M5 straps, which are its supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dtc_slice \
  -halo "$::env(SLICE_HALO) $::env(SLICE_HALO) $::env(SLICE_HALO) $::env(SLICE_HALO)"
add_pdn_connect -grid slice -layers {M5 M6}

pdngen

# Check that every rail, strap and macro supply pin joins its net's grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is cut into pieces"
  }
}
