# -----------------------------------------------------------------------------
# pdn.tcl  Slice power grid on M1, M2, M5 and M6
# -----------------------------------------------------------------------------
source $::env(HTC_FLOW_LIB)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the slice's supply pins. The top lands M7 on them, so
# they run the full width at a pitch the top's M7 can cross anywhere.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are at half the M6 pitch: at 5.4 um the worst static drop,
# 0.79% against 0.5%, was at large clock buffers at row ends beside the
# bank halos, fed along the M1 and M2 rails from one strap only.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Bank grids
# The banks' supply rails are on M4; the M5 straps that cross them take
# them down, and the halo keeps the cell rails off the bank edges.
set bank_masters {}
foreach inst [htc_macros_of fakeram_256x128] {
  lappend bank_masters [[$inst getMaster] getName]
}
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells [lsort -unique $bank_masters] -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M4 M5}
