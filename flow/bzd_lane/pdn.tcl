add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps as the lane's top supply layer and its pins
lassign $::env(PDN_M5_STRAP) strap_width strap_spacing strap_pitch strap_offset
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# the M5 straps cross the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
