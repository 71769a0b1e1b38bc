set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# OUTLINE
# Ten sites by three rows measure 0.54 by 0.81 um, so a die of whole steps is exactly 1.5 times as tall as wide.
# The core lies four rows inside it, which keeps its edges on the site and row grid.
set step_x [expr {10 * $site_width}]
set step_y [expr {3 * $row_height}]
set margin [expr {4 * $row_height}]
set utilization 0.54

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set steps 1
while {($steps * $step_x - 2 * $margin) * ($steps * $step_y - 2 * $margin) * $utilization < $area} {
  incr steps
}
set die_width [expr {$steps * $step_x}]
set die_height [expr {$steps * $step_y}]
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site [$site getName]
source $::env(MAKE_TRACKS)
lassign $core_box core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
utl::report "Outline: die [format %.2f $die_width] x [format %.2f $die_height] um, cells and macros\
  [format %.1f $area] um2, [format %.1f [expr {100.0 * $area / $core_area}]]% of the core"

# MACROS
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# place_macro moves a macro onto the pin tracks, by up to half a track either way. Where that pushes it out of its
# room (the core, or the space left by its neighbours), the request steps back by whole tracks.
proc put_macro {inst x y orientation room} {
  lassign $room left bottom right top
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  for {set tries 0} {$tries < 4} {incr tries} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set moves 0
    if {[ord::dbu_to_microns [$box xMax]] > $right} { set x [expr {$x - $pitch}]; incr moves }
    if {[ord::dbu_to_microns [$box xMin]] < $left} { set x [expr {$x + $pitch}]; incr moves }
    if {[ord::dbu_to_microns [$box yMax]] > $top} { set y [expr {$y - $pitch}]; incr moves }
    if {[ord::dbu_to_microns [$box yMin]] < $bottom} { set y [expr {$y + $pitch}]; incr moves }
    if {!$moves} {
      return $box
    }
    $inst setPlacementStatus PLACED
  }
  utl::error FLW 902 "[$inst getName] does not fit into {$room}"
}

# Staging banks, stacked at the north-east corner with their pins facing west. Both macros have M4 pins at their
# top and bottom edges, and where they abutted, the router left a spacing fault at the lowest pin of bank 0. A gap
# of ten M4 tracks between them gives those pins room.
set staging_master [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [ord::dbu_to_microns [$staging_master getWidth]]
set staging_height [ord::dbu_to_microns [$staging_master getHeight]]
set staging_gap [expr {10 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]
set staging_x [expr {$core_right - $staging_width}]
set top $core_top
foreach bank {0 1} {
  set box [put_macro [find_macro fakeram7_64x256 "staging.*bank\\D*$bank\\D"] $staging_x [expr {$top - $staging_height}] R0 \
    [list $core_left $core_bottom $core_right $top]]
  set top [expr {[ord::dbu_to_microns [$box yMin]] - $staging_gap}]
}

# Accumulator banks at the south-east corner, bank 1 against the east edge and bank 0 beside it. Half 0 holds the
# low 64 bits of a row and half 1 the high. In each pair the low half is mirrored, so that both halves face a
# channel of rows at least 14 um wide between their halos.
set half_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
lassign $::env(MACRO_ROWS_HALO_X) row_halo
# Rows beside a halo are cut back to the site grid, so the channel gets eight sites more than its halos need.
set channel [expr {(ceil((14.0 + 2 * $row_halo) / $site_width) + 8) * $site_width}]

# Bank 0 is bank 1 moved west by a whole number of 0.432 um steps (eight sites, 12 M3 and M4 pitches, 9 M5
# pitches), so that both pairs meet the tracks alike. Where they did not, the router could not reach the
# mirrored pins of bank 0's low half, and that came and went with the die's width.
set track_step [expr {8 * $site_width}]
set pair_step [expr {ceil((2 * $half_width + $channel) / $track_step) * $track_step}]
set right $core_right
foreach bank {1 0} {
  set high_x [expr {$core_right - $half_width - (1 - $bank) * $pair_step}]
  set low_x [expr {$high_x - $channel - $half_width}]
  set room [list $core_left $core_bottom $right $core_top]
  put_macro [find_macro fakeregfile_128x64 "accum.*bank\\D*$bank\\D.*half\\D*1\\D"] $high_x $core_bottom R0 $room
  set box [put_macro [find_macro fakeregfile_128x64 "accum.*bank\\D*$bank\\D.*half\\D*0\\D"] $low_x $core_bottom MY $room]
  set right [ord::dbu_to_microns [$box xMin]]
}
