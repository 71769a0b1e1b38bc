# PINS OF THE 1.2 GHZ GRADE
# Every signal pin takes the layer, the shape and the place that it has in release 1.2's final DEF, and is fixed
# there, so that the stock pin placer that follows has nothing left to place.
source $::env(DESIGN_DIR)/reference_def.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reference [sme_read_reference_def $::env(SME_REFERENCE_DEF) {}]
set pins [dict get $reference pins]
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    utl::error FLW 919 "pin $name has no place in the reference DEF"
  }
  lassign [dict get $pins $name] layer_name rect x y
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 920 "pin $name is on an unknown layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign $rect rx0 ry0 rx1 ry1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [ord::microns_to_dbu [expr {$x + $rx0}]] [ord::microns_to_dbu [expr {$y + $ry0}]] \
    [ord::microns_to_dbu [expr {$x + $rx1}]] [ord::microns_to_dbu [expr {$y + $ry1}]]
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $pins]} {
  utl::error FLW 921 "$placed pins placed, and the reference DEF has [dict size $pins]"
}
utl::report "Pins: $placed signal pins at their places in the reference DEF"
