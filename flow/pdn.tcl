# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the M9 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps: M9 upright, M8 across, and on M7 one strap right under each M9
# strap. pdngen joins M6 to M8 only through a crossing layer, and the M7
# tracks under an M9 strap are the ones its via stacks would block anyway.
# The strap offsets come from the core outline: as many VDD/VSS pairs (1.6 um
# straps 1.6 um apart, 4.8 um a pair) as fit at the 21.6 um pitch, centred on
# the core, so that the first and last pair stand equally far from the edges
# and none is cut by them. The M9 offset moves in steps of 0.32 um, a multiple
# of both the M9 (0.08 um) and the M7 (0.064 um) pitch, so that the M7 strap
# under each M9 strap keeps its place on the M7 tracks.
set pdn_core [[ord::get_db_block] getCoreArea]
set pdn_dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc mvv_strap_offset {extent pitch pair base step} {
  set pairs [expr {int(floor(($extent - $pair) / $pitch)) + 1}]
  set span [expr {($pairs - 1) * $pitch + $pair}]
  set ideal [expr {($extent - $span) / 2}]
  return [expr {$base + round(($ideal - $base) / $step) * $step}]
}
set pdn_width [expr {double([$pdn_core dx]) / $pdn_dbu}]
set pdn_height [expr {double([$pdn_core dy]) / $pdn_dbu}]
set m9_offset [mvv_strap_offset $pdn_width 21.6 4.8 4.0 0.32]
set m8_offset [mvv_strap_offset $pdn_height 21.6 4.8 1.6 0.08]
set m7_offset [expr {$m9_offset + 0.528}]
puts [format "mvv pdn: core %.3f x %.3f um, M9 strap offset %.3f, M8 %.3f, M7 %.3f um" \
  $pdn_width $pdn_height $m9_offset $m8_offset $m7_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing of V6 and V8
# (seen only in the sign-off deck), so these cuts get explicit pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 stripes across the macros' horizontal M4 supply pins, clear
# of the pin edge. Its halo (1 um) stays inside the rows' halo (2 um), so the
# core grid's M5 stripes and their M2 to M5 vias reach the first row beside a
# macro: with a 2 um halo, run08 fed that row along its rails alone and read
# 3.30% of drop on VDD just above the surface banks.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
