# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid on M1 to M9 and onto the slices
# -----------------------------------------------------------------------------
source $::env(HTC_FLOW_LIB)
source $::env(PROJECT_ROOT)/flow/htc/slice_cover.tcl
htc_slice_cover on $::env(RESULTS_DIR)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with M8 and M9 as the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps come every 2.7 um. A strap in a memory's halo meets no
# rail, and at 5.4 um a row between two link memories was fed by one
# stack pair 5 um from its ends.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The sign-off drop analysis feeds each slice at the middle of every M6
# pin, on the die's north-south centre line (x 221.265 um), so the current
# of a slice reaches the top's grid through the few M7 straps near that
# line. The M7, M8 and M9 straps therefore come every 5.4 um, and the M7
# and M9 pairs stand symmetric about the centre line.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.785
# M8 and M9 carry no signals (the top routes up to M7). Their pairs keep
# 1 um apart, the deck's spacing for wires whose facing edges run over
# 1 um (M8.S.8, M9.S.8).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.805
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, and its
# default V8 arrays break the GDS check on M8 and M9
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Memories: their M4 rails meet the M5 straps that cross them
set halo $::env(MACRO_ROWS_HALO_X)
set memory_masters {}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  if {[llength [htc_macros_of $master]]} {
    lappend memory_masters $master
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [list $halo $halo $halo $halo]
# Extra M5 straps over every memory: with the core grid's straps alone, one
# or two pairs cross a register file 8.36 um wide, and the two 64x64 files
# read the worst drop of the band
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Slices: their M6 straps are their supply pins, reached from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells htc_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
