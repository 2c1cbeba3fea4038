# Slice power grid

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2 and straps on M5 and M6. The M6 straps are the supply pins, which
# the top reaches from M7. The thin rails drop most of the voltage, so the M5 straps stand
# 2.7 um apart. At 5.4 um, a clock buffer at a row end that only one strap fed dropped
# 4.3 mV against the 2.1 mV limit.
define_pdn_grid -name {slice} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {slice} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {slice} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {slice} -layers {M1 M2}
add_pdn_connect -grid {slice} -layers {M2 M5}
add_pdn_connect -grid {slice} -layers {M5 M6}

# The SRAMs' supply rails are on M4 and run east-west. Over each SRAM a grid of its own
# lays wide M5 straps, which take vias down to each rail and up to the M6 straps. With the
# core's 0.12 um straps alone, the first routed slice dropped 0.56% at the lane 0 head table
# against the 0.3% limit. The core's straps run to within 0.1 um of each SRAM, because the
# rows end 1 um from it, and with a 1 um halo the last strap could stand 3 um short of a
# row's end.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} \
  -halo {0.1 0.1 0.1 0.1} -default
add_pdn_stripe -grid {sram} -layer {M5} -width {0.312} -spacing {0.096} -pitch {2.7} -offset {0.300}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
