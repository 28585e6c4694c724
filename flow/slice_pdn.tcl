# dtc_slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5
# The M5 straps are the slice's supply pins: the top lands on them from M6.
# The offset keeps the last strap's via stacks clear of the pins' strip on
# the spine edge, where the pins' wires turn onto M3 and M4.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Join the SRAMs' M4 supply bars to the straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every rail, strap and macro supply pin joins its net's grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is cut into pieces"
  }
}
