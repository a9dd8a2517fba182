# Partition grid: M1 rails, M2 followpins, M5 and M6 straps over the whole block,
# tied down to the SRAMs' M4 supply pins where the straps cross them

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(HZC_STRAP_PITCH) \
  -offset $::env(HZC_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(HZC_M6_PITCH) \
  -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo "$::env(HZC_HALO) $::env(HZC_HALO) $::env(HZC_HALO) $::env(HZC_HALO)"
add_pdn_connect -grid sram -layers {M4 M5}
