# OUTLINE OF THE COMPACT PART
# The die is a setting (SME_DIE, width and height in um), not sized from the synthesized area. The core lies four
# rows inside it, as in the 1.067 GHz part.
source $::env(DESIGN_DIR)/reference_def.tcl
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set reference [sme_read_reference_def $::env(SME_REFERENCE_DEF) $macro_masters]

lassign $::env(SME_DIE) die_width die_height
set margin [expr {4 * $row_height}]
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site [$site getName]
source $::env(MAKE_TRACKS)
lassign $core_box core_left core_bottom core_right core_top

# MACROS
# Each macro keeps its place in release 1.2, moved west by SME_MACRO_STEPS steps of eight sites (0.432 um, which is
# also 12 M3 and 9 M5 pitches), so that its pins meet the tracks and the sites as before. Moving with the core's
# east edge instead (9.18 um) would put every macro pin a quarter M5 pitch off its track. Where the shorter core
# cuts a macro, all macros of its kind move south together by whole steps of eight rows (2.16 um, also 45 M4
# pitches) until they fit, so the staging stack keeps its gap.
set step_x [expr {8 * $site_width}]
set step_y [expr {8 * $row_height}]
set shift_x [expr {$::env(SME_MACRO_STEPS) * $step_x}]
set steps_south [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[lsearch -exact $macro_masters $master_name] < 0 || ![dict exists $reference macros [$inst getName]]} {
    continue
  }
  set top [expr {[lindex [dict get $reference macros [$inst getName]] 1] + [ord::dbu_to_microns [$master getHeight]]}]
  set steps [expr {max(0, int(ceil(($top - $core_top) / $step_y - 1e-6)))}]
  if {![dict exists $steps_south $master_name] || $steps > [dict get $steps_south $master_name]} {
    dict set steps_south $master_name $steps
  }
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $macro_masters [$master getName]] < 0} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $reference macros $name]} {
    utl::error FLW 930 "macro $name has no place in the reference DEF"
  }
  lassign [dict get $reference macros $name] x y orient
  set x [expr {$x - $shift_x}]
  set steps_down [dict get $steps_south [$master getName]]
  set y [expr {$y - $steps_down * $step_y}]
  if {$x < $core_left || $y < $core_bottom} {
    utl::error FLW 931 "macro $name leaves the core at ($x, $y)"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::report "Macro $name at ([format %.3f $x], [format %.3f $y]) $orient, $steps_down row steps south of release 1.2"
  incr placed
}
if {$placed != [dict size [dict get $reference macros]]} {
  utl::error FLW 932 "$placed macros placed, and the reference DEF has [dict size [dict get $reference macros]]"
}

# ROOM FOR THE CELLS
# Rows within the halo of a macro are cut later, so the cells must fit into what the rows keep at the global
# placement density. The build stops here rather than growing the die.
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
set blocked {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
for {set y $core_bottom} {$y + $row_height <= $core_top + 1e-6} {set y [expr {$y + $row_height}]} {
  set cuts {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y + $row_height > $y0 && $y < $y1} {
      lappend cuts [list [expr {max($x0, $core_left)}] [expr {min($x1, $core_right)}]]
    }
  }
  set free [expr {$core_right - $core_left}]
  set reach $core_left
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      set free [expr {$free - ($x1 - $x0)}]
      set reach $x1
    }
  }
  set row_area [expr {$row_area + $free * $row_height}]
}
set density $::env(PLACE_DENSITY)
set room [expr {$row_area * $density}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
utl::report "Outline: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.1f $row_area] um2 of rows\
  clear of the macro halos, which hold [format %.1f $room] um2 of cells at a density of $density; cells\
  [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of the core"
if {$cell_area > $room} {
  utl::error FLW 933 "cells of [format %.1f $cell_area] um2 exceed the [format %.1f $room] um2 that the rows hold at\
    a density of $density"
}
