# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The 1.067 GHz part's grid on the compact core. The upright straps on M5, M7 and M9 start as far west of their
# release 1.2 places as the macros moved (SME_MACRO_STEPS steps of 0.432 um), taken modulo their pitch, so that
# every strap keeps its place over the macros. The mesh on M8 and M9 keeps its pitch of 10.8 um, which gives 9
# pairs of M9 pins across the core and 14 pairs of M8 straps up it.
set ::strap_shift [expr {$::env(SME_MACRO_STEPS) * 0.432}]
proc strap_offset {offset pitch} {
  return [format %.3f [expr {fmod($offset - $::strap_shift + 10 * $pitch, $pitch)}]]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [strap_offset 0.3 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset [strap_offset 2.0 5.4]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset [strap_offset 4.0 10.8]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart, wider than the LEF's spacing that pdngen follows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check, so the cuts are spread out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across each macro. The core grid's M5 straps run over the staging macros and
# join their bars. A register file is only 8.4 um wide, so it gets M5 straps of its own every 1.08 um, which
# halved the drop at the accumulator, the worst place of the grid. The grids' halos stay inside the rows' halos,
# so that the core straps still reach the first rail beside each macro.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name staging_srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo 1.0
add_pdn_connect -grid staging_srams -layers {M4 M5}
