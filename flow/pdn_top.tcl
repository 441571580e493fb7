# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# the top's own cells use the partitions' M5 and M6 straps. M7 joins them and
# the partitions' M6 pins to the M8 and M9 mesh, whose M9 straps carry the
# bumps at 40 um per rail. M7 runs at 5.4 um and each rail has two 2 um M9
# straps under every bump column; M8 and M9 allow no wider strap. M8's 2 um
# straps stand at the pitch and spacing that the build's settings give
# (flow/settings.mk), from the current that the partitions draw.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing $::env(TOP_M8_SPACING) -pitch $::env(TOP_M8_PITCH) -offset 1.0
foreach offset {26.8 32.8} {
  add_pdn_stripe -grid core -layer M9 -nets VDD -width 2.0 -pitch 40.0 -offset $offset
}
foreach offset {6.8 12.8} {
  add_pdn_stripe -grid core -layer M9 -nets VSS -width 2.0 -pitch 40.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays between these layers break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supply pins are the M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
