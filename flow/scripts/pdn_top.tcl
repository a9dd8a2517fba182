# Top grid: M1 rails and M2 followpins in the channels, M5 straps to lift them, an M8 and M9 mesh
# over everything with each rail every 6 um, and the partitions' M6 pins joined to M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps every 2.7 um, so that each 6 um channel between partitions holds one pair
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Each slice draws its 34 mW through the mesh above it. With 1.6 um straps every 20 um a rail
# the drop at the slices' centres was 2.9%, over the top's 2.5%. The straps are 2 um wide (the
# most that M8 and M9 allow) and 6 um apart, so that a 16 um bump pad lies over three straps of
# its rail, at the 1 um spacing that wide M8 and M9 need.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6 -offset 5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias through M6 and M7 take the wider cut pitch of the V6 spacing rule, and those
# between M8 and M9 the pitch of their own rule, since the default arrays break both. M6 and M7
# may be at most 640 nm wide (M6.W.2, M7.W.2), so the stacks under M8 take at most six rows of
# cuts and those under M9 two columns. Pads of the minimum width held a single V7 cut, which
# raised the drop at the slices from 2.9% to 4.1%.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' M6 straps run east-west like M8, so the M9 straps cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {hzc_remap hzc_slice} \
  -halo "$::env(HZC_HALO) $::env(HZC_HALO) $::env(HZC_HALO) $::env(HZC_HALO)"
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
