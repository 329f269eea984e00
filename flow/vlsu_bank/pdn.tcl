# Bank power grid
#
# M1 and M2 follow the rails, M5 straps run north-south over cells and macros, and M6
# straps run east-west as the bank's supply pins. The top joins them from its M7 straps.
# The macros' M4 rails take vias from every M5 strap that crosses them.
#
# The M5 pairs stand 2.7 um apart, so that no point of a rail lies more than 1.35 um from
# a via stack. At 5.4 um a large clock leaf buffer dropped 4.5 mV on its rails, beyond the
# bank's 0.5% share.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Macros
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
