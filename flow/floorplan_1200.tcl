# OUTLINE AND MACROS OF THE 1.2 GHZ GRADE
# The grade fills the slot of the 1.067 GHz part, so the die, the core and the six macro places are taken from
# release 1.2's final DEF (SME_REFERENCE_DEF) rather than sized from the synthesized area. A larger netlist raises
# the utilization instead of the outline, which the report below gives.
source $::env(DESIGN_DIR)/reference_def.tcl
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set reference [sme_read_reference_def $::env(SME_REFERENCE_DEF) $macro_masters]

set die_box [dict get $reference die]
set core_box [dict get $reference core]
initialize_floorplan -die_area $die_box -core_area $core_box -site [$site getName]
source $::env(MAKE_TRACKS)
lassign $core_box core_left core_bottom core_right core_top

# MACROS
# Each goes to its reference place and orientation exactly, by database, and is fixed there.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $reference macros $name]} {
    utl::error FLW 917 "macro $name has no place in the reference DEF"
  }
  lassign [dict get $reference macros $name] x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size [dict get $reference macros]]} {
  utl::error FLW 918 "$placed macros placed, and the reference DEF has [dict size [dict get $reference macros]]"
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
lassign $die_box - - die_width die_height
utl::report "Outline: die [format %.2f $die_width] x [format %.2f $die_height] um from the reference DEF, $placed macros\
  at their reference places, cells and macros [format %.1f $area] um2, [format %.1f [expr {100.0 * $area / $core_area}]]% of\
  the core"
